include tools/checks.mk

# OWN CHECKS
# Targets that sign-off does not measure. Each prints its figure and fails
# over its limit or when an input is missing. They read the placed design by
# default; pass CHECK_DEF, CHECK_DB and CHECK_SPEF to judge the final one.
CHECK_DIR := $(BUILD)/checks
CHECK_DEF ?= $(BUILD)/place/place.def
CHECK_DB ?= $(BUILD)/place/place.odb
CHECK_SPEF ?=
CHECK_CORNERS ?= slow fast
CHECK_MODES ?= func shift
CHECK_LEFS := $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef fakeram7_256x256.lef fakeram_256x64.lef asap7_tech_1x_201209.lef)
CHECK_MEMORIES := tb/models/fakeram7_256x256.v tb/models/fakeram_256x64.v

.PHONY: own_checks own_checks_bad check_reset_outputs check_reset_outputs_bad check_utilization \
  check_utilization_bad check_threshold check_threshold_bad check_loads check_loads_bad check_stage_balance \
  check_stage_balance_bad check_clock_slew check_clock_slew_bad scan_flush scan_flush_bad check_abstract \
  check_abstract_bad power_breakdown power_breakdown_bad hold_buffers hold_buffers_bad

own_checks: check_reset_outputs check_utilization check_threshold check_loads check_stage_balance check_clock_slew
own_checks_bad: check_reset_outputs_bad check_utilization_bad check_threshold_bad check_loads_bad \
  check_stage_balance_bad check_clock_slew_bad scan_flush_bad scan_capture_bad scan_capture_wipe_bad


# UNKNOWN CONTROL OUTPUTS
# Two seeds release the resets in both phases of the control clock. The
# release's RTL is the patched copy.
CHECK_DESIGN ?= $(CAPTURE_RTL)/design.json

$(CHECK_DIR)/reset/files.f: $(CHECK_DESIGN) FORCE
	@mkdir -p $(@D)
	python3 -c "import json; d = json.load(open('$(CHECK_DESIGN)')); \
	  print('\n'.join(d['files'] + [f for f in d['bench']['files'] if f.startswith('tb/models/')]))" > $@
	echo scripts/reset_outputs_tb.sv >> $@

check_reset_outputs: $(CHECK_DIR)/reset/files.f
	$(call check_simulation,$<,reset_outputs_tb,1,)
	$(call check_simulation,$<,reset_outputs_tb,6,)

# Without a reset every output must show as unknown.
check_reset_outputs_bad: $(CHECK_DIR)/reset/files.f
	! $(call check_simulation,$<,reset_outputs_tb,1,+skip_reset)

# OPEN ITEMS
# A check that fails stays open where tb/pending lists it under the
# product's name and the check's (qujing_slh_r2/utilization), and a listed
# check that passes fails until its row is removed.
# $(call own_check,CHECK,COMMAND)
own_key = $(ABSTRACT_NAME)/$(1)
own_check = if $(2); then \
	  if grep -q "^$(call own_key,$(1)) " tb/pending 2>/dev/null; then \
	    echo "$(1): passes, so tb/pending must drop $(call own_key,$(1))"; exit 1; fi; \
	else \
	  grep -q "^$(call own_key,$(1)) " tb/pending 2>/dev/null || exit 1; \
	  echo "$(1): open, listed in tb/pending as $(call own_key,$(1))"; \
	fi

# UTILIZATION
check_utilization:
	$(call own_check,utilization,python3 scripts/check_layout.py utilization --settings flow/settings.mk $(CHECK_LEFS) $(CHECK_DEF))

# A DEF without rows has no core area.
check_utilization_bad:
	@mkdir -p $(CHECK_DIR)
	grep -v '^ROW ' $(CHECK_DEF) > $(CHECK_DIR)/no_rows.def
	! python3 scripts/check_layout.py utilization --settings flow/settings.mk $(CHECK_LEFS) $(CHECK_DIR)/no_rows.def

