# E0: D0 with spare clusters and a metal-programmable revision field, made
# from D0's final database. E0 has D0's function, so its design file,
# synthesis and function checks are D0's. The Makefile includes this after
# eco/d0.mk.

e0_default_goal := $(.DEFAULT_GOAL)

E0_D0 ?= build/d0
E0_BUILD ?= build/e0
E0_STAMPS := $(E0_BUILD)/stamps
E0_LOGS := $(E0_BUILD)/logs
E0_FINAL := $(E0_BUILD)/final
E0_SCRIPTS := eco/eco.tcl eco/c0/c0.tcl eco/d0/d0.tcl eco/e0/e0.tcl $(B0_SETTINGS)
E0_ENV = FLOW_BUILD=$(C0_A0) FLOW_C0_BUILD=$(D0_C0) FLOW_D0_BUILD=$(E0_D0) FLOW_E0_BUILD=$(E0_BUILD)

.PHONY: e0 e0-equivalence e0-equivalence-moved-bit e0-spares check-floorplan-e0 check-vt-share-e0 check-utilization-e0 check-chains-e0 \
	check-clock-tree-e0 check-clock-slew-e0 picture-e0

e0: $(E0_FINAL)/tilcara.def $(E0_FINAL)/tilcara.gds

# placement of the clusters and the field on D0's database, judged on
# its placement alone: the changed nets have no parasitics until the last
# step extracts them
$(E0_STAMPS)/place: eco/e0/place.tcl tools/patch.mk $(E0_SCRIPTS) $(B0_SDC) $(E0_D0)/final.odb $(E0_D0)/final/tilcara.spef FORCE
	$(content_stamp)
$(E0_BUILD)/place/tilcara.def: $(E0_STAMPS)/place
	@mkdir -p $(E0_LOGS)
	@start=$$(date +%s); \
	$(E0_ENV) $(call PNR_PATCH_STAGE,eco/e0/place.tcl,placement power_grid clocked) > $(E0_LOGS)/place.log 2>&1 || \
	{ tail -25 $(E0_LOGS)/place.log; exit 1; }; \
	echo "e0 place: $$(( $$(date +%s) - start )) s" | tee -a $(E0_LOGS)/times.txt
	@grep -E '^(clusters|cells_added|distance_|nets_to_route)' $(E0_BUILD)/place/summary.txt
$(E0_BUILD)/place/changed_nets.txt $(E0_BUILD)/place/spares.txt: $(E0_BUILD)/place/tilcara.def ;

# the new nets routed with every other net held, then spliced back
$(E0_STAMPS)/route: eco/e0/route_held.tcl tools/patch.mk $(E0_SCRIPTS) $(E0_BUILD)/place/tilcara.def FORCE
	$(content_stamp)
$(E0_BUILD)/route/held.def: $(E0_STAMPS)/route
	@mkdir -p $(E0_LOGS)
	@start=$$(date +%s); \
	$(E0_ENV) $(call PNR_HELD_STAGE,eco/e0/route_held.tcl) > $(E0_LOGS)/route_held.log 2>&1 || \
	{ tail -25 $(E0_LOGS)/route_held.log; exit 1; }; \
	echo "e0 held route: $$(( $$(date +%s) - start )) s" | tee -a $(E0_LOGS)/times.txt
	@cat $(E0_BUILD)/route/summary.txt

$(E0_BUILD)/route/tilcara.def: eco/e0/splice_def.py $(E0_BUILD)/route/held.def
	python3 eco/e0/splice_def.py $(E0_BUILD)/place/tilcara.def $(E0_BUILD)/route/held.def \
	$(E0_BUILD)/place/changed_nets.txt $@

# D0 read and extracted as E0's last step reads E0, for the comparison
$(E0_STAMPS)/d0_timing: eco/e0/d0_timing.tcl $(E0_SCRIPTS) $(B0_SDC) $(E0_D0)/final/tilcara.def FORCE
	$(content_stamp)
$(E0_BUILD)/d0_timing/arrivals.txt: $(E0_STAMPS)/d0_timing
	@mkdir -p $(E0_LOGS)
	@$(E0_ENV) $(call PNR_HEAVY_STAGE,eco/e0/d0_timing.tcl,placement routed clocked timed) > $(E0_LOGS)/d0_timing.log 2>&1 || \
	{ tail -25 $(E0_LOGS)/d0_timing.log; exit 1; }

$(E0_STAMPS)/round1: eco/e0/finish.tcl $(E0_SCRIPTS) $(B0_SDC) $(E0_BUILD)/route/tilcara.def $(E0_BUILD)/d0_timing/arrivals.txt FORCE
	$(content_stamp)
