# Tilcara-QIV build: synthesis, the layout flow to GDS, and its checks. The
# tool command lines are in tools/tools.mk.

include tools/tools.mk
include tools/sim.mk
include tools/xsim.mk
include tools/patch.mk
include eco/b0.mk
include eco/c0.mk

BUILD := build/flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

RTL_LIST ?= rtl/design_files.f
RTL_FILES = $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(RTL_LIST) | grep -v '^ *+' | grep -v '^ *$$')
SDC := constraints/tilcara_func.sdc constraints/tilcara_shift.sdc \
	constraints/tilcara_common.sdc constraints/tilcara_ports.sdc
SDC += /opt/signoff/sdc.tcl
SETTINGS := flow/settings.tcl tools/tools.mk tools/pnr_stage.tcl
NETLIST := $(BUILD)/synth/tilcara.v
PLACED_DEF := $(BUILD)/placed.def
EARLY_CONFIG ?= signoff/tilcara.toml

# D0 reads the file lists above, E0 D0's, and E1 and F0 read both
include eco/d0.mk
include eco/e0.mk
include eco/e1.mk
include eco/f0.mk
include eco/g0.mk

# C0 to F0 are made from the A0 database of release 1.6, from before the
# replay window's mend, and D0's, E1's and F0's patches apply only to the
# sources of that time, so their builds stop here. They run at commit
# 04c7a64. G0 runs C0's round and F0's tree steps on its own layout.
ifeq ($(C0_A0),build/flow)
$(C0_STAMPS)/plan $(C0_STAMPS)/round1: release-1.6-database
endif
$(D0_STAMPS)/src $(E1_STAMPS)/src $(F0_STAMPS)/src: release-1.6-database
.PHONY: release-1.6-database
release-1.6-database:
	@echo "C0 to F0 are made from the A0 database of release 1.6: build them at commit 04c7a64"
	@exit 1

.PHONY: synth floorplan place report equivalence early check-floorplan picture ci-flow clean-flow FORCE units function model ci signoff \
	cts route final gds full check-utilization check-vt-share check-clock-tree picture-final doc-picture views paths \
	spare-rules window-unmended