# SLVT SHARE
check_threshold:
	python3 scripts/check_layout.py threshold $(CHECK_DEF)

# Every cell turned SLVT is over the cap.
check_threshold_bad:
	@mkdir -p $(CHECK_DIR)
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(CHECK_DEF) > $(CHECK_DIR)/all_slvt.def
	! python3 scripts/check_layout.py threshold $(CHECK_DIR)/all_slvt.def

# REGISTER LOADS
check_loads:
	python3 scripts/check_layout.py loads $(CHECK_LEFS) $(CHECK_DEF)

# A DEF whose ring registers are renamed leaves no register to judge.
check_loads_bad:
	@mkdir -p $(CHECK_DIR)
	sed 's/u_ring\./u_moved./g' $(CHECK_DEF) > $(CHECK_DIR)/no_ring.def
	! python3 scripts/check_layout.py loads --units u_ring $(CHECK_LEFS) $(CHECK_DIR)/no_ring.def

# STAGE BALANCE
check_stage_balance:
	DESIGN=$(CHECK_DB) SPEF=$(CHECK_SPEF) REPORT_DIR=$(CHECK_DIR)/stage $(CHECK_LAYOUT) scripts/stage_balance.tcl \
	  > $(CHECK_DIR)/stage_balance.log 2>&1 || { tail -5 $(CHECK_DIR)/stage_balance.log; exit 1; }
	@grep "^stage balance:" $(CHECK_DIR)/stage_balance.log

# A DEF whose ring has no unit 0 gives no stage to measure.
check_stage_balance_bad:
	@mkdir -p $(CHECK_DIR)
	sed 's/gen_unit\\\[0\\\]/gen_unit\\[7\\]/g' $(CHECK_DEF) > $(CHECK_DIR)/no_unit.def
	! DESIGN=$(CHECK_DIR)/no_unit.def REPORT_DIR=$(CHECK_DIR)/stage_bad $(CHECK_LAYOUT) scripts/stage_balance.tcl \
	  > $(CHECK_DIR)/stage_balance_bad.log 2>&1
	@grep "^stage balance:" $(CHECK_DIR)/stage_balance_bad.log

# CLOCK-PATH SLEW
check_clock_slew:
	@mkdir -p $(CHECK_DIR)
	for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  spef=$$(echo "$(CHECK_SPEF)" | sed "s/_SS\.spef$$/_$$(echo $$corner | sed 's/slow/SS/; s/fast/FF/').spef/"); \
	  MODE_SDC=$(SDC_DIR)/$$mode.sdc CORNER=$$corner DESIGN=$(CHECK_DB) SPEF=$$spef \
	    $(CHECK_LAYOUT) scripts/clock_slew.tcl > $(CHECK_DIR)/clock_slew_$${mode}_$${corner}.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/clock_slew_$${mode}_$${corner}.log; exit 1; }; \
	  grep "^clock slew:" $(CHECK_DIR)/clock_slew_$${mode}_$${corner}.log; \
	done; done

# A 60 ps cap on a design without a clock tree is broken at every clock pin.
check_clock_slew_bad:
	@mkdir -p $(CHECK_DIR)
	printf 'source $(SDC_DIR)/func.sdc\nset_max_transition 60 -clock_path [all_clocks]\n' > $(CHECK_DIR)/capped.sdc
	! MODE_SDC=$(CHECK_DIR)/capped.sdc CORNER=slow DESIGN=$(BUILD)/place/place.odb \
	  $(CHECK_LAYOUT) scripts/clock_slew.tcl > $(CHECK_DIR)/clock_slew_bad.log 2>&1
	@grep "^clock slew:" $(CHECK_DIR)/clock_slew_bad.log

