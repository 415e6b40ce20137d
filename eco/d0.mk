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

$(D0_STAMPS)/synth: tools/synth.tcl tools/tools.mk $(SDC) $(D0_STAMPS)/src $(D0_SRC)/design_files.f FORCE
	$(content_stamp)
$(D0_NETLIST): $(D0_STAMPS)/synth
	@mkdir -p $(D0_BUILD)/synth $(D0_LOGS)
	@start=$$(date +%s); \
	$(call SYNTHESIZE,$(D0_BUILD)/synth,$(D0_SRC)/design_files.f) > $(D0_LOGS)/synth.log 2>&1 || { tail -25 $(D0_LOGS)/synth.log; exit 1; }; \
	echo "d0 synth: $$(( $$(date +%s) - start )) s" | tee -a $(D0_LOGS)/times.txt
	@cat $(D0_BUILD)/synth/units.txt

# the sign-off command's function checks on D0's copy
d0-function: $(D0_SRC)/design_files.f
	signoff run signoff/tilcara_d0.toml --only design,bench,coverage,mutants --out build/signoff-function-d0 -j 4

.DEFAULT_GOAL := $(d0_default_goal)
