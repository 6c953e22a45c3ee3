ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/periph
SEED ?= 1
SEEDS ?= 1 2 3 4 5 6 7 8 9 10

.PHONY: run seeds lint

run: $(BUILD)/obj/tb_periph
	$(BUILD)/obj/tb_periph +verilator+seed+$(SEED)

seeds: $(BUILD)/obj/tb_periph
	for seed in $(SEEDS); do $(BUILD)/obj/tb_periph +verilator+seed+$$seed | grep -E "PASS|FAIL|ERROR" || exit 1; done

$(BUILD)/obj/tb_periph: $(addprefix $(ROOT)/,$(shell cat files.f))
	cd $(ROOT) && verilator --binary --timing -j 4 --top-module tb_periph \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
	  -Mdir $(BUILD)/obj -f tests/unit/periph/files.f -o tb_periph

lint:
	cd $(ROOT) && for top in slh_clocks slh_regs slh_stream_in slh_stream_out; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$top \
	    $(filter rtl/%,$(shell cat files.f)) tb/models/*ASAP7*.v tb/models/fakeram_256x64.v || exit 1; \
	done