# A stage is redone when the content of its inputs changes, not their dates:
# each stamp holds the sums of the inputs and is rewritten only when they differ.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# one layout stage: its script, and the log and time it leaves
define layout_stage
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	$(call PNR_STAGE,flow/$(1).tcl) > $(LOGS)/$(1).log 2>&1 || { tail -25 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

# one stage from the clock tree on, at the heavy stages' thread count, with
# the end checks given if any
define heavy_stage
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	$(call PNR_HEAVY_STAGE,flow/$(1).tcl,$(2)) > $(LOGS)/$(1).log 2>&1 || { tail -25 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

# synthesis
synth: $(NETLIST)

$(STAMPS)/synth: tools/synth.tcl tools/tools.mk $(SDC) $(RTL_LIST) $(RTL_FILES) FORCE
	$(content_stamp)

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(BUILD)/synth $(LOGS)
	@start=$$(date +%s); \
	$(call SYNTHESIZE,$(BUILD)/synth,$(RTL_LIST)) > $(LOGS)/synth.log 2>&1 || { tail -25 $(LOGS)/synth.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
	@cat $(BUILD)/synth/units.txt

# floorplan, pins and power grid
floorplan: $(BUILD)/pdn.odb

$(STAMPS)/floorplan: flow/floorplan.tcl $(SETTINGS) $(SDC) $(NETLIST) FORCE
	$(content_stamp)
$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	$(call layout_stage,floorplan)

$(STAMPS)/pins: flow/pins.tcl $(SETTINGS) $(SDC) $(BUILD)/floorplan.odb FORCE
	$(content_stamp)
$(BUILD)/pins.odb: $(STAMPS)/pins
	$(call layout_stage,pins)

$(STAMPS)/pdn: flow/pdn.tcl $(SETTINGS) $(BUILD)/pins.odb FORCE
	$(content_stamp)
$(BUILD)/pdn.odb: $(STAMPS)/pdn
	$(call layout_stage,pdn)

# scan swap, global placement, scan stitch and detailed placement
place: $(BUILD)/placed.odb report

$(STAMPS)/scan_swap: flow/scan_swap.tcl $(SETTINGS) $(BUILD)/pdn.odb FORCE
	$(content_stamp)
$(BUILD)/scan_swap.odb: $(STAMPS)/scan_swap
	$(call layout_stage,scan_swap)

$(STAMPS)/place_global: flow/place_global.tcl $(SETTINGS) $(SDC) $(BUILD)/scan_swap.odb FORCE
	$(content_stamp)
$(BUILD)/place_global.odb: $(STAMPS)/place_global
	$(call layout_stage,place_global)

$(STAMPS)/scan_stitch: flow/scan_stitch.tcl $(SETTINGS) $(BUILD)/place_global.odb FORCE
	$(content_stamp)
$(BUILD)/scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call layout_stage,scan_stitch)

$(STAMPS)/place_detail: flow/place_detail.tcl $(SETTINGS) $(SDC) $(BUILD)/scan_stitch.odb FORCE
	$(content_stamp)
$(BUILD)/placed.odb: $(STAMPS)/place_detail
	$(call layout_stage,place_detail)
$(PLACED_DEF): $(BUILD)/placed.odb

# clock tree, with repair at SS and FF
cts: $(BUILD)/cts.odb

$(STAMPS)/cts: flow/cts.tcl $(SETTINGS) $(SDC) $(BUILD)/placed.odb FORCE
	$(content_stamp)
$(BUILD)/cts.odb: $(STAMPS)/cts
	$(call heavy_stage,cts)

# global and detailed routing, then hold repair on the extracted wires
route: $(BUILD)/route_hold.odb

$(STAMPS)/route_global: flow/route_global.tcl $(SETTINGS) $(SDC) $(BUILD)/cts.odb FORCE
	$(content_stamp)
$(BUILD)/route_global.odb: $(STAMPS)/route_global
	$(call heavy_stage,route_global,$(PNR_GLOBAL_ROUTE_CHECKS))

$(STAMPS)/route_detail: flow/route_detail.tcl $(SETTINGS) $(SDC) $(BUILD)/route_global.odb FORCE
	$(content_stamp)
$(BUILD)/route_detail.odb: $(STAMPS)/route_detail
	$(call heavy_stage,route_detail)

$(STAMPS)/route_hold: flow/route_hold.tcl $(SETTINGS) $(SDC) $(BUILD)/route_detail.odb FORCE
	$(content_stamp)
$(BUILD)/route_hold.odb: $(STAMPS)/route_hold
	$(call heavy_stage,route_hold)

# fill, final checks and outputs, then timing of the final database: the
# functional mode at the B0 and the sign-off period, shift mode, and the
# clock slew at TT
FINAL := $(BUILD)/final
FINAL_REPORTS := func_1200 func_1250 shift_10000 typical_1250
final: $(FINAL)/tilcara.def $(foreach report,$(FINAL_REPORTS),$(REPORTS)/final_$(report)_summary.txt)

$(STAMPS)/finish: flow/finish.tcl $(SETTINGS) $(SDC) $(BUILD)/route_hold.odb FORCE
	$(content_stamp)
$(FINAL)/tilcara.def: $(STAMPS)/finish
	$(call heavy_stage,finish)
$(FINAL)/tilcara.v $(FINAL)/tilcara.spef: $(FINAL)/tilcara.def ;

$(STAMPS)/report_final: flow/report_final.tcl $(SETTINGS) $(SDC) $(FINAL)/tilcara.def FORCE
	$(content_stamp)
$(REPORTS)/final_%_summary.txt: $(STAMPS)/report_final
	@mkdir -p $(LOGS)
	@FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_PERIOD=$(word 2,$(subst _, ,$*)) \
	$(call PNR_HEAVY_STAGE,flow/report_final.tcl) > $(LOGS)/report_final_$*.log 2>&1 || { tail -25 $(LOGS)/report_final_$*.log; exit 1; }
	@cat $@

# worst paths of the final database, a session for each mode, corner and
# period: setup at SS at the sign-off and the B0 period, hold at FF in both
# modes, and the tables of the run record from them
PATHS := $(REPORTS)/paths
PATH_REPORTS := func_slow_1250 func_slow_1200 func_fast_1250 shift_fast_10000
paths: $(PATHS)/tables.rst

$(STAMPS)/paths: flow/worst_paths.tcl $(SETTINGS) $(SDC) $(FINAL)/tilcara.def FORCE
	$(content_stamp)
$(PATHS)/paths_%.txt: $(STAMPS)/paths
	@mkdir -p $(LOGS)
	@FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) FLOW_PERIOD=$(word 3,$(subst _, ,$*)) \
	$(call PNR_HEAVY_STAGE,flow/worst_paths.tcl) > $(LOGS)/paths_$*.log 2>&1 || { tail -25 $(LOGS)/paths_$*.log; exit 1; }

$(PATHS)/tables.rst: flow/worst_paths.py $(foreach report,$(PATH_REPORTS),$(PATHS)/paths_$(report).txt)
	@python3 flow/worst_paths.py $(filter %.txt,$^) > $@.new && mv $@.new $@

# Hand-off views of a revision, in its own views folder: the routed database,
# DEF, netlist and GDS, the SPEF and a Liberty model at SS, TT and FF, the
# abstract LEF and the SDC of each mode. Each model is written in a session
# of its own. ASAP7 has one set of extraction rules, so the final SPEF serves
# every corner.
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_COPIES := tilcara.def tilcara.v tilcara.gds
A0_PERIOD := 1250
B0_PERIOD := 1200
B0_BUILD ?= build/b0
C0_PERIOD := 1000
C0_BUILD ?= build/c0

# A revision's constraints of a mode, as its sign-off configuration names
# them: configuration, mode
signoff_sdc = $(shell python3 -c "import tomllib; print(next(mode['sdc'][0] for mode in \
	tomllib.load(open('$(1)', 'rb'))['mode'] if mode['name'] == '$(2)'))")

# one corner or mode of a revision's views: build folder, period (ps),
# sign-off configuration
define view_session
	@mkdir -p $(1)/logs
	@FLOW_BUILD=$(1) FLOW_PERIOD=$(2) FLOW_VIEW=$* FLOW_SDC_FUNC=$(call signoff_sdc,$(3),func) \
	FLOW_SDC_SHIFT=$(call signoff_sdc,$(3),shift) $(call PNR_VIEWS_STAGE,flow/views.tcl) > $(1)/logs/views_$*.log 2>&1 || \
	{ tail -25 $(1)/logs/views_$*.log; exit 1; }
endef

# views of one revision: build folder, period (ps), sign-off configuration
define revision_views
$(1)/stamps/views: flow/views.tcl tools/pnr_views.tcl $$(SETTINGS) $$(SDC) $(3) $$(call signoff_sdc,$(3),func) \
	$$(call signoff_sdc,$(3),shift) $(1)/final.odb $(1)/final/tilcara.def $(1)/final/tilcara.spef FORCE
	$$(content_stamp)

$(1)/views/tilcara_%.lib: $(1)/stamps/views
	$$(call view_session,$(1),$(2),$(3))
$(1)/views/tilcara_%.sdc: $(1)/stamps/views
	$$(call view_session,$(1),$(2),$(3))
$(1)/views/tilcara.lef: $(1)/views/tilcara_slow.lib ;

$(addprefix $(1)/views/,$(VIEW_COPIES)): $(1)/views/%: $(1)/final/%
	@mkdir -p $$(@D)
	cp $$< $$@
$(foreach corner,$(VIEW_CORNERS),$(1)/views/tilcara_$(corner).spef): $(1)/final/tilcara.spef
	@mkdir -p $$(@D)
	cp $$< $$@
$(1)/views/tilcara.odb: $(1)/final/tilcara.def
	@mkdir -p $$(@D)
	cp $(1)/final.odb $$@
endef

# every view file of a revision's folder
revision_view_files = $(addprefix $(1)/views/,tilcara.odb $(VIEW_COPIES) tilcara.lef \
	$(foreach corner,$(VIEW_CORNERS),tilcara_$(corner).lib tilcara_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),tilcara_$(mode).sdc))

