# Tool command lines for the top-level Makefile. Everything that names the
# team's tools or holds their options stays in this folder.

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBRARIES := \
	$(NLDM)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(NLDM)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(NLDM)/fakeram7_64x256.lib \
	$(NLDM)/fakeram_256x64.lib \
	$(NLDM)/fakeram_256x128.lib

# Threads are pinned, because a layout repeats exactly only at a fixed count.
SYNTH_THREADS ?= 2
PNR_THREADS ?= 2
EQ_THREADS ?= 2

# synthesis: out folder, file list
SYNTHESIZE = gatesyn tools/synth.tcl $(1) $(2) $(SYNTH_THREADS)

# One stage script of the layout flow, with the checks that end it if given.
# --no-guess stops a stage at anything dropped or guessed, such as a
# constraint that names nothing, and the run fails on laypnr's end checks.
# ORD-2011 (a LEF cell without Liberty) is expected for taps and ties.
PNR_ALLOW := ORD-2011
PNR_STAGE = FLOW_THREADS=$(PNR_THREADS) FLOW_STAGE=$(1) $(if $(2),FLOW_END_CHECKS="$(2)") \
	laypnr -no_splash --no-guess --allow $(PNR_ALLOW) -exit tools/pnr_stage.tcl

# Before the clock tree, timing reports end on these checks alone.
PNR_PLACED_CHECKS := placement power_grid clocked timed

# The clock tree, routing and final stages run at 8 threads, and their
# figures in runs/ were made at that count; at most two such runs go side by
# side. From the tree on, SS and FF are timed in one session, so the macros'
# typical views are read once for each (STA-1140), and laypnr's end checks
# then time the first corner alone (STA-1556); the stages report both
# themselves. The technology LEF's density rules on M5 and Pad have no
# step, so the router cannot check them (DRT-9890), and it has no antenna
# rules at all (ANT-9700).
PNR_HEAVY_THREADS ?= 8
PNR_HEAVY_ALLOW := $(PNR_ALLOW) STA-1140 STA-1556 DRT-9890 ANT-9700

# laypnr's own options, handed to the flow's steps as CTS_ARGS and the like.
# Without -max_skew the tree builder spends skew on timing.
PNR_CTS_ARGS := -max_skew 20 -max_slew 60
# G0's tree has no wire longer than 100 um between two of its cells, so
# that fewer inner pins pass F0's clock-path limit once routed.
G0_PNR_CTS_ARGS := $(PNR_CTS_ARGS) -distance_between_buffers 100
# Setup repair at the tree and on global routes changes the cells of
# failing paths alone (-few_cells). Without it, the repair at the tree of
# the mended A0 sized 17,685 cells for area, broke paths that met by
# 295 ps, and then inserted 18,212 buffers. G0 keeps its layout without it.
PNR_SETUP_REPAIR_ARGS := -few_cells

# Global routes are timed for setup alone: hold is repaired at the tree and
# judged again on extracted wires.
PNR_GLOBAL_ROUTE_CHECKS := placement power_grid clocked timed setup limits

# A B0 timing ECO round may leave a few ends short, which the next round
# takes on, so its run ends on the layout's checks and not on slack.
PNR_ECO_CHECKS := placement power_grid routed route_violations antennas clocked timed limits

PNR_HEAVY_STAGE = FLOW_THREADS=$(PNR_HEAVY_THREADS) FLOW_STAGE=$(1) $(if $(2),FLOW_END_CHECKS="$(2)") \
	CTS_ARGS="$(PNR_CTS_ARGS)" SETUP_REPAIR_ARGS="$(PNR_SETUP_REPAIR_ARGS)" \
	laypnr -no_splash --no-guess $(foreach code,$(PNR_HEAVY_ALLOW),--allow $(code)) -exit tools/pnr_stage.tcl

# The timing ECO rounds of B0 and C0 run as heavy stages. laypnr's own
# options for their repairs: setup repair builds no new cones of logic
# (-skip_remap), and hold repair pads only the ends that miss the margin
# (-hold_missed_only).
PNR_ECO_STAGE = ECO_SETUP_ARGS="-skip_remap" ECO_HOLD_ARGS="-hold_missed_only" $(PNR_HEAVY_STAGE)

# The hand-off views. The block's timing model leaves out the exceptions
# with -through or -to (LPN-0006). Those are the crossings between the two
# clocks, which lie inside the block, so no arc of the model changes. The
# views are timed with the inputs of a gate that share a net taken one by
# one, as the sign-off timer takes them (tools/pnr_views.tcl).
PNR_VIEWS_STAGE = FLOW_THREADS=$(PNR_HEAVY_THREADS) FLOW_STAGE=$(1) \
	laypnr -no_splash --no-guess $(foreach code,$(PNR_HEAVY_ALLOW) LPN-0006,--allow $(code)) -exit tools/pnr_views.tcl

# Equivalence. The RTL is proved against the synthesized netlist, guided by
# the synthesis stages, and that netlist against the placed one with the
# registers paired by name. The scan outputs come off both sides, scan_en is
# held low, and both clocks are listed (control_rule is off with two).
EQ_REFERENCE = gatesyn ref --top tilcara $(foreach library,$(SLOW_LIBRARIES),--lib $(library)) \
	-I rtl --remove-port scan_out --findings $(2).findings -o $(2) $(1)
EQ_LIBERTY = $(subst $(space),$(comma)$(space),$(foreach library,$(SLOW_LIBRARIES),'$(library)'))

# job from a template: template, job file, golden_x
EQ_TEMPLATES := tools/eqcheck/rtl.yaml.in tools/eqcheck/placed.yaml.in
EQ_JOB = sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(EQ_THREADS)|" \
	-e "s|@GOLDEN_X@|$(3)|" tools/eqcheck/$(1).yaml.in > $(2)

# eqcheck refuses links and inputs in its own folder, so it runs in the
# real folder with the inputs one level below. Only exit 0 passes.
EQ_RUN = cd $$(realpath $(1)) && eqcheck --config $(2).yaml > $(2).out 2>&1; status=$$?; tail -3 $(2).out; exit $$status

# An x, an undriven net or a full_case in the reference lets the netlist
# take either value there.
EQ_GOLDEN_X = $(if $(shell grep -sE '^(x|undriven|full_case|parallel_case) ' $(1)),dont_care,free)

comma := ,
space := $(empty) $(empty)
