# Simulator command lines of the four-state reset run and the scan shift run.

# Included ahead of the Makefile's own targets, this file must not set the
# default goal, so the goal is put back at its end.
xsim_default_goal := $(.DEFAULT_GOAL)

XSIM_BUILD := build/scripts
XSIM_FLOW := build/flow
XSIM_RTL_LIST ?= tests/signoff/reset_xcheck_rtl.f
XSIM_SYNTH_NETLIST ?= $(XSIM_FLOW)/synth/tilcara.v
XSIM_PLACED_NETLIST ?= $(XSIM_BUILD)/placed.v
XSIM_FINAL_NETLIST ?= $(XSIM_FLOW)/final/tilcara.v

# The package of the revision under test, whose ID the reset script reads.
# D0's is the patched copy.
XSIM_PACKAGE ?= rtl/tilcara_pkg.sv

# The kit has Verilog models for its RVT cells only. The netlists use LVT
# cells, and C0's also SLVT cells, so their models are written from the LVT
# and SLVT Liberty, without delays. Clock gates get none there and take the
# project's own model.
XSIM_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
XSIM_LIBRARIES := $(addprefix $(XSIM_NLDM)/asap7sc7p5t_, \
	SIMPLE_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
	AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib \
	SIMPLE_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz \
	AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz SEQ_SLVT_SS_nldm_220123.lib)
XSIM_CELLS := $(XSIM_BUILD)/cells.v
XSIM_MODELS := $(XSIM_CELLS) sim/cells/ICGx2_ASAP7_75t_L.v \
	models/fakeram7_64x256.v models/fakeram_256x64.v models/fakeram_256x128.v

$(XSIM_CELLS): tools/xsim.mk
	@mkdir -p $(@D)
	@gatesyn models $(foreach library,$(XSIM_LIBRARIES),--lib $(library)) -o $@ > $@.log 2>&1 || \
	{ rm -f $@; cat $@.log; exit 1; }

# Verilog of the stitched, placed database
$(XSIM_BUILD)/placed.v: $(XSIM_FLOW)/placed.odb signoff/scripts/placed_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DB=$< NETLIST_VERILOG=$@ laypnr -no_splash -exit signoff/scripts/placed_netlist.tcl \
	> $(XSIM_BUILD)/placed_netlist.log 2>&1 || \
	{ rm -f $@; tail -5 $(XSIM_BUILD)/placed_netlist.log; exit 1; }

# One run: log name, arguments. Poppy is four-state, and every register and
# memory starts at x, because no -initreg or --x-initial is given. A run
# passes on exit 0 with the testbench's PASS line, so a bench that ends early
# fails too.
XSIM_GATES := -nospecify
XSIM_PASS_LINE := ^PASS 
XSIM_RUN = mkdir -p $(XSIM_BUILD) && \
	poppy sim --seed 1 --timescale 1ns/1ps $(2) > $(XSIM_BUILD)/$(1).log 2>&1; status=$$?; \
	grep -v ': warning: ' $(XSIM_BUILD)/$(1).log | tail -20 | sed 's/^/$(1): /'; \
	if [ $$status -eq 0 ] && ! grep -q '$(XSIM_PASS_LINE)' $(XSIM_BUILD)/$(1).log; then \
		echo "$(1): no PASS line"; status=1; \
	fi; \
	exit $$status

# four-state reset
reset-xcheck: reset-xcheck-rtl reset-xcheck-synth reset-xcheck-placed

reset-xcheck-rtl:
	@$(call XSIM_RUN,reset_xcheck_rtl,-f $(XSIM_RTL_LIST) --top reset_xcheck_tb)

reset-xcheck-synth: $(XSIM_SYNTH_NETLIST) $(XSIM_CELLS)
	@$(call XSIM_RUN,reset_xcheck_synth,$(XSIM_GATES) --top reset_xcheck_tb $(XSIM_PACKAGE) \
	$(XSIM_SYNTH_NETLIST) $(XSIM_MODELS) tests/signoff/reset_xcheck_tb.sv)

reset-xcheck-placed: $(XSIM_PLACED_NETLIST) $(XSIM_CELLS)
	@$(call XSIM_RUN,reset_xcheck_placed,$(XSIM_GATES) --top reset_xcheck_tb $(XSIM_PACKAGE) \
	$(XSIM_PLACED_NETLIST) $(XSIM_MODELS) tests/signoff/reset_xcheck_tb.sv)

