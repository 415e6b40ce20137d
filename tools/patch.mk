# laypnr command line of a functional ECO round (D0), which the Makefile
# includes after tools.mk.

# A new cell joined to a routed net drops that net's extracted parasitics,
# and the timer estimates the net (STA-3192) until the round extracts its
# new wires. The round's figures are read after that extraction.
PNR_PATCH_ALLOW := $(PNR_HEAVY_ALLOW) STA-3192
PNR_PATCH_STAGE = ECO_SETUP_ARGS="-skip_remap" ECO_HOLD_ARGS="-hold_missed_only" \
	FLOW_THREADS=$(PNR_HEAVY_THREADS) FLOW_STAGE=$(1) $(if $(2),FLOW_END_CHECKS="$(2)") \
	laypnr -no_splash --no-guess $(foreach code,$(PNR_PATCH_ALLOW),--allow $(code)) -exit tools/pnr_stage.tcl
