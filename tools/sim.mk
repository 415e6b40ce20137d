# Simulator command lines for the unit tests and the model check.

SIM_BUILD := build/sim
UNIT_TESTS := hkdf_engine header_unmask token_check header_parser verdict_queue rate_limiter register_port model \
	engine_stall

# one unit test: list name, top, extra plusargs
SIMULATE = mkdir -p $(SIM_BUILD) && poppy sim -f tests/unit/lists/$(1).f --top $(2) --seed 1 $(3) > $(SIM_BUILD)/$(1).log 2>&1; \
	status=$$?; tail -2 $(SIM_BUILD)/$(1).log; exit $$status

$(SIM_BUILD)/hkdf_random.hex: tests/unit/hkdf_reference.py
	@mkdir -p $(@D)
	python3 tests/unit/hkdf_reference.py $@

$(SIM_BUILD)/cross_check.txt: tests/model/cross_check.py
	@mkdir -p $(@D)
	python3 tests/model/cross_check.py --output $@

unit-hkdf_engine: $(SIM_BUILD)/hkdf_random.hex
	@$(call SIMULATE,hkdf_engine,hkdf_engine_tb,+random_cases=$(SIM_BUILD)/hkdf_random.hex)
unit-header_unmask:
	@$(call SIMULATE,header_unmask,header_unmask_tb,)
unit-token_check:
	@$(call SIMULATE,token_check,token_check_tb,)
unit-header_parser:
	@$(call SIMULATE,header_parser,header_parser_tb,+seed=1)
unit-verdict_queue:
	@$(call SIMULATE,verdict_queue,verdict_queue_tb,+seed=1)
unit-rate_limiter:
	@$(call SIMULATE,rate_limiter,rate_limiter_tb,)
unit-register_port:
	@$(call SIMULATE,register_port,register_port_tb,)
# The stall probe runs every run of the testbench, with its plusargs from
# design.json, and fails if any engine stalls in any of them.
ENGINE_STALL_RUNS := $(shell python3 -c "import json; print(' '.join(run.replace(' ', '@') for run in json.load(open('design.json'))['bench']['plusargs']))")
unit-engine_stall:
	@mkdir -p $(SIM_BUILD); status=0; index=0; \
	for run in $(ENGINE_STALL_RUNS); do \
		index=$$((index + 1)); \
		poppy sim -f tests/unit/lists/engine_stall.f --top engine_stall_tb --seed 1 $$(echo $$run | tr '@' ' ') \
			> $(SIM_BUILD)/engine_stall_$$index.log 2>&1 || status=1; \
		echo "$$run: $$(tail -1 $(SIM_BUILD)/engine_stall_$$index.log)"; \
	done; exit $$status
unit-model: $(SIM_BUILD)/cross_check.txt
	@$(call SIMULATE,model,model_tb,+cross=$(SIM_BUILD)/cross_check.txt)

.PHONY: units $(addprefix unit-,$(UNIT_TESTS))