# SCAN FLUSH
# FLUSH_NETLIST can also name a final netlist. The generated cell models
# delay every flop output, so the clock tree does not race in the run.
FLUSH_NETLIST ?= $(BUILD)/scan_stitch/$(TOP).v
FLUSH_CHAINS ?= $(BUILD)/scan_stitch/chains.txt

# $(call scan_flush_inputs,NETLIST,FOLDER)
scan_flush_inputs = python3 tests/scan/flush_inputs.py --chains $(FLUSH_CHAINS) --netlist $(1) \
  --models $(PLATFORM_DIR)/verilog/stdcell --memories $(CHECK_MEMORIES) --bench tests/scan/scan_flush_tb.sv --out $(2)

scan_flush: $(FLUSH_NETLIST) $(FLUSH_CHAINS)
	$(call scan_flush_inputs,$(FLUSH_NETLIST),$(CHECK_DIR)/scan)
	$(call check_netlist_simulation,$(CHECK_DIR)/scan/files.f,scan_flush_tb,1) > $(CHECK_DIR)/scan/flush.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/scan/flush.log; exit 1; }
	@grep "^scan flush:" $(CHECK_DIR)/scan/flush.log

# Output gates that ignore the wipe flag put the flops on scan_out as soon
# as scan_mode rises.
scan_flush_bad: $(FLUSH_NETLIST) $(FLUSH_CHAINS)
	@mkdir -p $(CHECK_DIR)/scan_bad
	sed -E 's/^ AND3x1_ASAP7_75t_L (\\u_clocks\.g_chain\[[0-9]+\]\.u_scan_out_gate )/ MAJx2_ASAP7_75t_L \1/' \
	  $(FLUSH_NETLIST) > $(CHECK_DIR)/scan_bad/$(TOP).v
	$(call scan_flush_inputs,$(CHECK_DIR)/scan_bad/$(TOP).v,$(CHECK_DIR)/scan_bad)
	! $(call check_netlist_simulation,$(CHECK_DIR)/scan_bad/files.f,scan_flush_tb,1) \
	  > $(CHECK_DIR)/scan_bad/flush.log 2>&1
	@grep "scan flush:" $(CHECK_DIR)/scan_bad/flush.log

# The same bench on the ECO's final netlist, with its clock tree.
scan_flush_final: $(SIGNED_FINAL)/$(TOP).v $(FLUSH_CHAINS)
	$(call scan_flush_inputs,$<,$(CHECK_DIR)/scan_final)
	$(call check_netlist_simulation,$(CHECK_DIR)/scan_final/files.f,scan_flush_tb,1) > $(CHECK_DIR)/scan_final/flush.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/scan_final/flush.log; exit 1; }
	@grep "^scan flush:" $(CHECK_DIR)/scan_final/flush.log

# SCAN CAPTURE
# The bench runs on a final netlist. It shifts random patterns into every
# chain, gives one capture cycle and shifts the result out. A bank flop must
# load in capture exactly when its own gate's enable is high, and every other
# flop must load.
CAPTURE_NETLIST ?= $(SIGNED_FINAL)/$(TOP).v
CAPTURE_PATTERNS ?= 48

.PHONY: scan_flush_final scan_capture scan_capture_stitched scan_capture_base scan_capture_bad scan_capture_wipe_bad

# $(call scan_capture_inputs,NETLIST,FOLDER)
scan_capture_inputs = python3 tests/scan/capture_inputs.py --chains $(FLUSH_CHAINS) --netlist $(1) \
  --models $(PLATFORM_DIR)/verilog/stdcell --memories $(CHECK_MEMORIES) --bench tests/scan/capture_tb.sv \
  --patterns $(CAPTURE_PATTERNS) --out $(2)