$(eval $(call revision_views,$(BUILD),$(A0_PERIOD),signoff/tilcara.toml))
$(eval $(call revision_views,$(B0_BUILD),$(B0_PERIOD),signoff/tilcara_b0.toml))
$(eval $(call revision_views,$(C0_BUILD),$(C0_PERIOD),signoff/tilcara_c0.toml))
$(eval $(call revision_views,$(D0_BUILD),$(C0_PERIOD),signoff/tilcara_d0.toml))
$(eval $(call revision_views,$(E0_BUILD),$(C0_PERIOD),signoff/tilcara_e0.toml))
$(eval $(call revision_views,$(E1_BUILD),$(C0_PERIOD),signoff/tilcara_e1.toml))
$(eval $(call revision_views,$(F0_BUILD),$(C0_PERIOD),signoff/tilcara_f0.toml))
$(eval $(call revision_views,$(G0_BUILD),$(C0_PERIOD),signoff/tilcara_g0.toml))
$(BUILD)/final.odb: $(FINAL)/tilcara.def ;

.PHONY: views-b0 views-c0 views-d0 views-e0 views-e1 check-models check-models-b0 check-models-c0 \
	check-models-d0 check-models-e0 check-models-e1 check-models-f0 views-f0 check-models-g0 views-g0 reset-xcheck-f0 scan-shift-f0 reset-xcheck-b0 scan-shift-b0 reset-xcheck-c0 scan-shift-c0 \
	reset-xcheck-d0 scan-shift-d0 reset-xcheck-e0 scan-shift-e0 reset-xcheck-e1 scan-shift-e1