# scan shift through every chain, with the lengths that the stitch reported
scan-shift: $(XSIM_PLACED_NETLIST) $(XSIM_CELLS) $(XSIM_FLOW)/logs/scan_stitch.log
	@tclsh signoff/scripts/scan_chains.tcl $(XSIM_FLOW)/logs/scan_stitch.log $(XSIM_PLACED_NETLIST) \
	$(XSIM_BUILD)/scan_chains.f
	@$(call XSIM_RUN,scan_shift,$(XSIM_GATES) --top scan_shift_tb -f $(XSIM_BUILD)/scan_chains.f \
	$(XSIM_PLACED_NETLIST) $(XSIM_MODELS) tests/signoff/scan_shift_tb.sv)

# both scripts again on the routed netlist, with its tree and hold buffers
reset-xcheck-final: $(XSIM_FINAL_NETLIST) $(XSIM_CELLS)
	@$(call XSIM_RUN,reset_xcheck_final,$(XSIM_GATES) --top reset_xcheck_tb $(XSIM_PACKAGE) \
	$(XSIM_FINAL_NETLIST) $(XSIM_MODELS) tests/signoff/reset_xcheck_tb.sv)

scan-shift-final: $(XSIM_FINAL_NETLIST) $(XSIM_CELLS) $(XSIM_FLOW)/logs/scan_stitch.log
	@tclsh signoff/scripts/scan_chains.tcl $(XSIM_FLOW)/logs/scan_stitch.log $(XSIM_FINAL_NETLIST) \
	$(XSIM_BUILD)/scan_chains_final.f
	@$(call XSIM_RUN,scan_shift_final,$(XSIM_GATES) --top scan_shift_tb -f $(XSIM_BUILD)/scan_chains_final.f \
	$(XSIM_FINAL_NETLIST) $(XSIM_MODELS) tests/signoff/scan_shift_tb.sv)

# One run of the top-level testbench on the routed netlist, in four states
# from x: its source folder (the patched copy), a log name and its
# plusargs. The package comes before the netlist, the model and testbench
# after it.
XSIM_BENCH_SRC ?= build/e1/src
XSIM_BENCH_NAME ?= bench_final
XSIM_BENCH_ARGS ?= +test=backpressure +seed=10 +core_first
bench-final: XSIM_PASS_LINE := ^BENCH PASS$$
bench-final: $(XSIM_FINAL_NETLIST) $(XSIM_CELLS)
	@$(call XSIM_RUN,$(XSIM_BENCH_NAME),$(XSIM_GATES) --top tilcara_tb +incdir+$(XSIM_BENCH_SRC)/tb \
	+incdir+$(XSIM_BENCH_SRC)/model $(XSIM_BENCH_SRC)/rtl/tilcara_pkg.sv $(XSIM_FINAL_NETLIST) $(XSIM_MODELS) \
	$(XSIM_BENCH_SRC)/model/tilcara_model_pkg.sv $(XSIM_BENCH_SRC)/tb/tilcara_tb_pkg.sv $(XSIM_BENCH_SRC)/tb/tilcara_tb.sv \
	$(XSIM_BENCH_ARGS))

# The same run on a patched copy of the RTL, with the project's model of the
# kit's clock gate and the memory models. Its file list names the copy's
# RTL, and the model and testbench come after it.
XSIM_BENCH_LIST ?= $(XSIM_BENCH_SRC)/design_files.f
bench-rtl: XSIM_PASS_LINE := ^BENCH PASS$$
bench-rtl: $(XSIM_BENCH_LIST)
	@$(call XSIM_RUN,$(XSIM_BENCH_NAME),--threads 1 --top tilcara_tb +incdir+$(XSIM_BENCH_SRC)/tb \
	+incdir+$(XSIM_BENCH_SRC)/model -f $(XSIM_BENCH_LIST) sim/cells/ICGx2_ASAP7_75t_L.v \
	models/fakeram7_64x256.v models/fakeram_256x64.v models/fakeram_256x128.v \
	$(XSIM_BENCH_SRC)/model/tilcara_model_pkg.sv $(XSIM_BENCH_SRC)/tb/tilcara_tb_pkg.sv $(XSIM_BENCH_SRC)/tb/tilcara_tb.sv \
	$(XSIM_BENCH_ARGS))

.PHONY: reset-xcheck reset-xcheck-rtl reset-xcheck-synth reset-xcheck-placed scan-shift reset-xcheck-final \
	scan-shift-final bench-final bench-rtl

.DEFAULT_GOAL := $(xsim_default_goal)