scan_capture: $(CAPTURE_NETLIST) $(FLUSH_CHAINS)
	$(call scan_capture_inputs,$(CAPTURE_NETLIST),$(CHECK_DIR)/capture)
	$(call check_netlist_simulation,$(CHECK_DIR)/capture/files.f,capture_tb,1) > $(CHECK_DIR)/capture/capture.log 2>&1 \
	  || { grep "^scan capture:" $(CHECK_DIR)/capture/capture.log | head -40; tail -3 $(CHECK_DIR)/capture/capture.log; \
	  exit 1; }
	@grep "^scan capture:" $(CHECK_DIR)/capture/capture.log

# The same test on the stitched netlist, before the clock tree. Release 1.2's
# stitched netlist is the base layout's, so this serves a speed grade.
scan_capture_stitched: $(BUILD)/scan_stitch/$(TOP).v $(FLUSH_CHAINS)
	$(call scan_capture_inputs,$<,$(CHECK_DIR)/capture_stitched)
	$(call check_netlist_simulation,$(CHECK_DIR)/capture_stitched/files.f,capture_tb,1) \
	  > $(CHECK_DIR)/capture_stitched/capture.log 2>&1 \
	  || { grep "^scan capture:" $(CHECK_DIR)/capture_stitched/capture.log | head -40; exit 1; }
	@grep "^scan capture:" $(CHECK_DIR)/capture_stitched/capture.log

# The base layout gives every bank gate scan_mode on its test enable, so every
# bank loads in capture whatever its enable. The bench must fail there with
# its report that every bank loaded.
scan_capture_base: $(BUILD)/final/$(TOP).v $(FLUSH_CHAINS)
	$(call scan_capture_inputs,$<,$(CHECK_DIR)/capture_base)
	! $(call check_netlist_simulation,$(CHECK_DIR)/capture_base/files.f,capture_tb,1) \
	  > $(CHECK_DIR)/capture_base/capture.log 2>&1
	@grep "scan capture:" $(CHECK_DIR)/capture_base/capture.log | grep -v "scan capture: fault,"
	@grep -q "^scan capture: every bank loaded in capture whatever its enable," $(CHECK_DIR)/capture_base/capture.log

# One seed store word's gate taken back to the scan_mode net of the control
# clock gate must fail, and the faults must name that gate alone.
CAPTURE_BAD_GATE ?= u_seeds.g_value[0].g_word[0].u_word_gate.u_icg
CAPTURE_BAD_PATTERN = $(subst [,\[,$(subst ],\],$(subst .,\.,$(CAPTURE_BAD_GATE))))

scan_capture_bad: $(CAPTURE_NETLIST) $(FLUSH_CHAINS)
	@mkdir -p $(CHECK_DIR)/capture_bad
	net=$$(sed -n '/^ ICGx2_ASAP7_75t_[A-Z]* \\u_clocks\.u_ctrl_clock\.u_icg /,/;$$/s/^ *\.SE(\([^)]*\)).*/\1/p' $<); \
	  test -n "$$net" && \
	  sed '/^ ICGx2_ASAP7_75t_[A-Z]* \\$(CAPTURE_BAD_PATTERN) /,/;$$/s/\.SE([^)]*)/.SE('"$$net"')/' $< \
	    > $(CHECK_DIR)/capture_bad/$(TOP).v
	$(call scan_capture_inputs,$(CHECK_DIR)/capture_bad/$(TOP).v,$(CHECK_DIR)/capture_bad) \
	  > $(CHECK_DIR)/capture_bad/inputs.log || { cat $(CHECK_DIR)/capture_bad/inputs.log; exit 1; }
	grep "test enable on scan_mode: 8 gates (1 bank" $(CHECK_DIR)/capture_bad/inputs.log
	! $(call check_netlist_simulation,$(CHECK_DIR)/capture_bad/files.f,capture_tb,1) \
	  > $(CHECK_DIR)/capture_bad/capture.log 2>&1
	@grep "scan capture: \(fault\|FAIL\)" $(CHECK_DIR)/capture_bad/capture.log
	@grep -F "scan capture: fault, gate $(CAPTURE_BAD_GATE) loaded" $(CHECK_DIR)/capture_bad/capture.log \
	  | grep -q "with its enable low"
	@! grep "^scan capture: fault" $(CHECK_DIR)/capture_bad/capture.log | grep -v -F "gate $(CAPTURE_BAD_GATE) "