views: $(call revision_view_files,$(BUILD))
views-b0: $(call revision_view_files,$(B0_BUILD))
views-c0: $(call revision_view_files,$(C0_BUILD))
views-d0: $(call revision_view_files,$(D0_BUILD))
views-e0: $(call revision_view_files,$(E0_BUILD))
views-e1: $(call revision_view_files,$(E1_BUILD))
views-f0: $(call revision_view_files,$(F0_BUILD))
views-g0: $(call revision_view_files,$(G0_BUILD))

# The Liberty models at SS and FF against the block's own timing at the same
# corner: the block in a session of its own, then the model in a wrapper.
MODEL_CHECK_CORNERS := slow fast

# model check of a revision: build folder, period (ps), sign-off configuration
define model_check
	@mkdir -p $(1)/logs
	@status=0; for corner in $(MODEL_CHECK_CORNERS); do \
	  export FLOW_BUILD=$(1) FLOW_PERIOD=$(2) FLOW_CORNER=$$corner FLOW_SDC_FUNC=$(call signoff_sdc,$(3),func); \
	  MODEL_CHECK_STEP=block openroad -no_splash -exit signoff/scripts/model_check.tcl > $(1)/logs/model_check_block_$$corner.log 2>&1 && \
	  MODEL_CHECK_STEP=model sta -no_splash -exit signoff/scripts/model_check.tcl > $(1)/logs/model_check_$$corner.log 2>&1 || status=1; \
	  grep -hs '^model_check' $(1)/logs/model_check_block_$$corner.log $(1)/logs/model_check_$$corner.log; \
	done; exit $$status
endef

check-models: $(foreach corner,$(MODEL_CHECK_CORNERS),$(BUILD)/views/tilcara_$(corner).lib)
	$(call model_check,$(BUILD),$(A0_PERIOD),signoff/tilcara.toml)
check-models-b0: $(foreach corner,$(MODEL_CHECK_CORNERS),$(B0_BUILD)/views/tilcara_$(corner).lib)
	$(call model_check,$(B0_BUILD),$(B0_PERIOD),signoff/tilcara_b0.toml)
check-models-c0: $(foreach corner,$(MODEL_CHECK_CORNERS),$(C0_BUILD)/views/tilcara_$(corner).lib)
	$(call model_check,$(C0_BUILD),$(C0_PERIOD),signoff/tilcara_c0.toml)
check-models-d0: $(foreach corner,$(MODEL_CHECK_CORNERS),$(D0_BUILD)/views/tilcara_$(corner).lib)
	$(call model_check,$(D0_BUILD),$(C0_PERIOD),signoff/tilcara_d0.toml)
check-models-e0: $(foreach corner,$(MODEL_CHECK_CORNERS),$(E0_BUILD)/views/tilcara_$(corner).lib)
	$(call model_check,$(E0_BUILD),$(C0_PERIOD),signoff/tilcara_e0.toml)
check-models-e1: $(foreach corner,$(MODEL_CHECK_CORNERS),$(E1_BUILD)/views/tilcara_$(corner).lib)
	$(call model_check,$(E1_BUILD),$(C0_PERIOD),signoff/tilcara_e1.toml)
check-models-f0: $(foreach corner,$(MODEL_CHECK_CORNERS),$(F0_BUILD)/views/tilcara_$(corner).lib)
	$(call model_check,$(F0_BUILD),$(C0_PERIOD),signoff/tilcara_f0.toml)
check-models-g0: $(foreach corner,$(MODEL_CHECK_CORNERS),$(G0_BUILD)/views/tilcara_$(corner).lib)
	$(call model_check,$(G0_BUILD),$(C0_PERIOD),signoff/tilcara_g0.toml)

