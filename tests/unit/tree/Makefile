ROOT := $(abspath ../../..)
DESIGN ?= design.json
BUILD ?= $(ROOT)/build/tree
describe = $(shell cd $(ROOT) && python3 -c "import json; d = json.load(open('$(DESIGN)')); print($(1))")
SOURCES := $(call describe,' '.join(d['files'] + d['bench']['files']))
PERIOD := $(call describe,d['clocks'][0]['period_ns'])

# The bench runs that build a tree, then a KEYGEN_LAYER at each set that no run
# takes, and a SIGN_LAYER at 128s
RUNS ?= test=workload test=sign test=sign256 test=case,case=keygen_256f \
  test=case,case=keygen_128s test=case,case=keygen_192f test=case,case=keygen_192s test=case,case=keygen_256s \
  test=case,case=sign_128s

# Every run of the design's own bench, named as sign-off names them
BENCH_RUNS ?= $(call describe,' '.join(','.join(word.lstrip('+') for word in entry.split()) for entry in d['bench']['plusargs']))

.PHONY: run bench

# Every run goes, and the target fails if any of them failed, saw a leaf in a
# climb or loaded a pending register. At two round units the pending register
# holds a leaf that lands in a climb, so PENDING_USED=1 counts those and fails
# a run only on its results.
PENDING_USED ?= 0
TREE_FAILS := -e 'BENCH FAIL' -e '%Error' $(if $(filter 1,$(PENDING_USED)),,-e 'TREE ERROR')

define run_all
	@cd $(ROOT) && failed=0; for run in $(1); do \
	  log=$(BUILD)/$$run.log; \
	  $(BUILD)/obj/bench +verilator+seed+1 +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(PERIOD) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q $(TREE_FAILS) $$log; then result=pass; \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$run: $$result"; grep '^TREE ERROR' $$log | head -4; grep '^TREE' $$log | grep -v '^TREE ERROR'; \
	done; echo "$$failed of $(words $(1)) runs failed"; [ $$failed -eq 0 ]
endef

run: $(BUILD)/obj/bench
	$(call run_all,$(RUNS))

bench: $(BUILD)/obj/bench
	$(call run_all,$(BENCH_RUNS))

$(BUILD)/obj/bench: $(addprefix $(ROOT)/,$(SOURCES)) tree_monitor.sv
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module qujing_slh_tb \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -Itb/models -Mdir $(BUILD)/obj -o bench $(SOURCES) tests/unit/tree/tree_monitor.sv
