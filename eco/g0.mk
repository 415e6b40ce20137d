# G0: F0's function (D0's status bits, E1's held-verdict bit, ID revision
# 0x05) with the mended replay window, made by a new layout run of the
# patched RTL. Its patches in eco/g0/ take the released sources to G0's and
# are applied to a copy in G0's build folder. They hold D0's, E1's and F0's
# changes too, since those revisions' own patches apply only to the sources
# from before the mend. The Makefile includes this after eco/f0.mk.

g0_default_goal := $(.DEFAULT_GOAL)

G0_BUILD ?= build/g0
G0_STAMPS := $(G0_BUILD)/stamps
G0_LOGS := $(G0_BUILD)/logs
G0_SRC := $(G0_BUILD)/src
G0_PATCHES := eco/g0/rtl.patch eco/g0/model.patch eco/g0/tb.patch

# The flow's own make runs on G0's list, so the copy is made from the
# released list and files, named here and not through RTL_LIST.
G0_RELEASED_LIST := rtl/design_files.f
G0_RELEASED_FILES := $(wildcard rtl/*.sv rtl/*.svh)

.PHONY: g0-src g0-function g0-bench-sim

# the copy of rtl/, model/ and tb/ with G0's patches
g0-src: $(G0_SRC)/design_files.f

$(G0_STAMPS)/src: $(G0_PATCHES) $(G0_RELEASED_LIST) $(G0_RELEASED_FILES) $(wildcard model/*.sv tb/*.sv tb/*.svh) FORCE
	$(content_stamp)
$(G0_SRC)/design_files.f: $(G0_STAMPS)/src
	@rm -rf $(G0_SRC) && mkdir -p $(G0_SRC)
	@cp -r rtl model tb $(G0_SRC)/
	@for patch in $(G0_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(G0_SRC) < $$patch || { echo "g0: $$patch does not apply"; exit 1; }; \
	done
	@sed -e 's:^rtl/:$(G0_SRC)/rtl/:' -e 's:^+incdir+rtl:+incdir+$(G0_SRC)/rtl:' $(G0_RELEASED_LIST) > $@
	@echo "g0: $(G0_SRC) patched with $(G0_PATCHES)"

# the sign-off command's function checks on G0's copy, every run at 1.0 ns
g0-function: $(G0_SRC)/design_files.f
	signoff run signoff/tilcara_g0.toml --only design,bench,coverage,mutants --out build/signoff-function-g0 -j 4

# G0's testbench runs in the project's simulator, each at the period
# G0_SIM_PERIOD instead of the 1.0 ns that its design file gives
G0_SIM_PERIOD ?= 1.0
G0_SIM_RUNS := $(shell python3 -c "import json; print(' '.join('@'.join(word for word in run.split() \
	if not word.startswith('+period_ns=')) for run in json.load(open('eco/g0/design.json'))['bench']['plusargs']))")

g0-bench-sim: $(G0_SRC)/design_files.f
	@status=0; index=0; for run in $(G0_SIM_RUNS); do \
	  index=$$((index + 1)); \
	  $(MAKE) --no-print-directory bench-rtl XSIM_BUILD=build/scripts-g0 XSIM_BENCH_SRC=$(G0_SRC) \
	  XSIM_BENCH_NAME=bench_$${index}_$(G0_SIM_PERIOD) XSIM_BENCH_ARGS="$$(echo $$run | tr '@' ' ') +period_ns=$(G0_SIM_PERIOD)" || status=1; \
	done; exit $$status

# G0's layout is a new run of the flow on G0's copy, in its own folder with
# its own settings, then C0's timing round to 1.0 ns, then F0's clock-tree
# steps, which add tree buffers until every clock pin meets F0's limit. The
# tree steps run without F0's revision field and without its balance of new
# buffers, and their hold repair may move and size cells, whose nets are
# then routed again.
G0_FLOW := $(G0_BUILD)/flow
G0_ROUND := $(G0_BUILD)/c0
G0_TREE := $(G0_BUILD)/tree
G0_FINAL := $(G0_BUILD)/final
G0_OVERRIDES ?= flow/g0.tcl
G0_FLOW_MAKE = FLOW_BUILD=$(G0_FLOW) FLOW_OVERRIDES=$(G0_OVERRIDES) $(MAKE) --no-print-directory BUILD=$(G0_FLOW) \
	RTL_LIST=$(G0_SRC)/design_files.f SETTINGS="$(SETTINGS) $(G0_OVERRIDES)" PNR_CTS_ARGS="$(G0_PNR_CTS_ARGS)" PNR_SETUP_REPAIR_ARGS=
G0_TREE_MAKE = F0_REVISION_BITS= F0_CELLS_MAY_MOVE=1 F0_NO_BALANCE=1 $(MAKE) --no-print-directory F0_E1=$(G0_ROUND) F0_BUILD=$(G0_TREE) \
	E1_BUILD=$(G0_FLOW) C0_A0=$(G0_FLOW)

.PHONY: g0-flow g0-round g0-tree g0

g0-flow: $(G0_SRC)/design_files.f
	+@$(G0_FLOW_MAKE) $(G0_FLOW)/final/tilcara.def

g0-round: g0-flow
	+@$(MAKE) --no-print-directory C0_A0=$(G0_FLOW) C0_BUILD=$(G0_ROUND) $(G0_ROUND)/final/tilcara.def

g0-tree: g0-round
	+@$(G0_TREE_MAKE) $(G0_TREE)/final/tilcara.def

g0: g0-tree
	+@$(MAKE) --no-print-directory $(G0_FINAL)/tilcara.gds $(G0_BUILD)/synth/tilcara.v

# G0's products: the tree steps' final round, with the flow's stitch record
# and synthesis, and the database as the placed one for the netlist scripts
$(G0_FINAL)/tilcara.def: $(G0_TREE)/final/tilcara.def
	@mkdir -p $(G0_FINAL) $(G0_LOGS)
	cp $(G0_TREE)/final/tilcara.def $(G0_TREE)/final/tilcara.v $(G0_TREE)/final/tilcara.spef $(G0_FINAL)/
	cp $(G0_TREE)/final.odb $(G0_BUILD)/final.odb
	cp $(G0_TREE)/final.odb $(G0_BUILD)/placed.odb
	cp $(G0_FLOW)/logs/scan_stitch.log $(G0_LOGS)/scan_stitch.log
$(G0_FINAL)/tilcara.v $(G0_FINAL)/tilcara.spef $(G0_BUILD)/final.odb $(G0_BUILD)/placed.odb \
	$(G0_LOGS)/scan_stitch.log: $(G0_FINAL)/tilcara.def ;

$(G0_BUILD)/synth/tilcara.v: $(G0_FLOW)/synth/tilcara.v
	@mkdir -p $(@D)
	cp $< $@

$(G0_STAMPS)/gds: flow/gds.py $(G0_FINAL)/tilcara.def FORCE
	$(content_stamp)
$(G0_FINAL)/tilcara.gds: $(G0_STAMPS)/gds
	@mkdir -p $(G0_LOGS)
	@python3 flow/gds.py --flavours L,SL $(G0_FINAL)/tilcara.def $@ > $(G0_LOGS)/gds.log 2>&1 || \
	{ tail -25 $(G0_LOGS)/gds.log; exit 1; }
	@tail -2 $(G0_LOGS)/gds.log

# The RTL against G0's synthesis, in the flow's own folder, and G0's final
# netlist against that synthesis with the registers paired by name
G0_EQ := $(G0_BUILD)/equivalence
.PHONY: g0-equivalence
g0-equivalence: $(G0_EQ)/final.pass
	+@$(G0_FLOW_MAKE) $(G0_FLOW)/equivalence/rtl.pass

$(G0_EQ)/in/synth.v: $(G0_BUILD)/synth/tilcara.v flow/eq_netlist.tcl
	@mkdir -p $(G0_LOGS)
	@FLOW_BUILD=$(G0_BUILD) FLOW_EQ_FROM=synth $(call PNR_STAGE,flow/eq_netlist.tcl) > $(G0_LOGS)/eq_synth.log 2>&1 || \
	{ tail -25 $(G0_LOGS)/eq_synth.log; exit 1; }

$(G0_EQ)/in/placed.v: $(G0_BUILD)/placed.odb flow/eq_netlist.tcl
	@mkdir -p $(G0_LOGS)
	@FLOW_BUILD=$(G0_BUILD) FLOW_EQ_FROM=placed $(call PNR_STAGE,flow/eq_netlist.tcl) > $(G0_LOGS)/eq_final.log 2>&1 || \
	{ tail -25 $(G0_LOGS)/eq_final.log; exit 1; }

$(G0_EQ)/final.pass: SLOW_LIBRARIES += $(B0_VT_LIBRARIES)
$(G0_EQ)/final.pass: $(G0_EQ)/in/synth.v $(G0_EQ)/in/placed.v $(EQ_TEMPLATES)
	@rm -f $@
	@$(call EQ_JOB,placed,$(G0_EQ)/placed.yaml,free)
	@start=$$(date +%s); ($(call EQ_RUN,$(G0_EQ),placed)) && \
	echo "g0 equivalence final: $$(( $$(date +%s) - start )) s" | tee -a $(G0_LOGS)/times.txt
	@touch $@

# G0's own checks. G0 keeps A0's outline, macros and power grid.
.PHONY: check-floorplan-g0 check-vt-share-g0 check-utilization-g0 check-chains-g0 check-clock-tree-g0 \
	check-clock-slew-g0 reset-xcheck-g0 scan-shift-g0
check-floorplan-g0: $(G0_FINAL)/tilcara.def $(C0_A0)/final/tilcara.def
	python3 signoff/scripts/floorplan_match.py $(C0_A0)/final/tilcara.def $(G0_FINAL)/tilcara.def

check-vt-share-g0: $(G0_FINAL)/tilcara.def
	python3 signoff/scripts/vt_share.py $(G0_FINAL)/tilcara.def

check-utilization-g0: $(G0_FINAL)/tilcara.def $(G0_BUILD)/synth/tilcara.v
	python3 signoff/scripts/utilization.py $(G0_FINAL)/tilcara.def $(G0_BUILD)/synth/tilcara.v

check-chains-g0: $(G0_FINAL)/tilcara.def
	python3 signoff/scripts/def_chains.py $(G0_FINAL)/tilcara.def

check-clock-tree-g0: $(G0_FINAL)/tilcara.def
	@mkdir -p $(G0_LOGS)
	@FLOW_BUILD=$(G0_BUILD) openroad -no_splash -exit signoff/scripts/clock_tree.tcl > $(G0_LOGS)/clock_tree.log 2>&1; \
	status=$$?; grep -v '^\[' $(G0_LOGS)/clock_tree.log | tail -25; exit $$status

# F0's clock-path limit, which G0 keeps, at SS, TT and FF in both modes
check-clock-slew-g0: $(G0_FINAL)/tilcara.def $(G0_FINAL)/tilcara.spef $(F0_SDC)
	@mkdir -p $(G0_LOGS)
	@status=0; for mode in func shift; do \
	  FLOW_BUILD=$(G0_BUILD) CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_SDC=constraints/tilcara_f0_$$mode.sdc \
	  CLOCK_SLEW_TABLE=$(G0_LOGS)/clock_slew_$$mode.txt \
	  openroad -no_splash -exit signoff/scripts/clock_slew.tcl > $(G0_LOGS)/clock_slew_$$mode.log 2>&1 || status=1; \
	  grep -E '^(bar|worst|miss|clock_slew)' $(G0_LOGS)/clock_slew_$$mode.log; \
	done; exit $$status

reset-xcheck-g0: $(G0_FINAL)/tilcara.v $(G0_SRC)/design_files.f
	@$(MAKE) --no-print-directory reset-xcheck-final XSIM_FINAL_NETLIST=$(G0_FINAL)/tilcara.v XSIM_BUILD=build/scripts-g0 \
	XSIM_PACKAGE=$(G0_SRC)/rtl/tilcara_pkg.sv
scan-shift-g0: $(G0_FINAL)/tilcara.v $(G0_LOGS)/scan_stitch.log $(G0_BUILD)/placed.odb
	@$(MAKE) --no-print-directory scan-shift-final XSIM_FINAL_NETLIST=$(G0_FINAL)/tilcara.v XSIM_BUILD=build/scripts-g0 \
	XSIM_FLOW=$(G0_BUILD)

# G0's routed clock nets over its cells, with the tree steps' new buffers
# in red, for the README
G0_CLOCK_NETS := $(G0_BUILD)/picture/clock_nets.txt
.PHONY: picture-g0
picture-g0: $(G0_FINAL)/tilcara.def eco/e1/picture_change.py
	@mkdir -p $(dir $(G0_CLOCK_NETS))
	@echo "# generated by make picture-g0: the clock nets of $(G0_FINAL)/tilcara.def" > $(G0_CLOCK_NETS)
	@sed -n 's/^ *- \(\(f0_\)\{0,1\}clknet_[^ ]*\).*/\1/p' $(G0_FINAL)/tilcara.def >> $(G0_CLOCK_NETS)
	@echo "$$(grep -vc '^#' $(G0_CLOCK_NETS)) clock nets"
	$(PYTHON_EXE) eco/e1/picture_change.py $(G0_FINAL)/tilcara.def doc/layout_g0.png 0 0 332.64 167.4 \
	"^f0_clkbuf_[0-9]+$$" $(G0_CLOCK_NETS) $(C0_PICTURE_LEFS)

.DEFAULT_GOAL := $(g0_default_goal)