# GDS, merged by KLayout from the final DEF and the cells' layouts
gds: $(FINAL)/tilcara.gds

$(STAMPS)/gds: flow/gds.py $(FINAL)/tilcara.def FORCE
	$(content_stamp)
$(FINAL)/tilcara.gds: $(STAMPS)/gds
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	python3 flow/gds.py $(FINAL)/tilcara.def $@ > $(LOGS)/gds.log 2>&1 || { tail -25 $(LOGS)/gds.log; exit 1; }; \
	echo "gds: $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt

# everything to GDS, with the hand-off views
full: place final gds views paths

# timing at the sign-off period and at the B0 period
report: $(REPORTS)/summary_1250.txt $(REPORTS)/summary_1200.txt

$(STAMPS)/report: flow/report.tcl $(SETTINGS) $(SDC) $(BUILD)/placed.odb FORCE
	$(content_stamp)
$(REPORTS)/summary_%.txt: $(STAMPS)/report
	@mkdir -p $(LOGS)
	@FLOW_PERIOD=$* $(call PNR_STAGE,flow/report.tcl,$(PNR_PLACED_CHECKS)) > $(LOGS)/report_$*.log 2>&1 || { tail -25 $(LOGS)/report_$*.log; exit 1; }
	@cat $@

# equivalence with the RTL
EQ := $(BUILD)/equivalence
equivalence: $(EQ)/rtl.pass $(EQ)/placed.pass

$(STAMPS)/reference: tools/tools.mk $(RTL_LIST) $(RTL_FILES) FORCE
	$(content_stamp)
$(EQ)/in/reference.v: $(STAMPS)/reference
	@mkdir -p $(EQ)/in
	@$(call EQ_REFERENCE,$(RTL_FILES),$@) > $(LOGS)/reference.log 2>&1 || { tail -25 $(LOGS)/reference.log; exit 1; }

$(STAMPS)/eq_synth: flow/eq_netlist.tcl $(SETTINGS) $(NETLIST) FORCE
	$(content_stamp)
$(EQ)/in/synth.v: $(STAMPS)/eq_synth
	@mkdir -p $(EQ)/in
	@FLOW_EQ_FROM=synth $(call PNR_STAGE,flow/eq_netlist.tcl) > $(LOGS)/eq_synth.log 2>&1 || { tail -25 $(LOGS)/eq_synth.log; exit 1; }
	@rm -rf $(EQ)/in/stages && cp -r $(BUILD)/synth/stages $(EQ)/in/stages

$(STAMPS)/eq_placed: flow/eq_netlist.tcl $(SETTINGS) $(BUILD)/placed.odb FORCE
	$(content_stamp)
$(EQ)/in/placed.v: $(STAMPS)/eq_placed
	@mkdir -p $(EQ)/in
	@FLOW_EQ_FROM=placed $(call PNR_STAGE,flow/eq_netlist.tcl) > $(LOGS)/eq_placed.log 2>&1 || { tail -25 $(LOGS)/eq_placed.log; exit 1; }

$(STAMPS)/eq_rtl: $(EQ)/in/reference.v $(EQ)/in/synth.v $(EQ_TEMPLATES) FORCE
	$(content_stamp)
$(EQ)/rtl.pass: $(STAMPS)/eq_rtl
	@rm -f $@
	@$(call EQ_JOB,rtl,$(EQ)/rtl.yaml,$(call EQ_GOLDEN_X,$(EQ)/in/reference.v.findings))
	@start=$$(date +%s); ($(call EQ_RUN,$(EQ),rtl)) && \
	echo "equivalence rtl: $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
	@touch $@

$(STAMPS)/eq_placed_job: $(EQ)/in/synth.v $(EQ)/in/placed.v $(EQ_TEMPLATES) FORCE
	$(content_stamp)
$(EQ)/placed.pass: $(STAMPS)/eq_placed_job
	@rm -f $@
	@$(call EQ_JOB,placed,$(EQ)/placed.yaml,free)
	@start=$$(date +%s); ($(call EQ_RUN,$(EQ),placed)) && \
	echo "equivalence placed: $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
	@touch $@

# constraints and taps of the placed block, by the sign-off command
early: $(PLACED_DEF)
	@start=$$(date +%s); \
	signoff run $(EARLY_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early -j 2 > $(LOGS)/early.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)|fail ' $(LOGS)/early.log; \
	echo "early: $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt; exit $$status

