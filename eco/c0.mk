# C0 (1 GHz) from A0's final database by timing ECO rounds, and C0's own
# checks. The Makefile includes this after eco/b0.mk, whose equivalence
# settings it shares.

c0_default_goal := $(.DEFAULT_GOAL)

C0_A0 ?= build/flow
C0_BUILD ?= build/c0
C0_STAMPS := $(C0_BUILD)/stamps
C0_LOGS := $(C0_BUILD)/logs
C0_FINAL := $(C0_BUILD)/final
C0_ROUNDS := round1
C0_LAST := $(C0_BUILD)/$(lastword $(C0_ROUNDS))
C0_SCRIPTS := eco/eco.tcl eco/c0/c0.tcl $(B0_SETTINGS)

.PHONY: c0 c0-plan c0-rounds-table picture-c0 c0-equivalence check-floorplan-c0 check-vt-share-c0

# one C0 script, run from A0's folder into C0's
define c0_stage
	@mkdir -p $(C0_LOGS)
	@start=$$(date +%s); \
	FLOW_BUILD=$(C0_A0) FLOW_C0_BUILD=$(C0_BUILD) $(call PNR_ECO_STAGE,eco/c0/$(1).tcl,$(2)) > $(C0_LOGS)/$(1).log 2>&1 || \
	{ tail -25 $(C0_LOGS)/$(1).log; exit 1; }; \
	echo "c0 $(1): $$(( $$(date +%s) - start )) s" | tee -a $(C0_LOGS)/times.txt
endef

# A0 at C0's period: failing ends by unit and the estimate of the fixes
c0-plan: $(C0_BUILD)/plan/plan.txt
$(C0_STAMPS)/plan: eco/c0/plan.tcl $(C0_SCRIPTS) $(B0_SDC) $(C0_A0)/final.odb $(C0_A0)/final/tilcara.spef FORCE
	$(content_stamp)
$(C0_BUILD)/plan/plan.txt: $(C0_STAMPS)/plan
	$(call c0_stage,plan,$(PNR_ECO_CHECKS))

c0: $(C0_FINAL)/tilcara.def $(C0_FINAL)/tilcara.gds

# Round 1 starts from A0's database and parasitics, and each later round
# from the one before it.
$(C0_STAMPS)/round1: eco/c0/round1.tcl $(C0_SCRIPTS) $(B0_SDC) $(C0_A0)/final.odb $(C0_A0)/final/tilcara.spef FORCE
	$(content_stamp)
define c0_round_rules
$(C0_BUILD)/$(1)/tilcara.odb: $(C0_STAMPS)/$(1)
	$$(call c0_stage,$(1),$$(PNR_ECO_CHECKS))
	@grep -E '^(router_markers|cells_|c0_touched|c0_slvt|after_(setup|hold)_wns_func_(slow|fast))' $(C0_BUILD)/$(1)/summary.txt
$(C0_BUILD)/$(1)/tilcara.def $(C0_BUILD)/$(1)/tilcara.v $(C0_BUILD)/$(1)/tilcara.spef: $(C0_BUILD)/$(1)/tilcara.odb ;
endef
$(foreach round,$(C0_ROUNDS),$(eval $(call c0_round_rules,$(round))))
# A later round N: $(C0_STAMPS)/roundN with eco/c0/roundN.tcl and the round
# before it as inputs, like round 1's rule.

# C0's products are those of the last round, which must leave no end short.
$(C0_FINAL)/tilcara.def: $(C0_LAST)/tilcara.odb
	@grep -qx 'after_setup_failing ""' $(C0_LAST)/summary.txt && grep -qx 'after_hold_failing ""' $(C0_LAST)/summary.txt || \
	{ grep -E '^after_(setup|hold)_failing' $(C0_LAST)/summary.txt; echo "c0: $(C0_LAST) leaves ends short, another round is needed"; exit 1; }
	@mkdir -p $(C0_FINAL)
	cp $(C0_LAST)/tilcara.def $(C0_LAST)/tilcara.v $(C0_LAST)/tilcara.spef $(C0_FINAL)/
	cp $(C0_LAST)/tilcara.odb $(C0_BUILD)/final.odb
$(C0_FINAL)/tilcara.v $(C0_FINAL)/tilcara.spef $(C0_BUILD)/final.odb: $(C0_FINAL)/tilcara.def ;

$(C0_STAMPS)/gds: flow/gds.py $(C0_FINAL)/tilcara.def FORCE
	$(content_stamp)
$(C0_FINAL)/tilcara.gds: $(C0_STAMPS)/gds
	@mkdir -p $(C0_LOGS)
	@python3 flow/gds.py --flavours L,SL $(C0_FINAL)/tilcara.def $@ > $(C0_LOGS)/gds.log 2>&1 || \
	{ tail -25 $(C0_LOGS)/gds.log; exit 1; }
	@tail -2 $(C0_LOGS)/gds.log

# Every round's netlist against A0's, each proof in a folder of its own,
# with the job of B0's rounds.
C0_EQ := $(C0_BUILD)/equivalence
c0-equivalence: $(foreach round,$(C0_ROUNDS),$(C0_EQ)/$(round).pass)

$(C0_EQ)/%.pass: SLOW_LIBRARIES += $(B0_VT_LIBRARIES)
$(C0_EQ)/%.pass: $(C0_BUILD)/%/tilcara.v $(C0_A0)/final/tilcara.v tools/eqcheck/b0.yaml.in
	@rm -f $@
	@rm -rf $(C0_EQ)/$* && mkdir -p $(C0_EQ)/$*/in $(C0_LOGS)
	@cp $(C0_A0)/final/tilcara.v $(C0_EQ)/$*/in/a0.v
	@cp $(C0_BUILD)/$*/tilcara.v $(C0_EQ)/$*/in/round.v
	@$(call EQ_JOB,b0,$(C0_EQ)/$*/b0.yaml,free)
	@start=$$(date +%s); ($(call EQ_RUN,$(C0_EQ)/$*,b0)) && \
	echo "c0 equivalence $*: $$(( $$(date +%s) - start )) s" | tee -a $(C0_LOGS)/times.txt
	@touch $@

# C0's macros and power grid against A0's
check-floorplan-c0: $(C0_FINAL)/tilcara.def
	python3 signoff/scripts/floorplan_match.py $(C0_A0)/final/tilcara.def $(C0_FINAL)/tilcara.def

check-vt-share-c0: $(C0_FINAL)/tilcara.def
	python3 signoff/scripts/vt_share.py $(C0_FINAL)/tilcara.def

# The rounds' table in runs/ (RUN names the run)
RUN ?= $(notdir $(C0_BUILD))
c0-rounds-table: $(foreach round,$(C0_ROUNDS),$(C0_BUILD)/$(round)/tilcara.odb)
	python3 eco/c0/rounds_table.py $(RUN) $(foreach round,$(C0_ROUNDS),$(C0_BUILD)/$(round)/summary.txt) > runs/c0_rounds.rst

# C0's SLVT cells drawn over the die and macros, for the README
C0_PICTURE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram_256x64.lef fakeram_256x128.lef)
picture-c0: $(C0_FINAL)/tilcara.def flow/picture_vt.py
	$(PYTHON_EXE) flow/picture_vt.py $(C0_FINAL)/tilcara.def doc/layout_c0_slvt.png $(C0_PICTURE_LEFS)

.DEFAULT_GOAL := $(c0_default_goal)
