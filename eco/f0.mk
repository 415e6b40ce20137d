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

.DEFAULT_GOAL := $(f0_default_goal)