# floorplan and scan targets
check-floorplan: $(PLACED_DEF)
	python3 flow/check_floorplan.py $(PLACED_DEF)

# layout picture
picture: $(REPORTS)/placed.png

$(STAMPS)/picture: flow/picture.tcl flow/settings.tcl $(PLACED_DEF) FORCE
	$(content_stamp)
$(REPORTS)/placed.png: $(STAMPS)/picture
	@mkdir -p $(REPORTS) $(LOGS)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -25 $(LOGS)/picture.log; exit 1; }

# picture of the routed block, with the clock nets
picture-final: $(REPORTS)/final.png

$(STAMPS)/picture_final: flow/picture.tcl flow/settings.tcl $(FINAL)/tilcara.def FORCE
	$(content_stamp)
$(REPORTS)/final.png: $(STAMPS)/picture_final
	@mkdir -p $(REPORTS) $(LOGS)
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture_final.log 2>&1 || { tail -25 $(LOGS)/picture_final.log; exit 1; }

# unit tests and the reference model's check against published vectors
units: $(addprefix unit-,$(UNIT_TESTS))

# the sign-off command's function checks: lock, design, testbench, coverage, mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function:
	signoff run signoff/tilcara.toml --only $(FUNCTION_CHECKS) --out build/signoff-function -j 4

# The replay-window runs on the RTL from before the mend, which
# tests/unmended/rtl.patch brings back (the reverse of the mend's RTL part,
# written by diff -ruN from the mended rtl/ to the earlier one). Each run
# must fail there on the window's verdict (TOKEN_NEW where the model gives
# EPOCH), and none on its own stimulus checks, whose messages begin with
# "bench:". The runs go on past the first error, so the log shows every miss.
UNMENDED := build/unmended
UNMENDED_PATCH ?= tests/unmended/rtl.patch
UNMENDED_RUNS := +test=memories@+seed=4 +test=advance@+seed=5 +test=epoch_stall@+seed=12 \
	+test=epoch_lifetime@+seed=13 +test=epoch_backlog@+seed=14
UNMENDED_ERROR := ERROR .*verdict of (copy of the token of epoch 1|epoch 0 token in epoch 16, its key still of epoch 0).*reason 12 v2 .*seen .*action 0 reason 0 v2

$(UNMENDED)/stamp: $(UNMENDED_PATCH) $(RTL_LIST) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv tb/*.svh) FORCE
	$(content_stamp)
$(UNMENDED)/design_files.f: $(UNMENDED)/stamp
	@rm -rf $(UNMENDED)/rtl $(UNMENDED)/model $(UNMENDED)/tb
	@cp -r rtl model tb $(UNMENDED)/
	@patch -s -p1 --no-backup-if-mismatch -d $(UNMENDED) < $(UNMENDED_PATCH) || { echo "unmended: the patch does not apply"; exit 1; }
	@sed -e 's:^rtl/:$(UNMENDED)/rtl/:' -e 's:^+incdir+rtl:+incdir+$(UNMENDED)/rtl:' $(RTL_LIST) > $@

window-unmended: $(UNMENDED)/design_files.f
	@status=0; for run in $(UNMENDED_RUNS); do \
	  name=unmended_$$(echo $$run | sed 's/^+test=//; s/@.*//'); log=build/scripts-unmended/$$name.log; \
	  if $(MAKE) --no-print-directory bench-rtl XSIM_BUILD=build/scripts-unmended XSIM_BENCH_SRC=$(UNMENDED) \
	    XSIM_BENCH_NAME=$$name XSIM_BENCH_ARGS="$$(echo $$run | tr '@' ' ') +error_limit=20" > /dev/null 2>&1; then \
	    echo "unmended: $$name passed on the RTL from before the mend"; status=1; continue; \
	  fi; \
	  if ! grep -q '^BENCH FAIL' $$log; then \
	    echo "unmended: $$name ended without the bench's verdict"; tail -5 $$log; status=1; continue; \
	  fi; \
	  if grep -q 'ERROR cycle [0-9]*: bench:' $$log; then \
	    echo "unmended: $$name missed its case"; grep 'ERROR cycle [0-9]*: bench:' $$log | head -3; status=1; continue; \
	  fi; \
	  if ! grep -qE '$(UNMENDED_ERROR)' $$log; then \
	    echo "unmended: $$name failed, but not on the window"; grep ERROR $$log | head -3; status=1; continue; \
	  fi; \
	  echo "unmended: $$name fails as expected: $$(grep -c 'ERROR cycle' $$log) errors, the first:"; \
	  grep -m1 -E '$(UNMENDED_ERROR)' $$log | cut -c1-400; \
	done; exit $$status

