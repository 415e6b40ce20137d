# D0: C0 with the two STATUS bits for ignored commands, made from C0's final
# database by a functional ECO. The released RTL, testbench and model stay
# as they are; D0's changes are the patches in eco/d0/, applied to a copy in
# D0's build folder. The Makefile includes this after eco/c0.mk.

d0_default_goal := $(.DEFAULT_GOAL)

D0_C0 ?= build/c0
D0_BUILD ?= build/d0
D0_STAMPS := $(D0_BUILD)/stamps
D0_LOGS := $(D0_BUILD)/logs
D0_SRC := $(D0_BUILD)/src
D0_FINAL := $(D0_BUILD)/final
D0_PATCHES := eco/d0/rtl.patch eco/d0/model.patch eco/d0/tb.patch
D0_NETLIST := $(D0_BUILD)/synth/tilcara.v

.PHONY: d0-src d0-synth d0-function

# the patched copy of rtl/, model/ and tb/, with its own file list
d0-src: $(D0_SRC)/design_files.f

$(D0_STAMPS)/src: $(D0_PATCHES) $(RTL_LIST) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv tb/*.svh) FORCE
	$(content_stamp)
$(D0_SRC)/design_files.f: $(D0_STAMPS)/src
	@rm -rf $(D0_SRC) && mkdir -p $(D0_SRC)
	@cp -r rtl model tb $(D0_SRC)/
	@for patch in $(D0_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(D0_SRC) < $$patch || { echo "d0: $$patch does not apply"; exit 1; }; \
	done
	@sed -e 's:^rtl/:$(D0_SRC)/rtl/:' -e 's:^+incdir+rtl:+incdir+$(D0_SRC)/rtl:' $(RTL_LIST) > $@
	@echo "d0: $(D0_SRC) patched with $(D0_PATCHES)"

# D0's synthesis, a reference for the ECO and its proof, with A0's script
d0-synth: $(D0_NETLIST)

# The copy's RTL is the released RTL with eco/d0/rtl.patch, so those are the
# stamp's inputs, and a change of the testbench's patch leaves it.
$(D0_STAMPS)/synth: tools/synth.tcl tools/tools.mk $(SDC) eco/d0/rtl.patch $(RTL_LIST) $(RTL_FILES) FORCE | $(D0_SRC)/design_files.f
	$(content_stamp)
$(D0_NETLIST): $(D0_STAMPS)/synth
	@mkdir -p $(D0_BUILD)/synth $(D0_LOGS)
	@start=$$(date +%s); \
	$(call SYNTHESIZE,$(D0_BUILD)/synth,$(D0_SRC)/design_files.f) > $(D0_LOGS)/synth.log 2>&1 || { tail -25 $(D0_LOGS)/synth.log; exit 1; }; \
	echo "d0 synth: $$(( $$(date +%s) - start )) s" | tee -a $(D0_LOGS)/times.txt
	@cat $(D0_BUILD)/synth/units.txt

# The ECO round, run from C0's folder into D0's
D0_SCRIPTS := eco/eco.tcl eco/c0/c0.tcl eco/d0/d0.tcl $(B0_SETTINGS)
D0_ROUND := $(D0_BUILD)/round1

.PHONY: d0 d0-equivalence check-floorplan-d0 check-vt-share-d0 check-utilization-d0 check-chains-d0 \
	check-clock-tree-d0 picture-d0

d0: $(D0_FINAL)/tilcara.def $(D0_FINAL)/tilcara.gds

$(D0_STAMPS)/round1: eco/d0/round1.tcl tools/patch.mk $(D0_SCRIPTS) $(B0_SDC) $(D0_C0)/final.odb $(D0_C0)/final/tilcara.spef FORCE
	$(content_stamp)
$(D0_ROUND)/tilcara.odb: $(D0_STAMPS)/round1
	@mkdir -p $(D0_LOGS)
	@start=$$(date +%s); \
	FLOW_BUILD=$(C0_A0) FLOW_C0_BUILD=$(D0_C0) FLOW_D0_BUILD=$(D0_BUILD) \
	$(call PNR_PATCH_STAGE,eco/d0/round1.tcl,$(PNR_ECO_CHECKS)) > $(D0_LOGS)/round1.log 2>&1 || \
	{ tail -25 $(D0_LOGS)/round1.log; exit 1; }; \
	echo "d0 round1: $$(( $$(date +%s) - start )) s" | tee -a $(D0_LOGS)/times.txt
	@grep -E '^(router_markers|cells_|fill_|nets_rerouted|scan_insert|after_(setup|hold)_wns_func_(slow|fast))' $(D0_ROUND)/summary.txt
$(D0_ROUND)/tilcara.def $(D0_ROUND)/tilcara.v $(D0_ROUND)/tilcara.spef \
	$(D0_ROUND)/scan_stitch.log: $(D0_ROUND)/tilcara.odb ;

# D0's products, from a round that leaves no end short. The stitch record
# goes where the scan scripts read it.
$(D0_FINAL)/tilcara.def: $(D0_ROUND)/tilcara.odb
	@grep -qx 'after_setup_failing ""' $(D0_ROUND)/summary.txt && grep -qx 'after_hold_failing ""' $(D0_ROUND)/summary.txt || \
	{ grep -E '^after_(setup|hold)_failing' $(D0_ROUND)/summary.txt; echo "d0: $(D0_ROUND) leaves ends short"; exit 1; }
	@mkdir -p $(D0_FINAL) $(D0_LOGS)
	cp $(D0_ROUND)/tilcara.def $(D0_ROUND)/tilcara.v $(D0_ROUND)/tilcara.spef $(D0_FINAL)/
	cp $(D0_ROUND)/tilcara.odb $(D0_BUILD)/final.odb
	cp $(D0_ROUND)/scan_stitch.log $(D0_LOGS)/scan_stitch.log
$(D0_FINAL)/tilcara.v $(D0_FINAL)/tilcara.spef $(D0_BUILD)/final.odb $(D0_LOGS)/scan_stitch.log: $(D0_FINAL)/tilcara.def ;

$(D0_STAMPS)/gds: flow/gds.py $(D0_FINAL)/tilcara.def FORCE
	$(content_stamp)
$(D0_FINAL)/tilcara.gds: $(D0_STAMPS)/gds
	@mkdir -p $(D0_LOGS)
	@python3 flow/gds.py --flavours L,SL $(D0_FINAL)/tilcara.def $@ > $(D0_LOGS)/gds.log 2>&1 || \
	{ tail -25 $(D0_LOGS)/gds.log; exit 1; }
	@tail -2 $(D0_LOGS)/gds.log

# The round's netlist against D0's synthesis, registers paired by name and
# the scan outputs off both sides. The flow's equivalence script writes both
# netlists, and reads the round's database as its build folder's placed.odb.
D0_EQ := $(D0_BUILD)/equivalence
d0-equivalence: $(D0_EQ)/round1.pass

$(D0_EQ)/in/synth.v: $(D0_NETLIST) flow/eq_netlist.tcl
	@mkdir -p $(D0_LOGS)
	@FLOW_BUILD=$(D0_BUILD) FLOW_EQ_FROM=synth $(call PNR_STAGE,flow/eq_netlist.tcl) > $(D0_LOGS)/eq_synth.log 2>&1 || \
	{ tail -25 $(D0_LOGS)/eq_synth.log; exit 1; }

$(D0_EQ)/in/placed.v: $(D0_ROUND)/tilcara.odb flow/eq_netlist.tcl
	@mkdir -p $(D0_LOGS)
	@cp $(D0_ROUND)/tilcara.odb $(D0_BUILD)/placed.odb
	@FLOW_BUILD=$(D0_BUILD) FLOW_EQ_FROM=placed $(call PNR_STAGE,flow/eq_netlist.tcl) > $(D0_LOGS)/eq_round1.log 2>&1 || \
	{ tail -25 $(D0_LOGS)/eq_round1.log; exit 1; }

$(D0_EQ)/round1.pass: SLOW_LIBRARIES += $(B0_VT_LIBRARIES)
$(D0_EQ)/round1.pass: $(D0_EQ)/in/synth.v $(D0_EQ)/in/placed.v $(EQ_TEMPLATES)
	@rm -f $@
	@$(call EQ_JOB,placed,$(D0_EQ)/placed.yaml,free)
	@start=$$(date +%s); ($(call EQ_RUN,$(D0_EQ),placed)) && \
	echo "d0 equivalence round1: $$(( $$(date +%s) - start )) s" | tee -a $(D0_LOGS)/times.txt
	@touch $@

# D0's own checks: macros and power grid against C0, Vt share,
# utilization, the chains in the DEF and the clock tree
check-floorplan-d0: $(D0_FINAL)/tilcara.def
	python3 signoff/scripts/floorplan_match.py $(D0_C0)/final/tilcara.def $(D0_FINAL)/tilcara.def

check-vt-share-d0: $(D0_FINAL)/tilcara.def
	python3 signoff/scripts/vt_share.py $(D0_FINAL)/tilcara.def

check-utilization-d0: $(D0_FINAL)/tilcara.def $(D0_NETLIST)
	python3 signoff/scripts/utilization.py $(D0_FINAL)/tilcara.def $(D0_NETLIST)

check-chains-d0: $(D0_FINAL)/tilcara.def
	python3 signoff/scripts/def_chains.py $(D0_FINAL)/tilcara.def

check-clock-tree-d0: $(D0_FINAL)/tilcara.def
	@mkdir -p $(D0_LOGS)
	@FLOW_BUILD=$(D0_BUILD) openroad -no_splash -exit signoff/scripts/clock_tree.tcl > $(D0_LOGS)/clock_tree.log 2>&1; \
	status=$$?; grep -v '^\[' $(D0_LOGS)/clock_tree.log | tail -25; exit $$status

# the patch's cells among the register block's, for D0's record
D0_PICTURE_WINDOW := 172 2 200 36
picture-d0: $(D0_FINAL)/tilcara.def flow/picture_cells.py
	$(PYTHON_EXE) flow/picture_cells.py $(D0_FINAL)/tilcara.def doc/layout_d0_patch.png $(D0_PICTURE_WINDOW) \
	'^u_regs\.(eco_|advance_ignored|install_ignored)' $(C0_PICTURE_LEFS)

# the sign-off command's function checks on D0's copy
d0-function: $(D0_SRC)/design_files.f
	signoff run signoff/tilcara_d0.toml --only design,bench,coverage,mutants --out build/signoff-function-d0 -j 4

.DEFAULT_GOAL := $(d0_default_goal)
