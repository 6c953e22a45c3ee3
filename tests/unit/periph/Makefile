ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/periph
SEED ?= 1
SEEDS ?= 1 2 3 4 5 6 7 8 9 10

.PHONY: run seeds lint

run: $(BUILD)/obj/tb_periph
	$(BUILD)/obj/tb_periph +verilator+seed+$(SEED)

# Every seed runs, and the target fails if any of them did
seeds: $(BUILD)/obj/tb_periph
	failed=0; for seed in $(SEEDS); do \
	  $(BUILD)/obj/tb_periph +verilator+seed+$$seed > $(BUILD)/seed_$$seed.log 2>&1 || failed=$$((failed + 1)); \
	  echo "seed $$seed: $$(grep -E '^(PASS|FAIL)' $(BUILD)/seed_$$seed.log || echo 'no result')"; \
	done; echo "$$failed of $(words $(SEEDS)) seeds failed"; [ $$failed -eq 0 ]

$(BUILD)/obj/tb_periph: $(addprefix $(ROOT)/,$(shell cat files.f))
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing -j 4 --top-module tb_periph \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
	  -Mdir $(BUILD)/obj -f tests/unit/periph/files.f -o tb_periph

lint:
	cd $(ROOT) && for top in slh_clocks slh_regs slh_stream_in slh_stream_out; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$top \
	    $(filter rtl/%,$(shell cat files.f)) tb/models/*ASAP7*.v tb/models/fakeram_256x64.v || exit 1; \
	done