# Every bank gate's test pin taken to the scan_en pin itself opens the gates
# in shift and follows the enables in capture, but leaves them shut through
# a wipe with scan_en low. The bench must find unwiped flops.
scan_capture_wipe_bad: $(CAPTURE_NETLIST) $(FLUSH_CHAINS)
	@mkdir -p $(CHECK_DIR)/capture_wipe_bad
	awk '/^ ICGx2_ASAP7_75t_/ { bank = ($$2 !~ /u_clocks\.u_ctrl_clock\.u_icg|u_(nb|in|out)[01]\.u_gate\.u_icg/) } \
	  bank && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(scan_en)"); moved++ } /;$$/ { bank = 0 } { print } \
	  END { if (!moved) exit 1; print moved > "$(CHECK_DIR)/capture_wipe_bad/moved.txt" }' $< > $(CHECK_DIR)/capture_wipe_bad/$(TOP).v
	$(call scan_capture_inputs,$(CHECK_DIR)/capture_wipe_bad/$(TOP).v,$(CHECK_DIR)/capture_wipe_bad) \
	  > $(CHECK_DIR)/capture_wipe_bad/inputs.log || { cat $(CHECK_DIR)/capture_wipe_bad/inputs.log; exit 1; }
	moved=$$(cat $(CHECK_DIR)/capture_wipe_bad/moved.txt); \
	  grep "test enable on other: $$moved gates ($$moved bank" $(CHECK_DIR)/capture_wipe_bad/inputs.log
	! $(call check_netlist_simulation,$(CHECK_DIR)/capture_wipe_bad/files.f,capture_tb,1) \
	  > $(CHECK_DIR)/capture_wipe_bad/capture.log 2>&1
	grep "scan capture: FAIL, [0-9]* flops not at the wipe value" $(CHECK_DIR)/capture_wipe_bad/capture.log

# HAND-OFF ABSTRACT
# Chip integration's first read of the LEF and the four timing models. The
# models are read at the block's own clock slew limit on every clock and data
# pin, and at the output load of its constraints.
ABSTRACT_CHECK = python3 scripts/check_abstract.py --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  --site-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --def $(SIGNED_FINAL)/$(TOP).def \
  $(foreach mode,$(MODES),--sdc $(mode)=$(HANDOFF)/$(TOP)_$(mode).sdc) --block-sdc constraints/block.sdc \
  --config $(SIGNOFF_CONFIG) --transition $(strip $(CTS_MAX_SLEW)) --layout-command "$(CHECK_LAYOUT)" \
  --library $(ABSTRACT_NAME)

# $(call abstract_models,FOLDER)
abstract_models = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),--model $(mode)_$(corner)=$(1)/$(TOP)_$(mode)_$(corner).lib))

check_abstract: $(HANDOFF)/$(TOP).lef
	$(ABSTRACT_CHECK) --lef $< $(call abstract_models,$(HANDOFF)) --work $(CHECK_DIR)/abstract