$(E0_BUILD)/round1/tilcara.odb: $(E0_STAMPS)/round1
	@mkdir -p $(E0_LOGS)
	@start=$$(date +%s); \
	$(E0_ENV) $(call PNR_HEAVY_STAGE,eco/e0/finish.tcl,$(PNR_ECO_CHECKS)) > $(E0_LOGS)/round1.log 2>&1 || \
	{ tail -25 $(E0_LOGS)/round1.log; exit 1; }; \
	echo "e0 round1: $$(( $$(date +%s) - start )) s" | tee -a $(E0_LOGS)/times.txt
	@grep -E '^(router_markers|unused_spares|fill_after|after_(setup|hold)_wns_func_(slow|fast)|clock_arrival)' $(E0_BUILD)/round1/summary.txt

# E0's products. The chains are D0's, so is the stitch record.
$(E0_FINAL)/tilcara.def: $(E0_BUILD)/round1/tilcara.odb
	@mkdir -p $(E0_FINAL) $(E0_LOGS)
	cp $(E0_BUILD)/round1/tilcara.def $(E0_BUILD)/round1/tilcara.v $(E0_BUILD)/round1/tilcara.spef $(E0_FINAL)/
	cp $(E0_BUILD)/round1/tilcara.odb $(E0_BUILD)/final.odb
	cp $(E0_D0)/logs/scan_stitch.log $(E0_LOGS)/scan_stitch.log
$(E0_FINAL)/tilcara.v $(E0_FINAL)/tilcara.spef $(E0_BUILD)/final.odb $(E0_LOGS)/scan_stitch.log: $(E0_FINAL)/tilcara.def ;

$(E0_STAMPS)/gds: flow/gds.py $(E0_FINAL)/tilcara.def FORCE
	$(content_stamp)
$(E0_FINAL)/tilcara.gds: $(E0_STAMPS)/gds
	@mkdir -p $(E0_LOGS)
	@python3 flow/gds.py --flavours L,SL $(E0_FINAL)/tilcara.def $@ > $(E0_LOGS)/gds.log 2>&1 || \
	{ tail -25 $(E0_LOGS)/gds.log; exit 1; }
	@tail -2 $(E0_LOGS)/gds.log

# The round's netlist against D0's synthesis, as for D0's round
E0_EQ := $(E0_BUILD)/equivalence
e0-equivalence: $(E0_EQ)/round1.pass

$(E0_EQ)/in/synth.v: $(D0_EQ)/in/synth.v
	@mkdir -p $(@D)
	cp $< $@

$(E0_EQ)/in/placed.v: $(E0_BUILD)/round1/tilcara.odb flow/eq_netlist.tcl
	@mkdir -p $(E0_LOGS)
	@cp $(E0_BUILD)/round1/tilcara.odb $(E0_BUILD)/placed.odb
	@FLOW_BUILD=$(E0_BUILD) FLOW_EQ_FROM=placed $(call PNR_STAGE,flow/eq_netlist.tcl) > $(E0_LOGS)/eq_round1.log 2>&1 || \
	{ tail -25 $(E0_LOGS)/eq_round1.log; exit 1; }

$(E0_EQ)/round1.pass: SLOW_LIBRARIES += $(B0_VT_LIBRARIES)
$(E0_EQ)/round1.pass: $(E0_EQ)/in/synth.v $(E0_EQ)/in/placed.v $(EQ_TEMPLATES)
	@rm -f $@
	@$(call EQ_JOB,placed,$(E0_EQ)/placed.yaml,free)
	@start=$$(date +%s); ($(call EQ_RUN,$(E0_EQ),placed)) && \
	echo "e0 equivalence round1: $$(( $$(date +%s) - start )) s" | tee -a $(E0_LOGS)/times.txt
	@touch $@