# protocol models, outside CI
model:
	bash model/run_models.sh

# the project's own checks on the final layout
check-utilization: $(FINAL)/tilcara.def $(NETLIST)
	python3 signoff/scripts/utilization.py $(FINAL)/tilcara.def $(NETLIST)

check-vt-share: $(FINAL)/tilcara.def
	python3 signoff/scripts/vt_share.py $(FINAL)/tilcara.def

check-clock-tree: $(FINAL)/tilcara.def
	@mkdir -p $(LOGS)
	@FLOW_BUILD=$(BUILD) openroad -no_splash -exit signoff/scripts/clock_tree.tcl > $(LOGS)/clock_tree.log 2>&1; \
	status=$$?; grep -v '^\[' $(LOGS)/clock_tree.log | tail -25; exit $$status

# the reset and scan scripts on B0's netlist, each in a folder of its own
reset-xcheck-b0: $(B0_FINAL)/tilcara.v
	@$(MAKE) --no-print-directory reset-xcheck-final XSIM_FINAL_NETLIST=$(B0_FINAL)/tilcara.v XSIM_BUILD=build/scripts-b0
scan-shift-b0: $(B0_FINAL)/tilcara.v
	@$(MAKE) --no-print-directory scan-shift-final XSIM_FINAL_NETLIST=$(B0_FINAL)/tilcara.v XSIM_BUILD=build/scripts-b0
reset-xcheck-c0: $(C0_FINAL)/tilcara.v
	@$(MAKE) --no-print-directory reset-xcheck-final XSIM_FINAL_NETLIST=$(C0_FINAL)/tilcara.v XSIM_BUILD=build/scripts-c0
scan-shift-c0: $(C0_FINAL)/tilcara.v
	@$(MAKE) --no-print-directory scan-shift-final XSIM_FINAL_NETLIST=$(C0_FINAL)/tilcara.v XSIM_BUILD=build/scripts-c0

# D0's with its own package and its own stitch record
reset-xcheck-d0: $(D0_FINAL)/tilcara.v $(D0_SRC)/design_files.f
	@$(MAKE) --no-print-directory reset-xcheck-final XSIM_FINAL_NETLIST=$(D0_FINAL)/tilcara.v XSIM_BUILD=build/scripts-d0 \
	XSIM_PACKAGE=$(D0_SRC)/rtl/tilcara_pkg.sv
scan-shift-d0: $(D0_FINAL)/tilcara.v $(D0_LOGS)/scan_stitch.log
	@$(MAKE) --no-print-directory scan-shift-final XSIM_FINAL_NETLIST=$(D0_FINAL)/tilcara.v XSIM_BUILD=build/scripts-d0 \
	XSIM_FLOW=$(D0_BUILD)

# E0's with D0's package and E0's copy of D0's stitch record
reset-xcheck-e0: $(E0_FINAL)/tilcara.v $(D0_SRC)/design_files.f
	@$(MAKE) --no-print-directory reset-xcheck-final XSIM_FINAL_NETLIST=$(E0_FINAL)/tilcara.v XSIM_BUILD=build/scripts-e0 \
	XSIM_PACKAGE=$(D0_SRC)/rtl/tilcara_pkg.sv
scan-shift-e0: $(E0_FINAL)/tilcara.v $(E0_LOGS)/scan_stitch.log
	@$(MAKE) --no-print-directory scan-shift-final XSIM_FINAL_NETLIST=$(E0_FINAL)/tilcara.v XSIM_BUILD=build/scripts-e0 \
	XSIM_FLOW=$(E0_BUILD)

# E1's with its own package and its own stitch record
reset-xcheck-e1: $(E1_FINAL)/tilcara.v $(E1_SRC)/design_files.f
	@$(MAKE) --no-print-directory reset-xcheck-final XSIM_FINAL_NETLIST=$(E1_FINAL)/tilcara.v XSIM_BUILD=build/scripts-e1 \
	XSIM_PACKAGE=$(E1_SRC)/rtl/tilcara_pkg.sv
