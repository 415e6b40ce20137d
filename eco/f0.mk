# F0: E1's function with ID revision 0x04 and a clock tree that meets the
# 60 ps clock-path limit of F0's constraints at SS, made by a clock-tree ECO
# on E1's final database. The Makefile includes this after eco/e1.mk.

f0_default_goal := $(.DEFAULT_GOAL)

F0_E1 ?= build/e1
F0_BUILD ?= build/f0
F0_STAMPS := $(F0_BUILD)/stamps
F0_LOGS := $(F0_BUILD)/logs
F0_SRC := $(F0_BUILD)/src
F0_FINAL := $(F0_BUILD)/final
F0_PATCHES := $(E1_PATCHES) eco/f0/rtl.patch eco/f0/model.patch eco/f0/tb.patch
F0_NETLIST := $(F0_BUILD)/synth/tilcara.v
F0_SDC := constraints/tilcara_f0_func.sdc constraints/tilcara_f0_shift.sdc \
	constraints/tilcara_common.sdc constraints/tilcara_ports.sdc /opt/signoff/sdc.tcl

.PHONY: f0-src f0-synth f0-function

# the copy of rtl/, model/ and tb/ with D0's, E1's and F0's patches
f0-src: $(F0_SRC)/design_files.f

$(F0_STAMPS)/src: $(F0_PATCHES) $(RTL_LIST) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv tb/*.svh) FORCE
	$(content_stamp)
$(F0_SRC)/design_files.f: $(F0_STAMPS)/src
	@rm -rf $(F0_SRC) && mkdir -p $(F0_SRC)
	@cp -r rtl model tb $(F0_SRC)/
	@for patch in $(F0_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(F0_SRC) < $$patch || { echo "f0: $$patch does not apply"; exit 1; }; \
	done
	@sed -e 's:^rtl/:$(F0_SRC)/rtl/:' -e 's:^+incdir+rtl:+incdir+$(F0_SRC)/rtl:' $(RTL_LIST) > $@
	@echo "f0: $(F0_SRC) patched with $(F0_PATCHES)"

# F0's synthesis, the reference of the ECO's proof, with A0's script
f0-synth: $(F0_NETLIST)

$(F0_STAMPS)/synth: tools/synth.tcl tools/tools.mk $(SDC) eco/d0/rtl.patch eco/e1/rtl.patch eco/f0/rtl.patch \
	$(RTL_LIST) $(RTL_FILES) FORCE | $(F0_SRC)/design_files.f
	$(content_stamp)
$(F0_NETLIST): $(F0_STAMPS)/synth
	@mkdir -p $(F0_BUILD)/synth $(F0_LOGS)
	@start=$$(date +%s); \
	$(call SYNTHESIZE,$(F0_BUILD)/synth,$(F0_SRC)/design_files.f) > $(F0_LOGS)/synth.log 2>&1 || { tail -25 $(F0_LOGS)/synth.log; exit 1; }; \
	echo "f0 synth: $$(( $$(date +%s) - start )) s" | tee -a $(F0_LOGS)/times.txt
	@cat $(F0_BUILD)/synth/units.txt

# the sign-off command's function checks on F0's copy, every run at 1.0 ns
f0-function: $(F0_SRC)/design_files.f
	signoff run signoff/tilcara_f0.toml --only design,bench,coverage,mutants --out build/signoff-function-f0 -j 4

# F0's twelve testbench runs in the project's simulator, each at the period
# F0_SIM_PERIOD instead of the 1.0 ns that its design file gives
F0_SIM_PERIOD ?= 1.0
F0_SIM_RUNS := $(shell python3 -c "import json; print(' '.join('@'.join(word for word in run.split() \
	if not word.startswith('+period_ns=')) for run in json.load(open('eco/f0/design.json'))['bench']['plusargs']))")

.PHONY: f0-bench-sim
f0-bench-sim: $(F0_SRC)/design_files.f
	@status=0; index=0; for run in $(F0_SIM_RUNS); do \
	  index=$$((index + 1)); \
	  $(MAKE) --no-print-directory bench-rtl XSIM_BUILD=build/scripts-f0 XSIM_BENCH_SRC=$(F0_SRC) \
	  XSIM_BENCH_NAME=bench_$${index}_$(F0_SIM_PERIOD) XSIM_BENCH_ARGS="$$(echo $$run | tr '@' ' ') +period_ns=$(F0_SIM_PERIOD)" || status=1; \
	done; exit $$status

# The clock-tree ECO, step by step from E1's final database
F0_SCRIPTS := eco/eco.tcl eco/c0/c0.tcl eco/d0/d0.tcl eco/e0/e0.tcl eco/e1/e1.tcl eco/f0/f0.tcl $(B0_SETTINGS) $(F0_SDC)
F0_ENV = FLOW_BUILD=$(C0_A0) FLOW_C0_BUILD=$(D0_C0) FLOW_D0_BUILD=$(E0_D0) FLOW_E0_BUILD=$(E1_E0) \
	FLOW_E1_BUILD=$(F0_E1) FLOW_F0_BUILD=$(F0_BUILD)

.PHONY: f0

# Round 1 may leave timing ends and clock pins for the repair step, so its
# session ends on the layout's checks alone; round 2 ends on all of them.
F0_ROUND1_CHECKS := placement power_grid routed route_violations antennas clocked

f0: $(F0_FINAL)/tilcara.def $(F0_FINAL)/tilcara.gds

# new tree buffers and resizes into fill sites, the revision field's ties
$(F0_STAMPS)/tree: eco/f0/tree.tcl tools/patch.mk $(F0_SCRIPTS) $(F0_E1)/final.odb $(F0_E1)/final/tilcara.spef FORCE
	$(content_stamp)
$(F0_BUILD)/tree/tilcara.def: $(F0_STAMPS)/tree
	@mkdir -p $(F0_LOGS)
	@start=$$(date +%s); \
	$(F0_ENV) $(call PNR_PATCH_STAGE,eco/f0/tree.tcl,placement power_grid) > $(F0_LOGS)/tree.log 2>&1 || \
	{ tail -25 $(F0_LOGS)/tree.log; exit 1; }; \
	echo "f0 tree: $$(( $$(date +%s) - start )) s" | tee -a $(F0_LOGS)/times.txt
	@grep -E '^(nets_over|pins_over|cells_|placement_check|revision_bit|nets_to_route)' $(F0_BUILD)/tree/summary.txt
$(F0_BUILD)/tree/changed_nets.txt $(F0_BUILD)/tree/arrivals_e1.txt: $(F0_BUILD)/tree/tilcara.def ;

# the changed clock nets routed with every other net held, then spliced back
$(F0_STAMPS)/route: eco/f0/route_held.tcl tools/patch.mk $(F0_SCRIPTS) $(F0_BUILD)/tree/tilcara.def FORCE
	$(content_stamp)
$(F0_BUILD)/route/held.def: $(F0_STAMPS)/route
	@mkdir -p $(F0_LOGS)
	@start=$$(date +%s); \
	$(F0_ENV) $(call PNR_HELD_STAGE,eco/f0/route_held.tcl) > $(F0_LOGS)/route_held.log 2>&1 || \
	{ tail -25 $(F0_LOGS)/route_held.log; exit 1; }; \
	echo "f0 held route: $$(( $$(date +%s) - start )) s" | tee -a $(F0_LOGS)/times.txt
	@cat $(F0_BUILD)/route/summary.txt

$(F0_BUILD)/route/tilcara.def: eco/e0/splice_def.py $(F0_BUILD)/route/held.def
	python3 eco/e0/splice_def.py $(F0_BUILD)/tree/tilcara.def $(F0_BUILD)/route/held.def \
	$(F0_BUILD)/tree/changed_nets.txt $@

$(F0_STAMPS)/round1: eco/f0/finish.tcl $(F0_SCRIPTS) $(F0_BUILD)/route/tilcara.def $(F0_BUILD)/tree/arrivals_e1.txt FORCE
	$(content_stamp)
$(F0_BUILD)/round1/tilcara.odb: $(F0_STAMPS)/round1
	@mkdir -p $(F0_LOGS)
	@start=$$(date +%s); \
	$(F0_ENV) $(call PNR_HEAVY_STAGE,eco/f0/finish.tcl,$(F0_ROUND1_CHECKS)) > $(F0_LOGS)/round1.log 2>&1 || \
	{ tail -25 $(F0_LOGS)/round1.log; exit 1; }; \
	echo "f0 round1: $$(( $$(date +%s) - start )) s" | tee -a $(F0_LOGS)/times.txt
	@grep -E '^(router_markers|fill|after_(setup|hold)_wns_func_(slow|fast)|clock_slew_|arrival_)' $(F0_BUILD)/round1/summary.txt

# the repair on round 1's routed database: swaps, hold buffers, their nets
# routed with every other net held, and the same finish as round 1
$(F0_STAMPS)/repair: eco/f0/repair.tcl tools/patch.mk $(F0_SCRIPTS) $(F0_BUILD)/round1/tilcara.odb FORCE
	$(content_stamp)
$(F0_BUILD)/repair/tilcara.def: $(F0_STAMPS)/repair
	@mkdir -p $(F0_LOGS)
	@start=$$(date +%s); \
	$(F0_ENV) F0_STEP=repair $(call PNR_PATCH_STAGE,eco/f0/repair.tcl,placement power_grid) > $(F0_LOGS)/repair.log 2>&1 || \
	{ tail -25 $(F0_LOGS)/repair.log; exit 1; }; \
	echo "f0 repair: $$(( $$(date +%s) - start )) s" | tee -a $(F0_LOGS)/times.txt
	@grep -E '^(before_(setup|hold)_wns_func_(slow|fast)|cells_|hold_buffers|nets_to_route)' $(F0_BUILD)/repair/summary.txt
$(F0_BUILD)/repair/changed_nets.txt: $(F0_BUILD)/repair/tilcara.def ;

$(F0_STAMPS)/route2: eco/f0/route_held.tcl tools/patch.mk $(F0_SCRIPTS) $(F0_BUILD)/repair/tilcara.def FORCE
	$(content_stamp)
$(F0_BUILD)/route2/held.def: $(F0_STAMPS)/route2
	@mkdir -p $(F0_LOGS)
	@$(F0_ENV) F0_STEP=repair $(call PNR_HELD_STAGE,eco/f0/route_held.tcl) > $(F0_LOGS)/route_held2.log 2>&1 || \
	{ tail -25 $(F0_LOGS)/route_held2.log; exit 1; }
	@cat $(F0_BUILD)/route2/summary.txt

$(F0_BUILD)/route2/tilcara.def: eco/e0/splice_def.py $(F0_BUILD)/route2/held.def
	python3 eco/e0/splice_def.py $(F0_BUILD)/repair/tilcara.def $(F0_BUILD)/route2/held.def \
	$(F0_BUILD)/repair/changed_nets.txt $@

$(F0_STAMPS)/round2: eco/f0/finish.tcl $(F0_SCRIPTS) $(F0_BUILD)/route2/tilcara.def $(F0_BUILD)/tree/arrivals_e1.txt FORCE
	$(content_stamp)
$(F0_BUILD)/round2/tilcara.odb: $(F0_STAMPS)/round2
	@mkdir -p $(F0_LOGS)
	@start=$$(date +%s); \
	$(F0_ENV) F0_STEP=repair $(call PNR_HEAVY_STAGE,eco/f0/finish.tcl,$(PNR_ECO_CHECKS)) > $(F0_LOGS)/round2.log 2>&1 || \
	{ tail -25 $(F0_LOGS)/round2.log; exit 1; }; \
	echo "f0 round2: $$(( $$(date +%s) - start )) s" | tee -a $(F0_LOGS)/times.txt
	@grep -E '^(router_markers|after_(setup|hold)_wns_func_(slow|fast)|clock_slew_func_slow|arrival_)' $(F0_BUILD)/round2/summary.txt

# F0's products, with E1's stitch record, since the chains are unchanged
$(F0_FINAL)/tilcara.def: $(F0_BUILD)/round2/tilcara.odb
	@mkdir -p $(F0_FINAL) $(F0_LOGS)
	cp $(F0_BUILD)/round2/tilcara.def $(F0_BUILD)/round2/tilcara.v $(F0_BUILD)/round2/tilcara.spef $(F0_FINAL)/
	cp $(F0_BUILD)/round2/tilcara.odb $(F0_BUILD)/final.odb
	cp $(E1_LOGS)/scan_stitch.log $(F0_LOGS)/scan_stitch.log
$(F0_FINAL)/tilcara.v $(F0_FINAL)/tilcara.spef $(F0_BUILD)/final.odb $(F0_LOGS)/scan_stitch.log: $(F0_FINAL)/tilcara.def ;

$(F0_STAMPS)/gds: flow/gds.py $(F0_FINAL)/tilcara.def FORCE
	$(content_stamp)
$(F0_FINAL)/tilcara.gds: $(F0_STAMPS)/gds
	@mkdir -p $(F0_LOGS)
	@python3 flow/gds.py --flavours L,SL $(F0_FINAL)/tilcara.def $@ > $(F0_LOGS)/gds.log 2>&1 || \
	{ tail -25 $(F0_LOGS)/gds.log; exit 1; }
	@tail -2 $(F0_LOGS)/gds.log

# The round's netlist against F0's synthesis, registers paired by name
F0_EQ := $(F0_BUILD)/equivalence
.PHONY: f0-equivalence f0-equivalence-field-03
f0-equivalence: $(F0_EQ)/round1.pass

$(F0_EQ)/in/synth.v: $(F0_NETLIST) flow/eq_netlist.tcl
	@mkdir -p $(F0_LOGS)
	@FLOW_BUILD=$(F0_BUILD) FLOW_EQ_FROM=synth $(call PNR_STAGE,flow/eq_netlist.tcl) > $(F0_LOGS)/eq_synth.log 2>&1 || \
	{ tail -25 $(F0_LOGS)/eq_synth.log; exit 1; }

$(F0_EQ)/in/placed.v: $(F0_BUILD)/round1/tilcara.odb flow/eq_netlist.tcl
	@mkdir -p $(F0_LOGS)
	@cp $(F0_BUILD)/round1/tilcara.odb $(F0_BUILD)/placed.odb
	@FLOW_BUILD=$(F0_BUILD) FLOW_EQ_FROM=placed $(call PNR_STAGE,flow/eq_netlist.tcl) > $(F0_LOGS)/eq_round1.log 2>&1 || \
	{ tail -25 $(F0_LOGS)/eq_round1.log; exit 1; }

$(F0_EQ)/round1.pass: SLOW_LIBRARIES += $(B0_VT_LIBRARIES)
$(F0_EQ)/round1.pass: $(F0_EQ)/in/synth.v $(F0_EQ)/in/placed.v $(EQ_TEMPLATES)
	@rm -f $@
	@$(call EQ_JOB,placed,$(F0_EQ)/placed.yaml,free)
	@start=$$(date +%s); ($(call EQ_RUN,$(F0_EQ),placed)) && \
	echo "f0 equivalence round1: $$(( $$(date +%s) - start )) s" | tee -a $(F0_LOGS)/times.txt
	@touch $@

# The same proof on a copy of the round's netlist with the revision field's
# ties left as E1 had them (0x03) must not pass. The paired job finds the
# difference at the ID read bits but ends with no answer (unmatched
# registers), so the copy is also run under the job with free registers in
# strict mode, which must call it not equivalent at an ID read bit, while the
# round's netlist under that job must be equivalent. The target passes only
# on all three.
F0_EQ_FIELD := $(F0_BUILD)/equivalence-field-03
F0_EQ_FREE := $(F0_BUILD)/equivalence-free
F0_ID_BITS := (read_hold|reg_read_data)\[(8|9|10)\]
f0-equivalence-field-03: SLOW_LIBRARIES += $(B0_VT_LIBRARIES)
f0-equivalence-field-03: $(F0_EQ)/in/synth.v $(F0_EQ)/in/placed.v $(EQ_TEMPLATES) tools/eqcheck/placed_free.yaml.in
	@rm -rf $(F0_EQ_FIELD) $(F0_EQ_FREE) && mkdir -p $(F0_EQ_FIELD)/in $(F0_EQ_FREE)/in $(F0_EQ_FIELD)/free/in
	cp $(F0_EQ)/in/synth.v $(F0_EQ_FIELD)/in/synth.v
	@sed -E -e 's/^( *TIEHIx1_ASAP7_75t_L .u_regs\.revision_(8|9)_high  )\(\);/\1(.H(\\u_regs.revision_net_\2_tie ));/' \
	    -e 's/^( *TIELOx1_ASAP7_75t_L .u_regs\.revision_(8|9)_low  )\(\.L\([^)]*\)\);/\1();/' \
	    -e 's/^( *TIEHIx1_ASAP7_75t_L .u_regs\.revision_10_high  )\(\.H\([^)]*\)\);/\1();/' \
	    -e 's/^( *TIELOx1_ASAP7_75t_L .u_regs\.revision_10_low  )\(\);/\1(.L(\\u_regs.revision_net_10_tie ));/' \
	    $(F0_EQ)/in/placed.v > $(F0_EQ_FIELD)/in/placed.v
	@test $$(diff $(F0_EQ)/in/placed.v $(F0_EQ_FIELD)/in/placed.v | grep -c '^>') -eq 6 || \
	{ echo "f0: the copy does not put the six tie connections back to 0x03"; exit 1; }
	@$(call EQ_JOB,placed,$(F0_EQ_FIELD)/placed.yaml,free)
	@if ($(call EQ_RUN,$(F0_EQ_FIELD),placed)); then echo "f0: the proof passed with the field at 0x03"; exit 1; fi; \
	grep -E "$(F0_ID_BITS)" $(F0_EQ_FIELD)/placed.out | tail -1 | cut -c1-240
	@cp $(F0_EQ_FIELD)/in/*.v $(F0_EQ_FIELD)/free/in/
	@cp $(F0_EQ)/in/*.v $(F0_EQ_FREE)/in/
	@$(call EQ_JOB,placed_free,$(F0_EQ_FREE)/placed.yaml,free)
	@$(call EQ_JOB,placed_free,$(F0_EQ_FIELD)/free/placed.yaml,free)
	@($(call EQ_RUN,$(F0_EQ_FREE),placed)) || { echo "f0: the round's netlist is not proved under the free job"; exit 1; }
	@if ($(call EQ_RUN,$(F0_EQ_FIELD)/free,placed)); then echo "f0: the free job passed with the field at 0x03"; exit 1; fi; \
	grep -q 'Verdict: NOT-EQUIVALENT' $(F0_EQ_FIELD)/free/placed.out || { echo "f0: the free job gave no verdict of not equivalent"; exit 1; }; \
	grep -h 'Found difference' $(F0_EQ_FIELD)/free/placed.out | head -1 | cut -c1-200; \
	grep -qE "Found difference.*$(F0_ID_BITS)" $(F0_EQ_FIELD)/free/placed.out || \
	{ echo "f0: the failing proof does not name an ID read bit"; exit 1; }

# the mask layers whose shapes differ between E1's and F0's GDS
.PHONY: f0-masks check-floorplan-f0 check-vt-share-f0 check-utilization-f0 check-chains-f0 check-clock-tree-f0 \
	check-clock-slew-f0 check-clock-slew-f0-low picture-f0
f0-masks: $(F0_E1)/final/tilcara.gds $(F0_FINAL)/tilcara.gds eco/e1/mask_layers.py
	$(PYTHON_EXE) eco/e1/mask_layers.py $(F0_E1)/final/tilcara.gds $(F0_FINAL)/tilcara.gds runs/f0_masks.txt

# F0's own checks
check-floorplan-f0: $(F0_FINAL)/tilcara.def
	python3 signoff/scripts/floorplan_match.py $(F0_E1)/final/tilcara.def $(F0_FINAL)/tilcara.def

check-vt-share-f0: $(F0_FINAL)/tilcara.def
	python3 signoff/scripts/vt_share.py $(F0_FINAL)/tilcara.def

check-utilization-f0: $(F0_FINAL)/tilcara.def $(F0_NETLIST)
	python3 signoff/scripts/utilization.py $(F0_FINAL)/tilcara.def $(F0_NETLIST)

# E1's chains are kept, so the spread of two stays
check-chains-f0: $(F0_FINAL)/tilcara.def
	python3 signoff/scripts/def_chains.py $(F0_FINAL)/tilcara.def --spread 2

check-clock-tree-f0: $(F0_FINAL)/tilcara.def
	@mkdir -p $(F0_LOGS)
	@FLOW_BUILD=$(F0_BUILD) openroad -no_splash -exit signoff/scripts/clock_tree.tcl > $(F0_LOGS)/clock_tree.log 2>&1; \
	status=$$?; grep -v '^\[' $(F0_LOGS)/clock_tree.log | tail -25; exit $$status

# F0's clock-path limit, read from its constraints, at SS, TT and FF in
# both modes, one session a mode
define f0_clock_slew
	@mkdir -p $(F0_LOGS)
	@status=0; for mode in func shift; do \
	  FLOW_BUILD=$(or $(3),$(F0_BUILD)) CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_SDC=$(1)/tilcara_f0_$$mode.sdc \
	  CLOCK_SLEW_TABLE=$(F0_LOGS)/clock_slew$(2)_$$mode.txt \
	  openroad -no_splash -exit signoff/scripts/clock_slew.tcl > $(F0_LOGS)/clock_slew$(2)_$$mode.log 2>&1 || status=1; \
	  grep -E '^(bar|worst|miss|clock_slew)' $(F0_LOGS)/clock_slew$(2)_$$mode.log; \
	done; exit $$status
endef
check-clock-slew-f0: $(F0_FINAL)/tilcara.def $(F0_FINAL)/tilcara.spef $(F0_SDC)
	$(call f0_clock_slew,constraints,)

# E1's final layout read with F0's constraints, for the record's before
# figures; it fails on E1's tree
.PHONY: f0-slew-before
f0-slew-before: $(F0_E1)/final/tilcara.def $(F0_E1)/final/tilcara.spef $(F0_SDC)
	-$(call f0_clock_slew,constraints,_e1,$(F0_E1))

# The same check with a copy of F0's constraints whose limit is set 1 ps
# below F0's worst clock pin must fail in both modes. The target passes only
# on that failure.
F0_SLEW_LOW := $(F0_BUILD)/clock-slew-low
check-clock-slew-f0-low: $(F0_FINAL)/tilcara.def $(F0_FINAL)/tilcara.spef $(F0_SDC)
	@rm -rf $(F0_SLEW_LOW) && mkdir -p $(F0_SLEW_LOW)
	@worst=$$(sed -n 's/^worst .* \([0-9.]*\) ps at .*/\1/p' $(F0_LOGS)/clock_slew_func.log $(F0_LOGS)/clock_slew_shift.log | sort -g | tail -1); \
	test -n "$$worst" || { echo "f0: run check-clock-slew-f0 first"; exit 1; }; \
	low=$$(python3 -c "print(f'{$$worst - 1:.1f}')"); \
	cp constraints/tilcara_common.sdc constraints/tilcara_ports.sdc $(F0_SLEW_LOW)/; \
	for mode in func shift; do \
	  sed "s/^set_max_transition -clock_path 60 /set_max_transition -clock_path $$low /" constraints/tilcara_f0_$$mode.sdc \
	    > $(F0_SLEW_LOW)/tilcara_f0_$$mode.sdc; \
	  grep -q "^set_max_transition -clock_path $$low " $(F0_SLEW_LOW)/tilcara_f0_$$mode.sdc || { echo "f0: no limit to lower"; exit 1; }; \
	done; echo "limit lowered to $$low ps, 1 ps below F0's worst clock pin ($$worst ps)"
	@if $(MAKE) --no-print-directory f0-clock-slew-low-run; then echo "f0: the check passed with the limit below the worst pin"; exit 1; fi
	@grep -h '^miss' $(F0_LOGS)/clock_slew_low_func.log $(F0_LOGS)/clock_slew_low_shift.log
	@test $$(grep -c '^clock_slew: FAIL' $(F0_LOGS)/clock_slew_low_func.log $(F0_LOGS)/clock_slew_low_shift.log | \
	awk -F: '{s += $$2} END {print s}') -eq 2 || { echo "f0: the check did not fail in both modes"; exit 1; }
.PHONY: f0-clock-slew-low-run
f0-clock-slew-low-run:
	$(call f0_clock_slew,$(F0_SLEW_LOW),_low)

# the new tree buffers and the changed clock nets' wires, for F0's record
F0_PICTURE_WINDOW := 0 0 332.64 167.4
picture-f0: $(F0_FINAL)/tilcara.def eco/e1/picture_change.py $(F0_BUILD)/tree/changed_nets.txt
	$(PYTHON_EXE) eco/e1/picture_change.py $(F0_FINAL)/tilcara.def doc/layout_f0_change.png $(F0_PICTURE_WINDOW) \
	"^$(F0_CELL_PATTERN)" $(F0_BUILD)/tree/changed_nets.txt $(C0_PICTURE_LEFS)
F0_CELL_PATTERN := f0_clkbuf_[0-9]+$$

.DEFAULT_GOAL := $(f0_default_goal)