# The same proof on a copy of the round's netlist in which bit 8 of the
# field is moved to the TIEHI of its pair (ID bits 15:8 reading 0x03) must
# fail, which shows that the proof sees the field. The target passes only
# on that failure.
E0_EQ_MOVED := $(E0_BUILD)/equivalence-moved-bit
e0-equivalence-moved-bit: SLOW_LIBRARIES += $(B0_VT_LIBRARIES)
e0-equivalence-moved-bit: $(E0_EQ)/in/synth.v $(E0_EQ)/in/placed.v $(EQ_TEMPLATES)
	@rm -rf $(E0_EQ_MOVED) && mkdir -p $(E0_EQ_MOVED)/in
	cp $(E0_EQ)/in/synth.v $(E0_EQ_MOVED)/in/synth.v
	sed -e 's|^\( *TIEHIx1_ASAP7_75t_L \\u_regs.revision_8_high  \)();|\1(.H(\\u_regs.revision_net_8_tie ));|' \
	    -e 's|^\( *TIELOx1_ASAP7_75t_L \\u_regs.revision_8_low  \)(.L(\\u_regs.revision_net_8_tie ));|\1();|' \
	    $(E0_EQ)/in/placed.v > $(E0_EQ_MOVED)/in/placed.v
	@test $$(diff $(E0_EQ)/in/placed.v $(E0_EQ_MOVED)/in/placed.v | grep -c '^>') -eq 2 || \
	{ echo "e0: the copy does not move bit 8 of the field"; exit 1; }
	@$(call EQ_JOB,placed,$(E0_EQ_MOVED)/placed.yaml,free)
	@if ($(call EQ_RUN,$(E0_EQ_MOVED),placed)); then echo "e0: the proof passed with bit 8 moved"; exit 1; fi; \
	grep -h 'Verdict' $(E0_EQ_MOVED)/placed.out | head -1

# the spare map, committed with the record
e0-spares: $(E0_FINAL)/tilcara.def eco/e0/spare_map.py
	python3 eco/e0/spare_map.py $(E0_FINAL)/tilcara.def runs/e0_spares.txt

# E0's own checks, with the unused spares left out by their connections
check-floorplan-e0: $(E0_FINAL)/tilcara.def
	python3 signoff/scripts/floorplan_match.py $(E0_D0)/final/tilcara.def $(E0_FINAL)/tilcara.def

check-vt-share-e0: $(E0_FINAL)/tilcara.def
	python3 signoff/scripts/vt_share.py $(E0_FINAL)/tilcara.def

check-utilization-e0: $(E0_FINAL)/tilcara.def $(D0_NETLIST)
	python3 signoff/scripts/utilization.py $(E0_FINAL)/tilcara.def $(D0_NETLIST)

check-chains-e0: $(E0_FINAL)/tilcara.def
	python3 signoff/scripts/def_chains.py $(E0_FINAL)/tilcara.def

check-clock-tree-e0: $(E0_FINAL)/tilcara.def
	@mkdir -p $(E0_LOGS)
	@FLOW_BUILD=$(E0_BUILD) openroad -no_splash -exit signoff/scripts/clock_tree.tcl > $(E0_LOGS)/clock_tree.log 2>&1; \
	status=$$?; grep -v '^\[' $(E0_LOGS)/clock_tree.log | tail -25; exit $$status

check-clock-slew-e0: $(E0_FINAL)/tilcara.def
	@mkdir -p $(E0_LOGS)
	@FLOW_BUILD=$(E0_BUILD) openroad -no_splash -exit signoff/scripts/clock_slew.tcl > $(E0_LOGS)/clock_slew.log 2>&1; \
	status=$$?; grep -v '^\[' $(E0_LOGS)/clock_slew.log | tail -25; exit $$status

# The same clock-slew check on the other revisions' own final layouts and
# SPEFs. It fails on all of them on the same 13 tree buffer inputs, a miss
# that the README lists; make signoff runs it on every revision.
.PHONY: check-clock-slew-a0 check-clock-slew-b0 check-clock-slew-c0 check-clock-slew-d0
check-clock-slew-a0: $(BUILD)/final/tilcara.def
check-clock-slew-b0: $(B0_FINAL)/tilcara.def
check-clock-slew-c0: $(C0_FINAL)/tilcara.def
check-clock-slew-d0: $(D0_FINAL)/tilcara.def
check-clock-slew-a0 check-clock-slew-b0 check-clock-slew-c0 check-clock-slew-d0: check-clock-slew-%:
	@build=$(if $(filter a0,$*),$(BUILD),build/$*); mkdir -p $$build/logs; \
	FLOW_BUILD=$$build openroad -no_splash -exit signoff/scripts/clock_slew.tcl > $$build/logs/clock_slew.log 2>&1; \
	status=$$?; grep -v '^\[' $$build/logs/clock_slew.log | tail -12; exit $$status

# the clusters over the whole layout, for E0's record
picture-e0: $(E0_FINAL)/tilcara.def flow/picture_cells.py
	$(PYTHON_EXE) flow/picture_cells.py $(E0_FINAL)/tilcara.def doc/layout_e0_spares.png 0 0 332.64 167.4 \
	'^(spare_|u_regs\.revision_)' $(C0_PICTURE_LEFS)

.DEFAULT_GOAL := $(e0_default_goal)