# An s_axis_ pin moved to the east edge, and a model without the setup arc of
# that input, must each fail for their own reason.
check_abstract_bad: $(HANDOFF)/$(TOP).lef
	mkdir -p $(CHECK_DIR)/abstract_bad
	awk '/^ *SIZE /{width = $$2} /^ *PIN s_axis_tvalid$$/{moving = 1} \
	  moving && $$1 == "RECT"{$$2 = width - ($$4 - $$2); $$4 = width; moving = 0} {print}' $< > $(CHECK_DIR)/abstract_bad/$(TOP).lef
	! $(ABSTRACT_CHECK) --lef $(CHECK_DIR)/abstract_bad/$(TOP).lef $(call abstract_models,$(HANDOFF)) \
	  --work $(CHECK_DIR)/abstract_bad/moved > $(CHECK_DIR)/abstract_bad/moved.log
	grep "FAIL s_axis_tvalid lies at the east edge" $(CHECK_DIR)/abstract_bad/moved.log
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_MODELS)) $(CHECK_DIR)/abstract_bad/
	awk '/^ *pin\("s_axis_tvalid"\)/{inside = 1} inside && /^ *timing\(\)/{group = ""; grouping = 1} \
	  grouping{group = group $$0 "\n"; if (/^      }/) {grouping = 0; if (group !~ /setup_rising/) printf "%s", group}; next} \
	  inside && /^    }/{inside = 0} {print}' $(HANDOFF)/$(TOP)_func_SS.lib > $(CHECK_DIR)/abstract_bad/$(TOP)_func_SS.lib
	! $(ABSTRACT_CHECK) --lef $< $(call abstract_models,$(CHECK_DIR)/abstract_bad) \
	  --work $(CHECK_DIR)/abstract_bad/dropped > $(CHECK_DIR)/abstract_bad/dropped.log
	grep "FAIL s_axis_tvalid has no setup arc" $(CHECK_DIR)/abstract_bad/dropped.log

# POWER BY UNIT AND CLASS
# Sign-off's instance table of the workload run, split by unit and cell class
# on the final layout.
POWER_TABLE ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --limits signoff/qujing_slh.limits.toml

power_breakdown:
	@mkdir -p $(CHECK_DIR)
	$(POWER_BREAKDOWN) --instances $(POWER_TABLE) --def $(CHECK_DEF) > $(CHECK_DIR)/power_breakdown.csv
	column -t -s, $(CHECK_DIR)/power_breakdown.csv

# A table with a line cut short must not be read.
power_breakdown_bad:
	@mkdir -p $(CHECK_DIR)
	awk -F'\t' 'NR == 100 { NF = 4 } { print }' OFS='\t' $(POWER_TABLE) > $(CHECK_DIR)/cut_power.tsv
	! $(POWER_BREAKDOWN) --instances $(CHECK_DIR)/cut_power.tsv --def $(CHECK_DEF)

# HOLD BUFFERS
# Hold buffers in each stage's database, by the class of the endpoint that
# their chain serves. The count has no limit: it fails only on a missing or
# unreadable database.
HOLD_STAGES ?= place=$(BUILD)/place/place.odb cts=$(BUILD)/cts/cts.odb eco=$(BUILD)/eco/eco.odb \
  route=$(BUILD)/route/route.odb route_eco=$(BUILD)/route_eco/route_eco.odb final=$(BUILD)/final/$(TOP).odb

hold_buffers:
	@mkdir -p $(CHECK_DIR)/hold_buffers
	REPORT_DIR=$(CHECK_DIR)/hold_buffers HOLD_STAGES="$(HOLD_STAGES)" $(CHECK_LAYOUT) scripts/hold_buffers.tcl \
	  > $(CHECK_DIR)/hold_buffers.log 2>&1 || { tail -5 $(CHECK_DIR)/hold_buffers.log; exit 1; }
	@cat $(CHECK_DIR)/hold_buffers/hold_buffers.txt

# A stage whose database is missing stops the count before any is read.
hold_buffers_bad:
	@mkdir -p $(CHECK_DIR)/hold_buffers_bad
	! REPORT_DIR=$(CHECK_DIR)/hold_buffers_bad HOLD_STAGES="place=$(BUILD)/place/place.odb cts=$(CHECK_DIR)/missing.odb" \
	  $(CHECK_LAYOUT) scripts/hold_buffers.tcl > $(CHECK_DIR)/hold_buffers_bad.log 2>&1
	@grep "^hold buffers:" $(CHECK_DIR)/hold_buffers_bad.log
