# E1: E0 with STATUS bit 6 for held verdicts and ID revision 0x03, made
# from E0's final database in the metal and via masks alone. Its RTL, model
# and testbench changes are the patches in eco/e1/, applied after D0's to a
# copy in E1's build folder. The Makefile includes this after eco/e0.mk.

e1_default_goal := $(.DEFAULT_GOAL)

E1_E0 ?= build/e0
E1_BUILD ?= build/e1
E1_STAMPS := $(E1_BUILD)/stamps
E1_LOGS := $(E1_BUILD)/logs
E1_SRC := $(E1_BUILD)/src
E1_FINAL := $(E1_BUILD)/final
E1_PATCHES := $(D0_PATCHES) eco/e1/rtl.patch eco/e1/model.patch eco/e1/tb.patch
E1_NETLIST := $(E1_BUILD)/synth/tilcara.v

.PHONY: e1-src e1-synth e1-function

# the copy of rtl/, model/ and tb/ with D0's patches and then E1's
e1-src: $(E1_SRC)/design_files.f

$(E1_STAMPS)/src: $(E1_PATCHES) $(RTL_LIST) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv tb/*.svh) FORCE
	$(content_stamp)
$(E1_SRC)/design_files.f: $(E1_STAMPS)/src
	@rm -rf $(E1_SRC) && mkdir -p $(E1_SRC)
	@cp -r rtl model tb $(E1_SRC)/
	@for patch in $(E1_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(E1_SRC) < $$patch || { echo "e1: $$patch does not apply"; exit 1; }; \
	done
	@sed -e 's:^rtl/:$(E1_SRC)/rtl/:' -e 's:^+incdir+rtl:+incdir+$(E1_SRC)/rtl:' $(RTL_LIST) > $@
	@echo "e1: $(E1_SRC) patched with $(E1_PATCHES)"

# E1's synthesis, the reference of the ECO's proof, with A0's script. Its
# inputs are the RTL and the RTL patches alone.
e1-synth: $(E1_NETLIST)

$(E1_STAMPS)/synth: tools/synth.tcl tools/tools.mk $(SDC) eco/d0/rtl.patch eco/e1/rtl.patch $(RTL_LIST) $(RTL_FILES) FORCE | \
	$(E1_SRC)/design_files.f
	$(content_stamp)
$(E1_NETLIST): $(E1_STAMPS)/synth
	@mkdir -p $(E1_BUILD)/synth $(E1_LOGS)
	@start=$$(date +%s); \
	$(call SYNTHESIZE,$(E1_BUILD)/synth,$(E1_SRC)/design_files.f) > $(E1_LOGS)/synth.log 2>&1 || { tail -25 $(E1_LOGS)/synth.log; exit 1; }; \
	echo "e1 synth: $$(( $$(date +%s) - start )) s" | tee -a $(E1_LOGS)/times.txt
	@cat $(E1_BUILD)/synth/units.txt

# the sign-off command's function checks on E1's copy
e1-function: $(E1_SRC)/design_files.f
	signoff run signoff/tilcara_e1.toml --only design,bench,coverage,mutants --out build/signoff-function-e1 -j 4

# The metal-only ECO, step by step from E0's final database
E1_SCRIPTS := eco/eco.tcl eco/c0/c0.tcl eco/d0/d0.tcl eco/e0/e0.tcl eco/e1/e1.tcl $(B0_SETTINGS)
E1_ENV = FLOW_BUILD=$(C0_A0) FLOW_C0_BUILD=$(D0_C0) FLOW_D0_BUILD=$(E0_D0) FLOW_E0_BUILD=$(E1_E0) FLOW_E1_BUILD=$(E1_BUILD)

.PHONY: e1 e1-equivalence e1-equivalence-set-off e1-spares e1-masks check-floorplan-e1 check-vt-share-e1 \
	check-utilization-e1 check-chains-e1 check-clock-tree-e1 check-clock-slew-e1 picture-e1

e1: $(E1_FINAL)/tilcara.def $(E1_FINAL)/tilcara.gds

# spares taken into use and bit 8 moved, by connections alone; the changed
# nets lose their wires
$(E1_STAMPS)/connect: eco/e1/connect.tcl tools/patch.mk $(E1_SCRIPTS) $(E1_E0)/final.odb FORCE
	$(content_stamp)
$(E1_BUILD)/connect/tilcara.def: $(E1_STAMPS)/connect
	@mkdir -p $(E1_LOGS)
	@start=$$(date +%s); \
	$(E1_ENV) $(call PNR_PATCH_STAGE,eco/e1/connect.tcl,placement power_grid) > $(E1_LOGS)/connect.log 2>&1 || \
	{ tail -25 $(E1_LOGS)/connect.log; exit 1; }; \
	echo "e1 connect: $$(( $$(date +%s) - start )) s" | tee -a $(E1_LOGS)/times.txt
	@grep -E '^(cluster_|flop|chain |clock_leaf|nets_to_route|spares_used)' $(E1_BUILD)/connect/summary.txt
$(E1_BUILD)/connect/changed_nets.txt $(E1_BUILD)/connect/spares.txt: $(E1_BUILD)/connect/tilcara.def ;

# the changed nets routed with every other net held, then spliced back
$(E1_STAMPS)/route: eco/e1/route_held.tcl tools/patch.mk $(E1_SCRIPTS) $(E1_BUILD)/connect/tilcara.def FORCE
	$(content_stamp)
$(E1_BUILD)/route/held.def: $(E1_STAMPS)/route
	@mkdir -p $(E1_LOGS)
	@start=$$(date +%s); \
	$(E1_ENV) $(call PNR_HELD_STAGE,eco/e1/route_held.tcl) > $(E1_LOGS)/route_held.log 2>&1 || \
	{ tail -25 $(E1_LOGS)/route_held.log; exit 1; }; \
	echo "e1 held route: $$(( $$(date +%s) - start )) s" | tee -a $(E1_LOGS)/times.txt
	@cat $(E1_BUILD)/route/summary.txt

$(E1_BUILD)/route/tilcara.def: eco/e0/splice_def.py $(E1_BUILD)/route/held.def
	python3 eco/e0/splice_def.py $(E1_BUILD)/connect/tilcara.def $(E1_BUILD)/route/held.def \
	$(E1_BUILD)/connect/changed_nets.txt $@

# E0 read and extracted as E1's last step reads E1, for the comparison
$(E1_STAMPS)/e0_timing: eco/e1/e0_timing.tcl $(E1_SCRIPTS) $(B0_SDC) $(E1_E0)/final/tilcara.def FORCE
	$(content_stamp)
$(E1_BUILD)/e0_timing/arrivals.txt: $(E1_STAMPS)/e0_timing
	@mkdir -p $(E1_LOGS)
	@$(E1_ENV) $(call PNR_HEAVY_STAGE,eco/e1/e0_timing.tcl,placement routed clocked timed) > $(E1_LOGS)/e0_timing.log 2>&1 || \
	{ tail -25 $(E1_LOGS)/e0_timing.log; exit 1; }

$(E1_STAMPS)/round1: eco/e1/finish.tcl $(E1_SCRIPTS) $(B0_SDC) $(E1_BUILD)/route/tilcara.def $(E1_BUILD)/e0_timing/arrivals.txt FORCE
	$(content_stamp)
$(E1_BUILD)/round1/tilcara.odb: $(E1_STAMPS)/round1
	@mkdir -p $(E1_LOGS)
	@start=$$(date +%s); \
	$(E1_ENV) $(call PNR_HEAVY_STAGE,eco/e1/finish.tcl,$(PNR_ECO_CHECKS)) > $(E1_LOGS)/round1.log 2>&1 || \
	{ tail -25 $(E1_LOGS)/round1.log; exit 1; }; \
	echo "e1 round1: $$(( $$(date +%s) - start )) s" | tee -a $(E1_LOGS)/times.txt
	@grep -E '^(router_markers|unused_spares|fill |after_(setup|hold)_wns_func_(slow|fast)|clock_arrival|change_hop|chain_lengths)' \
	$(E1_BUILD)/round1/summary.txt

# E1's products, with its own stitch record
$(E1_FINAL)/tilcara.def: $(E1_BUILD)/round1/tilcara.odb
	@mkdir -p $(E1_FINAL) $(E1_LOGS)
	cp $(E1_BUILD)/round1/tilcara.def $(E1_BUILD)/round1/tilcara.v $(E1_BUILD)/round1/tilcara.spef $(E1_FINAL)/
	cp $(E1_BUILD)/round1/tilcara.odb $(E1_BUILD)/final.odb
	cp $(E1_BUILD)/round1/scan_stitch.log $(E1_LOGS)/scan_stitch.log
$(E1_FINAL)/tilcara.v $(E1_FINAL)/tilcara.spef $(E1_BUILD)/final.odb $(E1_LOGS)/scan_stitch.log: $(E1_FINAL)/tilcara.def ;

$(E1_STAMPS)/gds: flow/gds.py $(E1_FINAL)/tilcara.def FORCE
	$(content_stamp)
$(E1_FINAL)/tilcara.gds: $(E1_STAMPS)/gds
	@mkdir -p $(E1_LOGS)
	@python3 flow/gds.py --flavours L,SL $(E1_FINAL)/tilcara.def $@ > $(E1_LOGS)/gds.log 2>&1 || \
	{ tail -25 $(E1_LOGS)/gds.log; exit 1; }
	@tail -2 $(E1_LOGS)/gds.log

# The round's netlist against E1's synthesis, registers paired by name. The
# proof's copy of the netlist names the bit's spare flop after its RTL
# register; the layout keeps the spare's name.
E1_EQ := $(E1_BUILD)/equivalence
e1-equivalence: $(E1_EQ)/round1.pass

$(E1_EQ)/in/synth.v: $(E1_NETLIST) flow/eq_netlist.tcl
	@mkdir -p $(E1_LOGS)
	@FLOW_BUILD=$(E1_BUILD) FLOW_EQ_FROM=synth $(call PNR_STAGE,flow/eq_netlist.tcl) > $(E1_LOGS)/eq_synth.log 2>&1 || \
	{ tail -25 $(E1_LOGS)/eq_synth.log; exit 1; }

$(E1_EQ)/in/placed.v: $(E1_BUILD)/round1/tilcara.odb flow/eq_netlist.tcl
	@mkdir -p $(E1_LOGS)
	@cp $(E1_BUILD)/round1/tilcara.odb $(E1_BUILD)/placed.odb
	@FLOW_BUILD=$(E1_BUILD) FLOW_EQ_FROM=placed $(call PNR_STAGE,flow/eq_netlist.tcl) > $(E1_LOGS)/eq_round1.log 2>&1 || \
	{ tail -25 $(E1_LOGS)/eq_round1.log; exit 1; }
	@flop=$$(sed -n 's/^flop \([^ ]*\) .*/\1/p' $(E1_BUILD)/round1/summary.txt); \
	mv $@ $(E1_EQ)/in/layout.v; \
	sed -e 's|^\( *SDFHx1_ASAP7_75t_L \)'"$$flop"' (|\1\\u_regs.verdict_held$$_DFFE_PP_  (|' $(E1_EQ)/in/layout.v > $@; \
	test $$(diff $(E1_EQ)/in/layout.v $@ | grep -c '^>') -eq 1 || { rm -f $@; echo "e1: $$flop was not renamed once"; exit 1; }

$(E1_EQ)/round1.pass: SLOW_LIBRARIES += $(B0_VT_LIBRARIES)
$(E1_EQ)/round1.pass: $(E1_EQ)/in/synth.v $(E1_EQ)/in/placed.v $(EQ_TEMPLATES)
	@rm -f $@
	@$(call EQ_JOB,placed,$(E1_EQ)/placed.yaml,free)
	@start=$$(date +%s); ($(call EQ_RUN,$(E1_EQ),placed)) && \
	echo "e1 equivalence round1: $$(( $$(date +%s) - start )) s" | tee -a $(E1_LOGS)/times.txt
	@touch $@

# Finding E1-5: the same proof on a copy of the round's netlist in which the
# bit's set term is left off (the gate's input on its cluster's tie net)
# must end not equivalent, naming the bit's register. The target passes
# only on that failure.
E1_EQ_SET_OFF := $(E1_BUILD)/equivalence-set-off
e1-equivalence-set-off: SLOW_LIBRARIES += $(B0_VT_LIBRARIES)
e1-equivalence-set-off: $(E1_EQ)/in/synth.v $(E1_EQ)/in/placed.v $(EQ_TEMPLATES)
	@rm -rf $(E1_EQ_SET_OFF) && mkdir -p $(E1_EQ_SET_OFF)/in
	cp $(E1_EQ)/in/synth.v $(E1_EQ_SET_OFF)/in/synth.v
	@gate=$$(awk '$$3 == "next_n" {print $$1}' $(E1_BUILD)/connect/spares.txt); \
	tie=$$(awk '$$3 == "next_n" {print $$1}' $(E1_BUILD)/connect/spares.txt | sed 's/_[a-z]*$$/_tie_net/'); \
	sed -e '/^ *AOI22x1_ASAP7_75t_L '"$$gate"' (/,/;/s|(\\u_regs\.verdict_held_net_set )|('"$$tie"')|' \
	    $(E1_EQ)/in/placed.v > $(E1_EQ_SET_OFF)/in/placed.v; \
	test $$(diff $(E1_EQ)/in/placed.v $(E1_EQ_SET_OFF)/in/placed.v | grep -c '^>') -eq 1 || \
	{ echo "e1: the copy does not leave off the set term at $$gate"; exit 1; }
	@$(call EQ_JOB,placed,$(E1_EQ_SET_OFF)/placed.yaml,free)
	@if ($(call EQ_RUN,$(E1_EQ_SET_OFF),placed)); then echo "e1: the proof passed with the set term left off"; exit 1; fi; \
	grep -h 'Verdict' $(E1_EQ_SET_OFF)/placed.out | head -1; \
	grep -F 'u_regs.verdict_held$$_DFFE_PP_' $(E1_EQ_SET_OFF)/placed.out | head -3; \
	grep -qF 'u_regs.verdict_held$$_DFFE_PP_' $(E1_EQ_SET_OFF)/placed.out || \
	{ echo "e1: the failing proof does not name the bit's register"; exit 1; }

# the spare map again, with the spares that E1 took into use marked
e1-spares: $(E1_FINAL)/tilcara.def eco/e0/spare_map.py runs/e0_spares.txt
	python3 eco/e0/spare_map.py $(E1_FINAL)/tilcara.def runs/e1_spares.txt runs/e0_spares.txt

# the mask layers whose shapes differ between E0's and E1's GDS, committed
# with the record
e1-masks: $(E1_E0)/final/tilcara.gds $(E1_FINAL)/tilcara.gds eco/e1/mask_layers.py
	$(PYTHON_EXE) eco/e1/mask_layers.py $(E1_E0)/final/tilcara.gds $(E1_FINAL)/tilcara.gds runs/e1_masks.txt

# E1's own checks, with the spares still unused left out by their
# connections
check-floorplan-e1: $(E1_FINAL)/tilcara.def
	python3 signoff/scripts/floorplan_match.py $(E1_E0)/final/tilcara.def $(E1_FINAL)/tilcara.def

check-vt-share-e1: $(E1_FINAL)/tilcara.def
	python3 signoff/scripts/vt_share.py $(E1_FINAL)/tilcara.def

check-utilization-e1: $(E1_FINAL)/tilcara.def $(E1_NETLIST)
	python3 signoff/scripts/utilization.py $(E1_FINAL)/tilcara.def $(E1_NETLIST)

# The bit's flop makes one clk chain 748 flops long, so the clk chains may
# differ by two flops on E1 (specification, section Revision E1).
check-chains-e1: $(E1_FINAL)/tilcara.def
	python3 signoff/scripts/def_chains.py $(E1_FINAL)/tilcara.def --spread 2

check-clock-tree-e1: $(E1_FINAL)/tilcara.def
	@mkdir -p $(E1_LOGS)
	@FLOW_BUILD=$(E1_BUILD) openroad -no_splash -exit signoff/scripts/clock_tree.tcl > $(E1_LOGS)/clock_tree.log 2>&1; \
	status=$$?; grep -v '^\[' $(E1_LOGS)/clock_tree.log | tail -25; exit $$status

check-clock-slew-e1: $(E1_FINAL)/tilcara.def
	@mkdir -p $(E1_LOGS)
	@FLOW_BUILD=$(E1_BUILD) openroad -no_splash -exit signoff/scripts/clock_slew.tcl > $(E1_LOGS)/clock_slew.log 2>&1; \
	status=$$?; grep -v '^\[' $(E1_LOGS)/clock_slew.log | tail -25; exit $$status

# the used spares and the changed nets' wires, for E1's record
E1_PICTURE_WINDOW := 138 0 206 26
picture-e1: $(E1_FINAL)/tilcara.def eco/e1/picture_change.py $(E1_BUILD)/connect/changed_nets.txt
	$(PYTHON_EXE) eco/e1/picture_change.py $(E1_FINAL)/tilcara.def doc/layout_e1_change.png $(E1_PICTURE_WINDOW) \
	"^($$(awk '!/^#/ {printf "%s%s", sep, $$1; sep="|"}' $(E1_BUILD)/connect/spares.txt))$$" \
	$(E1_BUILD)/connect/changed_nets.txt $(C0_PICTURE_LEFS)

# E0's clock-slew miss: the table of the 13 tree buffer inputs over the bar
# and an estimate, in memory, of the fix that a base-layer revision would take
.PHONY: e1-slew-cause
e1-slew-cause: $(E1_E0)/final/tilcara.def $(E1_E0)/final/tilcara.spef eco/e1/slew_cause.tcl eco/e1/slew_cause.py
	@mkdir -p build/slew-cause
	@FLOW_BUILD=$(E1_E0) openroad -no_splash -exit eco/e1/slew_cause.tcl > build/slew-cause/run.log 2>&1 || \
	{ grep -v '^\[' build/slew-cause/run.log | tail -25; exit 1; }
	@cat build/slew-cause/table.txt build/slew-cause/fix.txt

.DEFAULT_GOAL := $(e1_default_goal)
