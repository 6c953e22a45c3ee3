ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/tree
SOURCES := $(shell cd $(ROOT) && python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

# The bench runs that build a tree, then a KEYGEN_LAYER at each set that no run takes
RUNS ?= test=workload test=sign test=sign256 test=case,case=keygen_256f \
  test=case,case=keygen_128s test=case,case=keygen_192f test=case,case=keygen_192s test=case,case=keygen_256s

.PHONY: run

# Every run goes, and the target fails if any of them failed or saw a leaf in a climb
run: $(BUILD)/obj/bench
	@cd $(ROOT) && failed=0; for run in $(RUNS); do \
	  log=$(BUILD)/$$run.log; \
	  $(BUILD)/obj/bench +$$(echo $$run | sed 's/,/ +/g') +period_ns=0.941 > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q -e 'BENCH FAIL' -e 'TREE ERROR' -e '%Error' $$log; then result=pass; \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$run: $$result"; grep '^TREE' $$log; \
	done; echo "$$failed of $(words $(RUNS)) runs failed"; [ $$failed -eq 0 ]

$(BUILD)/obj/bench: $(addprefix $(ROOT)/,$(SOURCES)) tree_monitor.sv
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module qujing_slh_tb \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -Itb/models -Mdir $(BUILD)/obj -o bench $(SOURCES) tests/unit/tree/tree_monitor.sv
