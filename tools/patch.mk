# laypnr command line of a functional ECO round (D0), which the Makefile
# includes after tools.mk.

# A new cell joined to a routed net drops that net's extracted parasitics,
# and the timer estimates the net (STA-3192) until the round extracts its
# new wires. The round's figures are read after that extraction.
PNR_PATCH_ALLOW := $(PNR_HEAVY_ALLOW) STA-3192
PNR_PATCH_STAGE = ECO_SETUP_ARGS="-skip_remap" ECO_HOLD_ARGS="-hold_missed_only" \
	FLOW_THREADS=$(PNR_HEAVY_THREADS) FLOW_STAGE=$(1) $(if $(2),FLOW_END_CHECKS="$(2)") \
	laypnr -no_splash --no-guess $(foreach code,$(PNR_PATCH_ALLOW),--allow $(code)) -exit tools/pnr_stage.tcl

# E0's route of its new nets, with every other net held as special wiring,
# runs in a session without timing, so the global router's note that it
# has none (GRT-0300) is let pass.
PNR_HELD_ALLOW := $(PNR_HEAVY_ALLOW) GRT-0300
PNR_HELD_STAGE = FLOW_THREADS=$(PNR_HEAVY_THREADS) FLOW_STAGE=$(1) \
	laypnr -no_splash --no-guess $(foreach code,$(PNR_HELD_ALLOW),--allow $(code)) -exit tools/pnr_stage.tcl
