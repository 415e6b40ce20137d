# B0 from A0's final database by timing ECO rounds, and B0's own checks.
# The Makefile includes this after tools/tools.mk, whose NLDM it reads.

b0_default_goal := $(.DEFAULT_GOAL)

B0_A0 ?= build/flow
B0_BUILD ?= build/b0
B0_STAMPS := $(B0_BUILD)/stamps
B0_LOGS := $(B0_BUILD)/logs
B0_FINAL := $(B0_BUILD)/final
B0_ROUNDS := round1
B0_LAST := $(B0_BUILD)/$(lastword $(B0_ROUNDS))
B0_SETTINGS := flow/settings.tcl tools/tools.mk tools/pnr_stage.tcl
B0_SDC := constraints/tilcara_func.sdc constraints/tilcara_shift.sdc \
	constraints/tilcara_common.sdc constraints/tilcara_ports.sdc /opt/signoff/sdc.tcl

.PHONY: b0 b0-equivalence check-floorplan-b0 check-vt-share-b0

# one round: its script, run from A0's folder into B0's
define b0_round
	@mkdir -p $(B0_LOGS)
	@start=$$(date +%s); \
	FLOW_BUILD=$(B0_A0) FLOW_B0_BUILD=$(B0_BUILD) $(call PNR_ECO_STAGE,eco/$(1).tcl,$(PNR_ECO_CHECKS)) > $(B0_LOGS)/$(1).log 2>&1 || \
	{ tail -25 $(B0_LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(B0_LOGS)/times.txt
	@grep -E '^(changed|router_markers|cells_|after_(setup|hold)_wns_func_slow)' $(B0_BUILD)/$(1)/summary.txt
endef

b0: $(B0_FINAL)/tilcara.def $(B0_FINAL)/tilcara.gds

# round 1 starts from A0's database and parasitics
$(B0_STAMPS)/round1: eco/round1.tcl eco/eco.tcl $(B0_SETTINGS) $(B0_SDC) $(B0_A0)/final.odb $(B0_A0)/final/tilcara.spef FORCE
	$(content_stamp)
$(B0_BUILD)/round1/tilcara.odb: $(B0_STAMPS)/round1
	$(call b0_round,round1)
$(B0_BUILD)/round1/tilcara.def $(B0_BUILD)/round1/tilcara.v $(B0_BUILD)/round1/tilcara.spef: $(B0_BUILD)/round1/tilcara.odb ;

# B0's products are those of the last round, which must leave no end short.
$(B0_FINAL)/tilcara.def: $(B0_LAST)/tilcara.odb
	@grep -qx 'after_setup_failing ""' $(B0_LAST)/summary.txt && grep -qx 'after_hold_failing ""' $(B0_LAST)/summary.txt || \
	{ grep -E '^after_(setup|hold)_failing' $(B0_LAST)/summary.txt; echo "b0: $(B0_LAST) leaves ends short, another round is needed"; exit 1; }
	@mkdir -p $(B0_FINAL)
	cp $(B0_LAST)/tilcara.def $(B0_LAST)/tilcara.v $(B0_LAST)/tilcara.spef $(B0_FINAL)/
	cp $(B0_LAST)/tilcara.odb $(B0_BUILD)/final.odb
$(B0_FINAL)/tilcara.v $(B0_FINAL)/tilcara.spef $(B0_BUILD)/final.odb: $(B0_FINAL)/tilcara.def ;

# SLVT cells need their own LEF and layouts in the merge.
$(B0_STAMPS)/gds: flow/gds.py $(B0_FINAL)/tilcara.def FORCE
	$(content_stamp)
$(B0_FINAL)/tilcara.gds: $(B0_STAMPS)/gds
	@mkdir -p $(B0_LOGS)
	@python3 flow/gds.py --flavours L,SL $(B0_FINAL)/tilcara.def $@ > $(B0_LOGS)/gds.log 2>&1 || \
	{ tail -25 $(B0_LOGS)/gds.log; exit 1; }
	@tail -2 $(B0_LOGS)/gds.log

# Every round's netlist against A0's, each proof in a folder of its own.
# Swapped cells are SLVT, so their Liberty joins the job's.
B0_EQ := $(B0_BUILD)/equivalence
B0_VT_LIBRARIES := $(addprefix $(NLDM)/asap7sc7p5t_, \
	SIMPLE_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz \
	AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz SEQ_SLVT_SS_nldm_220123.lib)
b0-equivalence: $(foreach round,$(B0_ROUNDS),$(B0_EQ)/$(round).pass)

$(B0_EQ)/%.pass: SLOW_LIBRARIES += $(B0_VT_LIBRARIES)
$(B0_EQ)/%.pass: $(B0_BUILD)/%/tilcara.v $(B0_A0)/final/tilcara.v tools/eqcheck/b0.yaml.in
	@rm -f $@
	@rm -rf $(B0_EQ)/$* && mkdir -p $(B0_EQ)/$*/in $(B0_LOGS)
	@cp $(B0_A0)/final/tilcara.v $(B0_EQ)/$*/in/a0.v
	@cp $(B0_BUILD)/$*/tilcara.v $(B0_EQ)/$*/in/round.v
	@$(call EQ_JOB,b0,$(B0_EQ)/$*/b0.yaml,free)
	@start=$$(date +%s); ($(call EQ_RUN,$(B0_EQ)/$*,b0)) && \
	echo "equivalence $*: $$(( $$(date +%s) - start )) s" | tee -a $(B0_LOGS)/times.txt
	@touch $@

# B0's macros and power grid against A0's
check-floorplan-b0: $(B0_FINAL)/tilcara.def
	python3 signoff/scripts/floorplan_match.py $(B0_A0)/final/tilcara.def $(B0_FINAL)/tilcara.def

check-vt-share-b0: $(B0_FINAL)/tilcara.def
	python3 signoff/scripts/vt_share.py $(B0_FINAL)/tilcara.def

.DEFAULT_GOAL := $(b0_default_goal)