scan-shift-e1: $(E1_FINAL)/tilcara.v $(E1_LOGS)/scan_stitch.log
	@$(MAKE) --no-print-directory scan-shift-final XSIM_FINAL_NETLIST=$(E1_FINAL)/tilcara.v XSIM_BUILD=build/scripts-e1 \
	XSIM_FLOW=$(E1_BUILD)

# F0's with its own package and E1's stitch record, since F0 keeps the chains
reset-xcheck-f0: $(F0_FINAL)/tilcara.v $(F0_SRC)/design_files.f
	@$(MAKE) --no-print-directory reset-xcheck-final XSIM_FINAL_NETLIST=$(F0_FINAL)/tilcara.v XSIM_BUILD=build/scripts-f0 \
	XSIM_PACKAGE=$(F0_SRC)/rtl/tilcara_pkg.sv
scan-shift-f0: $(F0_FINAL)/tilcara.v $(F0_LOGS)/scan_stitch.log
	@$(MAKE) --no-print-directory scan-shift-final XSIM_FINAL_NETLIST=$(F0_FINAL)/tilcara.v XSIM_BUILD=build/scripts-f0 \
	XSIM_FLOW=$(F0_BUILD)

# The testbench's runs that check STATUS bit 6 around holds and both
# resets, on E1's routed netlist, whose new logic was wired by hand
E1_NETLIST_RUNS := backpressure:+test=backpressure:+seed=10:+core_first core_reset:+test=core_reset:+seed=6 \
	reg_reset:+test=reg_reset:+seed=7
e1-netlist-bench: $(E1_FINAL)/tilcara.v $(E1_SRC)/design_files.f
	@status=0; for run in $(E1_NETLIST_RUNS); do \
	  $(MAKE) --no-print-directory bench-final XSIM_FINAL_NETLIST=$(E1_FINAL)/tilcara.v XSIM_BUILD=build/scripts-e1 \
	  XSIM_BENCH_SRC=$(E1_SRC) XSIM_BENCH_NAME=bench_$${run%%:*} \
	  XSIM_BENCH_ARGS="$$(echo $${run#*:} | tr ':' ' ') +period_ns=1.0" || status=1; \
	done; exit $$status

OWN_CHECKS := check-utilization check-vt-share check-clock-tree check-models check-clock-slew-a0 window-unmended \
	b0-equivalence check-floorplan-b0 check-vt-share-b0 check-models-b0 reset-xcheck-b0 scan-shift-b0 check-clock-slew-b0 \
	g0-equivalence check-floorplan-g0 check-vt-share-g0 check-utilization-g0 check-chains-g0 \
	check-clock-tree-g0 check-clock-slew-g0 check-models-g0 reset-xcheck-g0 scan-shift-g0

# The whole sign-off: A0 to GDS with its views, B0 through its ECO rounds
# and G0 by its new layout, each with its views, the reset and scan scripts
# on every netlist, the project's own checks, and the sign-off command on
# each revision. Every step runs, and any failure fails the target. C0 to F0
# are made from the A0 database of release 1.6 and run at commit 04c7a64.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := build/signoff/tilcara
SIGNOFF_OUT_B0 := build/signoff/tilcara_b0
SIGNOFF_OUT_G0 := build/signoff/tilcara_g0
signoff: full b0 views-b0 g0 views-g0 reset-xcheck \
	scan-shift reset-xcheck-final scan-shift-final
	@status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	signoff run signoff/tilcara.toml --out $(SIGNOFF_OUT) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/tilcara_b0.toml --out $(SIGNOFF_OUT_B0) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/tilcara_g0.toml --out $(SIGNOFF_OUT_G0) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# the unused-spare rule of the own checks on a small hand-made block, and
# the chain check's balance rule on made-up chains
spare-rules:
	python3 tests/signoff/spare_rules.py
	python3 tests/signoff/chain_balance.py

# the CI run: every step, then the count of passed and failed steps
CI_STEPS ?= units function+g0-function+window-unmended ci-flow reset-xcheck scan-shift spare-rules
ci:
	bash scripts/run_ci.sh $(CI_STEPS)

# the README's pictures, copied from the flow's small ones
doc-picture: $(REPORTS)/placed.png $(REPORTS)/final.png
	cp $(REPORTS)/placed_small.png doc/layout_placed.png
	cp $(REPORTS)/final_small.png doc/layout_final.png

ci-flow:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) picture

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/*.odb $(BUILD)/*.def $(STAMPS) $(REPORTS) $(EQ) $(BUILD)/signoff-early \
		$(FINAL) $(BUILD)/tree_views

FORCE:
