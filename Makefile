# SPEED GRADE
# GRADE=1125 builds the 1.125 GHz grade: its own settings come before the
# shared ones, and name the grade's constraints. The other grade's stages
# read constraints/.
GRADE ?=
GRADE_SETTINGS := $(if $(GRADE),flow/settings_$(GRADE).mk)
ifneq ($(GRADE),)
include $(GRADE_SETTINGS)
endif
include flow/settings.mk
export SDC_DIR ?= constraints
include tools/tools.mk

BUILD := build
TOP := qujing_slh

# SOURCES
# The design's own file list serves once it holds the top.
RTL_FILES ?= $(shell python3 -c "import json; files = json.load(open('design.json'))['files']; \
  print(' '.join(files) if 'rtl/$(TOP).sv' in files else '')" 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/slh_pkg.sv rtl/slh_jobs_pkg.sv $(filter-out rtl/slh_pkg.sv rtl/slh_jobs_pkg.sv,$(wildcard rtl/*.sv))
endif
CONSTRAINTS := $(foreach mode,func shift,constraints/$(mode).sdc constraints/clocks_$(mode).sdc constraints/ports_$(mode).sdc) \
  constraints/block.sdc
ifneq ($(GRADE),)
CONSTRAINTS += $(sort $(wildcard $(SDC_DIR)/*.sdc))
endif
FLOW_COMMON := flow/setup.tcl flow/parasitics.tcl flow/settings.mk $(CONSTRAINTS) $(GRADE_SETTINGS) $(LAYOUT_HOOKS)

# CONTENT STAMPS
# A stamp is rewritten only when the hashes of its inputs change, so a stage
# runs again when the content before it changed, whatever the file dates say.
# Each recipe writes a temporary file of its own, so makes that run side by
# side can check the same stamp.
stamp = mkdir -p $(@D) && sha256sum $(1) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: cases model_test all synth floorplan pdn scan_swap global_place scan_stitch place picture \
  cts eco route route_eco fill final gds handoff abstract signoff \
  checks check_floorplan check_floorplan_bad equiv equiv_synth equiv_stitch ci unit unit_short unit_bad pending_guard pending_guard_bad tree_check clean FORCE \
  short_segment_bad reset_write_bad tree_word_bad arbiter_issue_bad \
  capture_rtl capture_synth capture capture_final signoff_base grade_design r2_rtl check_grade_pins check_grade_pins_bad compare_pins_bad \
  signoff_1.2 signoff_1125 signoff_r2 check_pin_order check_pin_order_bad early early_base check_setup_correlation check_setup_correlation_bad
FORCE:

.DELETE_ON_ERROR:

all: gds picture check_floorplan

# SYNTHESIS
$(BUILD)/synth/inputs.sha256: FORCE
	@$(call stamp,$(RTL_FILES) tools/synth.tcl $(CONSTRAINTS) flow/settings.mk $(GRADE_SETTINGS))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	rm -rf $(@D)/stages
	SYNTH_DIR=$(@D) SYNTH_FILES="$(RTL_FILES)" $(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	$(call synthesis_log_check,$(@D)/synth.log)
	tail -5 $(@D)/cells_by_unit.txt

synth: $(BUILD)/synth/$(TOP).v

# LAYOUT STAGES
# $(call layout_stage,STAGE,UPSTREAM FILE,UPSTREAM DATABASE)
# Scripts that a stage sources besides its own.
STAGE_SOURCES_cts := flow/clock_transition.tcl

define layout_stage
$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@$$(call stamp,$(2) flow/$(1).tcl $(STAGE_SOURCES_$(1)) $(FLOW_COMMON))

$(BUILD)/$(1)/$(1).def: $(BUILD)/$(1)/inputs.sha256
	STAGE_DIR=$(BUILD)/$(1) NETLIST=$(2) INPUT_DB=$(3) $$(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(1).log; exit 1; }

$(1): $(BUILD)/$(1)/$(1).def
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/$(TOP).v,))
$(eval $(call layout_stage,pdn,$(BUILD)/floorplan/floorplan.def,$(BUILD)/floorplan/floorplan.odb))
$(eval $(call layout_stage,scan_swap,$(BUILD)/pdn/pdn.def,$(BUILD)/pdn/pdn.odb))
$(eval $(call layout_stage,global_place,$(BUILD)/scan_swap/scan_swap.def,$(BUILD)/scan_swap/scan_swap.odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/global_place/global_place.def,$(BUILD)/global_place/global_place.odb))
$(eval $(call layout_stage,place,$(BUILD)/scan_stitch/scan_stitch.def,$(BUILD)/scan_stitch/scan_stitch.odb))
$(eval $(call layout_stage,cts,$(BUILD)/place/place.def,$(BUILD)/place/place.odb))
$(eval $(call layout_stage,eco,$(BUILD)/cts/cts.def,$(BUILD)/cts/cts.odb))
$(eval $(call layout_stage,route,$(BUILD)/eco/eco.def,$(BUILD)/eco/eco.odb))

# HOLD ECO ON THE ROUTED DESIGN
# One pass after another, each on the result of the one before.
$(BUILD)/route_eco/inputs.sha256: $(BUILD)/route/route.def FORCE
	@$(call stamp,$(BUILD)/route/route.def flow/route_eco.tcl flow/clock_transition.tcl $(FLOW_COMMON))

$(BUILD)/route_eco/route_eco.def: $(BUILD)/route_eco/inputs.sha256
	input=$(BUILD)/route/route.odb; \
	for pass in $(ROUTE_ECO_PASSES); do \
	  STAGE_DIR=$(@D) PASS=$$pass INPUT_DB=$$input $(LAYOUT) flow/route_eco.tcl > $(@D)/route_eco_$$pass.log 2>&1 \
	    || { tail -30 $(@D)/route_eco_$$pass.log; exit 1; }; \
	  input=$(@D)/route_eco_$$pass.odb; \
	done

route_eco: $(BUILD)/route_eco/route_eco.def

$(eval $(call layout_stage,fill,$(BUILD)/route_eco/route_eco.def,$(BUILD)/route_eco/route_eco.odb))

# FINAL DATABASE AND REPORTS
# Each corner is timed by a run of its own.
CORNERS := SS FF

$(BUILD)/final/inputs.sha256: $(BUILD)/fill/fill.def FORCE
	@$(call stamp,$(BUILD)/fill/fill.def flow/final.tcl $(FLOW_COMMON))

$(BUILD)/final/$(TOP).def: $(BUILD)/final/inputs.sha256
	for corner in $(CORNERS); do \
	  STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/fill/fill.odb CORNER=$$corner $(LAYOUT) flow/final.tcl > $(@D)/final_$$corner.log 2>&1 \
	    || { tail -30 $(@D)/final_$$corner.log; exit 1; }; \
	done

final: $(BUILD)/final/$(TOP).def

$(BUILD)/final/$(TOP).v: $(BUILD)/final/$(TOP).def

# GDS
# The cells stay instances of the kit's layouts, merged by KLayout.
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).def flow/gds.py
	DEF=$< GDS=$@ klayout -zz -r flow/gds.py > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }

gds: $(BUILD)/final/$(TOP).gds

# RELEASE 1.2: SCAN CAPTURE ECO
# The stages above lay out rtl/ without the patch, the base layout, in
# build/final. Release 1.2 is a patch on a copy of the RTL and a script on
# that routed database, with a sign-off configuration of its own.
CAPTURE_PATCH := eco/scan_capture.patch
CAPTURE_RTL := $(BUILD)/capture_rtl
CAPTURE_SYNTH := $(BUILD)/capture_synth
CAPTURE := $(BUILD)/capture
CAPTURE_FINAL := $(BUILD)/capture_final
CAPTURE_FILES = $(subst rtl/,$(CAPTURE_RTL)/rtl/,$(RTL_FILES))

# The database that is handed off and judged: the ECO's for release 1.2, the
# grade's own final database for a speed grade.
SIGNED_FINAL := $(if $(GRADE),$(BUILD)/final,$(CAPTURE_FINAL))
SIGNOFF_CONFIG := signoff/$(TOP)_$(if $(GRADE),$(GRADE),eco).toml

$(CAPTURE_RTL)/inputs.sha256: FORCE
	@$(call stamp,$(RTL_FILES) $(CAPTURE_PATCH) design.json)

# The copy's design description names the patched files and keeps the bench.
$(CAPTURE_RTL)/design.json: $(CAPTURE_RTL)/inputs.sha256
	rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl
	cp $(RTL_FILES) $(@D)/rtl/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(@D) < $(CAPTURE_PATCH)
	python3 -c "import json, sys; d = json.load(open('design.json')); \
	  d['files'] = [f.replace('rtl/', '$(CAPTURE_RTL)/rtl/', 1) if f.startswith('rtl/') else f for f in d['files']]; \
	  json.dump(d, open('$@', 'w'), indent=2)"

capture_rtl: $(CAPTURE_RTL)/design.json

$(CAPTURE_SYNTH)/inputs.sha256: $(CAPTURE_RTL)/design.json FORCE
	@$(call stamp,$(CAPTURE_FILES) tools/synth.tcl $(CONSTRAINTS) flow/settings.mk)

# The patched RTL synthesized alone, which equivalence compares with the
# netlist of the ECO.
$(CAPTURE_SYNTH)/$(TOP).v: $(CAPTURE_SYNTH)/inputs.sha256
	rm -rf $(@D)/stages
	SYNTH_DIR=$(@D) SYNTH_FILES="$(CAPTURE_FILES)" $(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	$(call synthesis_log_check,$(@D)/synth.log)
	tail -1 $(@D)/cells_by_unit.txt

capture_synth: $(CAPTURE_SYNTH)/$(TOP).v

# Each bank gate's test pin moves to the scan enable net nearest to it, and
# the touched nets are routed again. No cell is added, removed or moved.
$(CAPTURE)/inputs.sha256: $(BUILD)/final/$(TOP).def FORCE
	@$(call stamp,$(BUILD)/final/$(TOP).def flow/capture.tcl $(FLOW_COMMON))

$(CAPTURE)/capture.def: $(CAPTURE)/inputs.sha256
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/final/$(TOP).odb $(LAYOUT) flow/capture.tcl > $(@D)/capture.log 2>&1 \
	  || { tail -30 $(@D)/capture.log; exit 1; }
	grep "^capture eco:" $(@D)/capture.log

capture: $(CAPTURE)/capture.def

$(CAPTURE_FINAL)/inputs.sha256: $(CAPTURE)/capture.def FORCE
	@$(call stamp,$(CAPTURE)/capture.def flow/final.tcl $(FLOW_COMMON))

$(CAPTURE_FINAL)/$(TOP).def: $(CAPTURE_FINAL)/inputs.sha256
	for corner in $(CORNERS); do \
	  STAGE_DIR=$(@D) INPUT_DB=$(CAPTURE)/capture.odb CORNER=$$corner $(LAYOUT) flow/final.tcl > $(@D)/final_$$corner.log 2>&1 \
	    || { tail -30 $(@D)/final_$$corner.log; exit 1; }; \
	done

$(CAPTURE_FINAL)/$(TOP).v: $(CAPTURE_FINAL)/$(TOP).def

$(CAPTURE_FINAL)/$(TOP).gds: $(CAPTURE_FINAL)/$(TOP).def flow/gds.py
	DEF=$< GDS=$@ klayout -zz -r flow/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

capture_final: $(CAPTURE_FINAL)/$(TOP).gds capture_synth

# HAND-OFF
# The views come from the signed-off database and the hand-off constraints,
# each mode and corner in a run of its own: with several corners loaded, the
# fast model would get the slow clock to output. A first line that names the
# target takes the place of the writer's own.
MODES := func shift
HANDOFF := $(BUILD)/handoff
HANDOFF_MODELS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(TOP)_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(TOP).gds $(TOP).lef $(TOP).v $(foreach corner,$(CORNERS),$(TOP)_$(corner).spef) \
  $(foreach mode,$(MODES),$(TOP)_$(mode).sdc) $(HANDOFF_MODELS) $(TOP)_scan_chains.txt

$(HANDOFF)/inputs.sha256: $(SIGNED_FINAL)/$(TOP).gds FORCE
	@$(call stamp,$(SIGNED_FINAL)/$(TOP).odb $(SIGNED_FINAL)/$(TOP).gds $(BUILD)/scan_stitch/chains.txt flow/abstract.tcl $(FLOW_COMMON))

$(HANDOFF)/$(TOP).lef: $(HANDOFF)/inputs.sha256
	rm -f $(addprefix $(@D)/,$(HANDOFF_VIEWS))
	for corner in $(CORNERS); do for mode in $(MODES); do \
	  HANDOFF_DIR=$(@D) INPUT_DB=$(SIGNED_FINAL)/$(TOP).odb CORNER=$$corner MODE=$$mode LIBRARY_NAME=$(ABSTRACT_NAME) \
	    $(LAYOUT) flow/abstract.tcl \
	    > $(@D)/abstract_$${mode}_$$corner.log 2>&1 || { tail -30 $(@D)/abstract_$${mode}_$$corner.log; exit 1; }; \
	done; done
	sed -i -e '1i # Generated by make handoff.' -e '1{/generated-by:/d}' $@ $(foreach mode,$(MODES),$(@D)/$(TOP)_$(mode).sdc)
	sed -i -e '1i /* Generated by make handoff. */' -e '1{/generated-by:/d}' $(addprefix $(@D)/,$(HANDOFF_MODELS))
	cp $(SIGNED_FINAL)/$(TOP).gds $(@D)/
	cp $(BUILD)/scan_stitch/chains.txt $(@D)/$(TOP)_scan_chains.txt

# Release 1.2's views in build/handoff, the grade's in build/1125/handoff and
# the derivative's in build/r2/handoff.
handoff: $(HANDOFF)/$(TOP).lef $(if $(GRADE),,grade_handoff r2_handoff)

# COMMITTED ABSTRACT
# The LEF and the timing models are kept in abstract/, where sign-off
# compares them with the ones just built. A grade's files carry its name.
ABSTRACT_NAME := $(TOP)$(if $(GRADE),_$(GRADE))

abstract: $(HANDOFF)/$(TOP).lef
	mkdir -p abstract
	cp $< abstract/$(ABSTRACT_NAME).lef
	for model in $(HANDOFF_MODELS); do cp $(HANDOFF)/$$model abstract/$$(echo $$model | sed 's/^$(TOP)_/$(ABSTRACT_NAME)_/'); done

# The grade's LEF must have release 1.2's pins: every PIN block equal, with
# its layers and rectangles, in the same order.
lef_pins = awk '/^  PIN /{inside = 1} inside{print} /^  END /{inside = 0}' $(1)

# $(call compare_pins,REFERENCE LEF,LEF,FOLDER)
define compare_pins
	mkdir -p $(3)
	$(call lef_pins,$(1)) > $(3)/reference_pins.txt
	$(call lef_pins,$(2)) > $(3)/pins.txt
	test -s $(3)/reference_pins.txt
	cmp $(3)/reference_pins.txt $(3)/pins.txt
	@echo "grade pins: $$(grep -c '^  PIN ' $(3)/pins.txt) pins equal release 1.2's"
endef

check_grade_pins: $(HANDOFF)/$(TOP).lef
	$(call compare_pins,abstract/$(TOP).lef,$<,$(BUILD)/check/pins)

# A copy with one rectangle moved by a track must fail.
check_grade_pins_bad: $(HANDOFF)/$(TOP).lef
	mkdir -p $(BUILD)/check/pins_bad
	awk '/^  PIN s_axis_tvalid$$/{moving = 1} moving && $$1 == "RECT"{$$3 += 0.144; $$5 += 0.144; moving = 0} {print}' \
	  $< > $(BUILD)/check/pins_bad/moved.lef
	! $(MAKE) --no-print-directory compare_pins_bad > $(BUILD)/check/pins_bad/compare.log 2>&1
	grep -q "differ" $(BUILD)/check/pins_bad/compare.log

compare_pins_bad:
	$(call compare_pins,abstract/$(TOP).lef,$(BUILD)/check/pins_bad/moved.lef,$(BUILD)/check/pins_bad)

# THE 1.125 GHZ GRADE
# Release 1.2's RTL, the patched copy, laid out anew at 888 ps in release
# 1.2's outline and pins. A second make runs the rules above in build/1125
# with GRADE=1125: grade_NAME makes NAME there (grade_final, grade_handoff,
# grade_checks and so on).
GRADE_BUILD := $(BUILD)/1125
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=1125 BUILD=$(GRADE_BUILD) RTL_FILES="$(CAPTURE_FILES)" \
  CHECK_DESIGN=$(GRADE_BUILD)/design.json

# The grade's design description: the patched copy's, at the grade's period
# and with its constraints.
$(GRADE_BUILD)/design.json: $(CAPTURE_RTL)/design.json
	mkdir -p $(@D)
	python3 -c "import json; d = json.load(open('$<')); \
	  d['clocks'][0].update(period_ns=0.888, target_ns=0.888); \
	  d['flow'] = {'config': 'flow/settings_1125.mk', 'sdc': ['constraints/1125/func.sdc']}; \
	  json.dump(d, open('$@', 'w'), indent=2)"

grade_design: $(GRADE_BUILD)/design.json

grade_%: $(GRADE_BUILD)/design.json FORCE
	$(GRADE_MAKE) $*

# THE TWO-UNIT DERIVATIVE
# Release 1.2's RTL, the patched copy, with two round units, laid out anew at
# 941 ps in an outline of its own. A make with GRADE=r2 runs the rules above
# in build/r2: r2_NAME makes NAME there (r2_final, r2_handoff and so on).
R2_RTL := $(BUILD)/r2_rtl
R2_BUILD := $(BUILD)/r2
R2_FILES = $(subst rtl/,$(R2_RTL)/rtl/,$(RTL_FILES))
R2_MAKE = $(MAKE) --no-print-directory GRADE=r2 BUILD=$(R2_BUILD) RTL_FILES="$(R2_FILES)" \
  CHECK_DESIGN=$(R2_BUILD)/design.json

$(R2_RTL)/inputs.sha256: $(CAPTURE_RTL)/design.json FORCE
	@$(call stamp,$(CAPTURE_FILES) $(CAPTURE_RTL)/design.json)

# The copy differs from the patched RTL in the one sizing parameter.
$(R2_RTL)/design.json: $(R2_RTL)/inputs.sha256
	rm -rf $(@D)/rtl && mkdir -p $(@D)
	cp -r $(CAPTURE_RTL)/rtl $(@D)/rtl
	sed -i 's/localparam int ROUND_UNITS = 1;/localparam int ROUND_UNITS = 2;/' $(@D)/rtl/slh_pkg.sv
	grep -q "localparam int ROUND_UNITS = 2;" $(@D)/rtl/slh_pkg.sv
	python3 -c "import json; d = json.load(open('$(CAPTURE_RTL)/design.json')); \
	  d['files'] = [f.replace('$(CAPTURE_RTL)/', '$(R2_RTL)/', 1) for f in d['files']]; \
	  d['flow'] = {'config': 'flow/settings_r2.mk', 'sdc': ['constraints/r2/func.sdc']}; \
	  json.dump(d, open('$@', 'w'), indent=2)"

r2_rtl: $(R2_RTL)/design.json

$(R2_BUILD)/design.json: $(R2_RTL)/design.json
	mkdir -p $(@D)
	cp $< $@

r2_%: $(R2_BUILD)/design.json FORCE
	$(R2_MAKE) $*

# The derivative's pins keep release 1.2's edges, layers and order on its
# own edges. A copy with two west pins swapped must fail.
check_pin_order: $(HANDOFF)/$(TOP).lef
	python3 scripts/check_pin_order.py abstract/$(TOP).lef $<

check_pin_order_bad: $(HANDOFF)/$(TOP).lef
	mkdir -p $(BUILD)/check/pin_order_bad
	awk '/^  PIN s_axis_tdata\[0\]$$/{pin = 1} /^  PIN s_axis_tdata\[1\]$$/{pin = 2} \
	  $$1 == "RECT" && pin {rect[pin] = $$0; line[pin] = NR} {text[NR] = $$0} \
	  END {text[line[1]] = rect[2]; text[line[2]] = rect[1]; for (i = 1; i <= NR; i++) print text[i]}' \
	  $< > $(BUILD)/check/pin_order_bad/swapped.lef
	! python3 scripts/check_pin_order.py abstract/$(TOP).lef $(BUILD)/check/pin_order_bad/swapped.lef \
	  > $(BUILD)/check/pin_order_bad/order.log
	grep "west edge order differs" $(BUILD)/check/pin_order_bad/order.log

# SETUP CORRELATION
# The flow's final endpoint slacks at SS in func beside sign-off's 20 worst,
# from the sign-off run just made. The table is a record, and the check fails
# only where a report can't be read or an endpoint is missing. The bad case
# drops the worst endpoint from the flow's report.
SIGNOFF_DIR ?= build/signoff/$(ABSTRACT_NAME)

check_setup_correlation:
	mkdir -p $(BUILD)/check/correlation
	python3 scripts/setup_correlation.py --report --flow $(BUILD)/final/endpoints_SS.txt \
	  --signoff $(SIGNOFF_DIR)/timing/func/SS/sta.tsv > $(BUILD)/check/correlation/setup_SS.txt
	cat $(BUILD)/check/correlation/setup_SS.txt

check_setup_correlation_bad:
	mkdir -p $(BUILD)/check/correlation_bad
	worst=$$(grep -P "^slack\tmax\tsetup\t" $(SIGNOFF_DIR)/timing/func/SS/sta.tsv | sort -t "$$(printf '\t')" -k5,5g \
	  | head -1 | cut -f6); \
	grep -vF "$$worst " $(BUILD)/final/endpoints_SS.txt > $(BUILD)/check/correlation_bad/endpoints_SS.txt
	! python3 scripts/setup_correlation.py --report --flow $(BUILD)/check/correlation_bad/endpoints_SS.txt \
	  --signoff $(SIGNOFF_DIR)/timing/func/SS/sta.tsv > $(BUILD)/check/correlation_bad/setup_SS.txt
	grep "absent" $(BUILD)/check/correlation_bad/setup_SS.txt

# SIGN-OFF
# Both grades, one after the other: each configuration's whole sign-off, then
# the own checks on that grade's final layout, the scan flush and the capture
# test, and the read of its hand-off abstract, which CI leaves out for time.
# Every part runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--record renews both grades' rows of runs/signoff.csv. The
# hand-off views are built first, because sign-off compares abstract/ with
# them. signoff_base runs the base layout's own configuration, release 1.1.1's.
SIGNOFF_FLAGS ?=
GRADE_CHECKS := own_checks scan_flush scan_flush_final scan_capture scan_capture_stitched scan_capture_bad \
  scan_capture_wipe_bad check_abstract check_grade_pins check_grade_pins_bad check_floorplan hold_buffers

signoff:
	status=0; \
	$(MAKE) signoff_1.2 || status=1; \
	$(MAKE) signoff_1125 || status=1; \
	$(MAKE) signoff_r2 || status=1; \
	$(MAKE) unit unit_bad || status=1; \
	exit $$status

signoff_1.2: $(HANDOFF)/$(TOP).lef $(CAPTURE_SYNTH)/$(TOP).v
	status=0; \
	signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own_checks scan_flush scan_flush_final scan_capture scan_capture_base scan_capture_bad \
	  scan_capture_wipe_bad survivor22_proof survivor22_proof_bad check_abstract \
	  CHECK_DEF=$(CAPTURE_FINAL)/$(TOP).def CHECK_DB=$(CAPTURE_FINAL)/$(TOP).odb || status=1; \
	exit $$status

signoff_1125: $(GRADE_BUILD)/design.json
	$(GRADE_MAKE) handoff synth
	status=0; \
	signoff run signoff/$(TOP)_1125.toml $(SIGNOFF_FLAGS) || status=1; \
	$(GRADE_MAKE) -k $(GRADE_CHECKS) CHECK_DEF=$(GRADE_BUILD)/final/$(TOP).def \
	  CHECK_DB=$(GRADE_BUILD)/final/$(TOP).odb || status=1; \
	exit $$status

# The derivative's checks add the clock-path transition cap's failing case,
# its pin order and the tree engine check on its own RTL.
R2_CHECKS := $(filter-out check_grade_pins check_grade_pins_bad,$(GRADE_CHECKS)) check_clock_slew_bad \
  check_pin_order check_pin_order_bad own_checks_bad tree_check check_setup_correlation check_setup_correlation_bad

signoff_r2: $(R2_BUILD)/design.json
	$(R2_MAKE) handoff synth
	status=0; \
	signoff run signoff/$(TOP)_r2.toml $(SIGNOFF_FLAGS) || status=1; \
	$(R2_MAKE) -k $(R2_CHECKS) CHECK_DEF=$(R2_BUILD)/final/$(TOP).def CHECK_DB=$(R2_BUILD)/final/$(TOP).odb \
	  CHECK_SPEF=$(R2_BUILD)/final/$(TOP)_SS.spef || status=1; \
	exit $$status

signoff_base: $(HANDOFF)/$(TOP).lef $(BUILD)/final/$(TOP).gds
	signoff run signoff/$(TOP).toml --out $(BUILD)/signoff/base

# PICTURE
$(BUILD)/place/placed.png: $(BUILD)/place/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ $(VIEWER) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/place/picture.log; exit 1; }

$(BUILD)/final/routed.png: $(BUILD)/final/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ $(VIEWER) flow/picture.tcl > $(BUILD)/final/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/final/picture.log; exit 1; }

# The floorplan picture colours the cells by region and leaves the wiring out.
$(BUILD)/final/floorplan.png: $(BUILD)/final/$(TOP).def flow/floorplan_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ $(VIEWER) flow/floorplan_picture.tcl > $(BUILD)/final/floorplan_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/final/floorplan_picture.log; exit 1; }

$(CAPTURE_FINAL)/routed.png: $(CAPTURE_FINAL)/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ $(VIEWER) flow/picture.tcl > $(CAPTURE_FINAL)/picture.log 2>&1 \
	  || { tail -20 $(CAPTURE_FINAL)/picture.log; exit 1; }

picture: $(BUILD)/place/placed.png $(BUILD)/final/routed.png $(BUILD)/final/floorplan.png $(if $(GRADE),,$(CAPTURE_FINAL)/routed.png)

# CHECKS
# The flow through global placement and stitching must leave no endpoint
# unconstrained, no constraint that matches nothing, no illegal macro and no
# open supply, in either mode.
$(BUILD)/check/%.txt: $(BUILD)/scan_stitch/scan_stitch.def flow/check.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	MODE=$* INPUT_DB=$(BUILD)/scan_stitch/scan_stitch.odb $(LAYOUT) flow/check.tcl > $@ 2>&1 \
	  || { tail -30 $@; exit 1; }
	@grep "^check:" $@

checks: $(BUILD)/check/func.txt $(BUILD)/check/shift.txt

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py $(addprefix --settings ,$(GRADE_SETTINGS) flow/settings.mk) \
  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  --lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

check_floorplan: $(BUILD)/place/place.def $(BUILD)/scan_stitch/scan_stitch.def
	$(FLOORPLAN_CHECK) --chains $(BUILD)/scan_stitch/chains.txt $(BUILD)/place/place.def

# Copies of the placed design with NB1 mirrored, with the die cut back to the
# width of F2 (313.74 um, 1.97:1), or with the masked core moved 150 um east
# into the ring region, must fail the check.
check_floorplan_bad: $(BUILD)/place/place.def
	mkdir -p $(BUILD)/check
	sed -E '/^ *- u_nb1\.u_macro /s/ N ;/ FN ;/' $< > $(BUILD)/check/mirrored.def
	! $(FLOORPLAN_CHECK) --chains $(BUILD)/scan_stitch/chains.txt $(BUILD)/check/mirrored.def
	awk '/^DIEAREA/ { $$7 = $$7 - 4320 } { print }' $< > $(BUILD)/check/narrowed.def
	! $(FLOORPLAN_CHECK) --chains $(BUILD)/scan_stitch/chains.txt $(BUILD)/check/narrowed.def
	awk '/^ *- u_masked\./ && / PLACED / { $$7 = $$7 + 150000 } { print }' $< > $(BUILD)/check/moved.def
	! $(FLOORPLAN_CHECK) --chains $(BUILD)/scan_stitch/chains.txt $(BUILD)/check/moved.def > $(BUILD)/check/moved.log
	grep "FAIL u_masked has" $(BUILD)/check/moved.log

# EQUIVALENCE
$(BUILD)/equiv/synth/report.json: $(BUILD)/synth/$(TOP).v
	$(call equivalence,$(BUILD)/equiv/synth,$<,$(BUILD)/synth/stages)

$(BUILD)/equiv/stitch/report.json: $(BUILD)/scan_stitch/scan_stitch.def
	$(call equivalence,$(BUILD)/equiv/stitch,$(BUILD)/scan_stitch/$(TOP).v,$(BUILD)/synth/stages)

equiv_synth: $(BUILD)/equiv/synth/report.json
equiv_stitch: $(BUILD)/equiv/stitch/report.json
equiv: equiv_synth equiv_stitch

# CI
# The release's RTL is the patched copy, so the bench and mutants judge it.
# Mutants and coverage run once, on the patched RTL that both grades share;
# the derivative's copy differs in ROUND_UNITS alone, and the bench runs on it
# too, since its WOTS+ run holds the bound at two units. Each layout product runs
# through placement with the same checks, its netlists' equivalence, its
# floorplan and scan check and its early run, which checks its lock too: a
# run of the lock alone judges nothing where there is no lock.
#
# The parts run side by side and each logs to build/ci. A product's flow runs
# first, then its early run beside its netlist part (equivalence, placement
# and the floorplan and scan check). Thread counts are pinned to share 15
# cores: 6 for the mutant check, 3 for each early run and 4 or fewer for the
# rest. The mutant check and the early runs bound the total, so the parts
# with time to spare run niced, and the mutant check runs apart from the
# lock, design, bench and coverage checks.
CI_LOGS := $(BUILD)/ci
CI_PRODUCTS := main grade r2
CI_PARTS := mutants bench r2_bench model unit $(foreach product,$(CI_PRODUCTS),$(product)_flow $(product)_early $(product)_netlist)
CI_MAKE = $(MAKE) -k --no-print-directory FLOW_THREADS=4 SYNTH_THREADS=4 EARLY_JOBS=3

ci_mutants = signoff run signoff/$(TOP)_eco.toml --only mutants -j 6 --out $(BUILD)/signoff/ci_mutants
ci_bench = nice signoff run signoff/$(TOP)_eco.toml --only lock,design,bench,coverage -j 2 --out $(BUILD)/signoff/ci
ci_r2_bench = nice signoff run signoff/$(TOP)_r2.toml --only design,bench -j 2 --out $(BUILD)/signoff/ci_r2
ci_model = nice $(CI_MAKE) model_test
ci_unit = nice $(CI_MAKE) unit_short unit_bad survivor22_proof survivor22_proof_bad pending_guard pending_guard_bad \
  short_segment_bad reset_write_bad tree_word_bad arbiter_issue_bad
ci_main_flow = $(CI_MAKE) checks
ci_main_early = $(CI_MAKE) early_base
ci_main_netlist = nice $(CI_MAKE) equiv check_floorplan check_floorplan_bad
ci_grade_flow = $(CI_MAKE) grade_checks
ci_grade_early = $(CI_MAKE) grade_early
ci_grade_netlist = nice $(CI_MAKE) grade_equiv grade_check_floorplan
ci_r2_flow = $(CI_MAKE) r2_checks
ci_r2_early = $(CI_MAKE) r2_early
ci_r2_netlist = nice $(CI_MAKE) r2_equiv r2_check_floorplan

# The copies of the RTL are made first, since every part reads them. A part
# that failed, or did not run because its flow failed, prints its log's last
# lines at the end.
ci: $(GRADE_BUILD)/design.json $(R2_BUILD)/design.json
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) -j -k --no-print-directory $(addprefix ci_part_,$(CI_PARTS)); \
	failed=0; \
	for part in $(CI_PARTS); do \
	  grep -q '^PASS' $(CI_LOGS)/$$part.result 2>/dev/null && continue; \
	  failed=$$((failed + 1)); \
	  if [ -f $(CI_LOGS)/$$part.result ]; then echo "--- last lines of $(CI_LOGS)/$$part.log"; tail -40 $(CI_LOGS)/$$part.log; \
	  else echo "--- $$part did not run"; fi; \
	done; \
	echo "ci: $(words $(CI_PARTS)) parts side by side in $$(( $$(date +%s) - start )) s"; \
	echo "ci: $$(( $(words $(CI_PARTS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

$(foreach product,$(CI_PRODUCTS),$(eval ci_part_$(product)_early ci_part_$(product)_netlist: ci_part_$(product)_flow))

# A part's command starts with an empty MAKEFLAGS, so that the -j above reaches
# neither its make, whose product targets must run one after another, nor the
# builds inside its tools.
$(addprefix ci_part_,$(CI_PARTS)): ci_part_%:
	@start=$$(date +%s); \
	{ MAKEFLAGS= $(ci_$*); } > $(CI_LOGS)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	printf '%s  %-13s %5d s\n' $$result $* $$seconds | tee $(CI_LOGS)/$*.result; \
	exit $$status

# The grade's and the derivative's early runs read their stitched design as a
# DEF. Release 1.2's stitched design is the base layout's, which its own
# configuration judges.
EARLY_JOBS ?=
EARLY_FLAGS = $(if $(EARLY_JOBS),-j $(EARLY_JOBS))

early: $(BUILD)/scan_stitch/scan_stitch.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/early $(EARLY_FLAGS)

early_base: $(BUILD)/scan_stitch/scan_stitch.def
	signoff run signoff/$(TOP).toml --early $< $(EARLY_FLAGS)

# UNIT BENCHES
# Every bench in tests/unit, a line each. CI leaves out the tree engine check,
# which runs KEYGEN_LAYER at the 's' sets for about ten minutes.
UNIT_BENCHES = masked periph ring arbiter sigver engine tree
UNIT_SHORT = masked periph ring arbiter sigver engine

unit:
	tests/unit/run.sh $(UNIT_BENCHES)

unit_short:
	tests/unit/run.sh $(UNIT_SHORT)

# A copy of the checkout whose round unit flips bit 0 of every round constant
# must fail the ring bench, and the run with it.
unit_bad:
	rm -rf $(BUILD)/unit_bad && mkdir -p $(BUILD)/unit_bad
	git ls-files rtl tb tests/unit tests/cases model design.json | tar -cf - -T - | tar -xf - -C $(BUILD)/unit_bad
	sed -i 's/chi\[0\] ^ round_constant;/chi[0] ^ round_constant ^ 64'"'"'d1;/' $(BUILD)/unit_bad/rtl/slh_keccak_round.sv
	grep -q "round_constant ^ 64'd1;" $(BUILD)/unit_bad/rtl/slh_keccak_round.sv
	! $(BUILD)/unit_bad/tests/unit/run.sh ring > $(BUILD)/unit_bad/run.log
	cat $(BUILD)/unit_bad/run.log
	grep -q "^FAIL  ring" $(BUILD)/unit_bad/run.log

# PENDING REGISTER GUARD
# Every run of the bench on both copies of the release's RTL, with the tree
# engine monitor bound in, which fails a run when a leaf lands during a climb
# or a pending register loads. No port shows such a load, so the bad copy,
# whose pending register loads on every leaf, passes the bench and must fail
# here in its sign run.
PENDING_BAD := $(BUILD)/pending_bad

pending_guard: $(CAPTURE_RTL)/design.json $(R2_RTL)/design.json
	$(MAKE) -C tests/unit/tree bench DESIGN=$(CAPTURE_RTL)/design.json BUILD=$(abspath $(BUILD))/tree_capture
	$(MAKE) -C tests/unit/tree bench DESIGN=$(R2_RTL)/design.json BUILD=$(abspath $(BUILD))/tree_r2

pending_guard_bad: $(R2_RTL)/design.json
	rm -rf $(PENDING_BAD) && mkdir -p $(PENDING_BAD)
	cp -r $(R2_RTL)/rtl $(PENDING_BAD)/rtl
	sed -i 's/busy_q & climb_q & leaf_valid;/busy_q \& leaf_valid;/' $(PENDING_BAD)/rtl/slh_tree_engine.sv
	grep -q "assign pending_enable = rst_n & ~start & busy_q & leaf_valid;" $(PENDING_BAD)/rtl/slh_tree_engine.sv
	python3 -c "import json; d = json.load(open('$(R2_RTL)/design.json')); \
	  d['files'] = [f.replace('$(R2_RTL)/', '$(PENDING_BAD)/', 1) for f in d['files']]; \
	  json.dump(d, open('$(PENDING_BAD)/design.json', 'w'), indent=2)"
	! $(MAKE) -C tests/unit/tree bench DESIGN=$(PENDING_BAD)/design.json BUILD=$(abspath $(PENDING_BAD))/tree \
	  BENCH_RUNS=test=sign > $(PENDING_BAD)/run.log 2>&1
	grep -A1 "^test=sign:" $(PENDING_BAD)/run.log
	grep -q "^test=sign: FAIL" $(PENDING_BAD)/run.log
	grep -q "^BENCH PASS" $(PENDING_BAD)/tree/test=sign.log
	grep -q "^TREE qujing_slh_tb.dut.u_sign.u_tree.u_monitor: 16 leaves, 0 in a climb, 16 pending loads" $(PENDING_BAD)/run.log

# FAULTS PUT BACK
# Each of release 1.4.1's mended faults goes back onto a copy of the RTL, and
# the test written for it must fail there with the line given. The bench
# faults use the release's patched copy, as sign-off does.
FAULT_COPIES := $(BUILD)/faults

# $(call bench_fault,NAME,RUN,FAILURE)
define bench_fault
	rm -rf $(FAULT_COPIES)/$(1) && mkdir -p $(FAULT_COPIES)/$(1)
	cp -r $(CAPTURE_RTL)/rtl $(FAULT_COPIES)/$(1)/rtl
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FAULT_COPIES)/$(1) < tests/cases/faults/$(1).patch
	python3 -c "import json; d = json.load(open('$(CAPTURE_RTL)/design.json')); \
	  d['files'] = [f.replace('$(CAPTURE_RTL)/', '$(FAULT_COPIES)/$(1)/', 1) for f in d['files']]; \
	  json.dump(d, open('$(FAULT_COPIES)/$(1)/design.json', 'w'), indent=2)"
	! $(MAKE) -C tests/unit/tree bench DESIGN=$(FAULT_COPIES)/$(1)/design.json \
	  BUILD=$(abspath $(FAULT_COPIES))/$(1)/tree BENCH_RUNS=$(2) > $(FAULT_COPIES)/$(1)/run.log 2>&1
	grep "^$(2):" $(FAULT_COPIES)/$(1)/run.log
	grep -m1 "^ERROR at" $(FAULT_COPIES)/$(1)/tree/$(2).log
	grep -q "^$(2): FAIL" $(FAULT_COPIES)/$(1)/run.log
	grep -q "$(3)" $(FAULT_COPIES)/$(1)/tree/$(2).log
endef

short_segment_bad: $(CAPTURE_RTL)/design.json
	$(call bench_fault,short_segment_node_end,test=short_nodes,^ERROR at .*command 2 VERIFY_LAYER set 1: ERROR is 0)

reset_write_bad: $(CAPTURE_RTL)/design.json
	$(call bench_fault,command_write_at_core_reset,test=reset_write,^ERROR at .*taken 0 core cycles from the first control edge of a core reset that starts at a control edge: no interrupt)

tree_word_bad: $(CAPTURE_RTL)/design.json
	$(call bench_fault,tree_word_write,test=tree_words,^ERROR at .*TREE_HI written alone after VERIFY_FORS: TREE_LO reads 82fe16a7)

# The arbiter bench reads rtl/ as the other unit benches do.
arbiter_issue_bad:
	rm -rf $(FAULT_COPIES)/arbiter_issue_multi_grant && mkdir -p $(FAULT_COPIES)/arbiter_issue_multi_grant
	cp -r rtl $(FAULT_COPIES)/arbiter_issue_multi_grant/rtl
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FAULT_COPIES)/arbiter_issue_multi_grant \
	  < tests/cases/faults/arbiter_issue_multi_grant.patch
	! ARBITER_RTL=$(abspath $(FAULT_COPIES))/arbiter_issue_multi_grant/rtl \
	  ARBITER_BUILD=$(abspath $(FAULT_COPIES))/arbiter_issue_multi_grant/build \
	  tests/unit/arbiter/run.sh > $(FAULT_COPIES)/arbiter_issue_multi_grant/run.log 2>&1
	grep -m1 "^FAIL" $(FAULT_COPIES)/arbiter_issue_multi_grant/run.log
	grep "^arbiter:" $(FAULT_COPIES)/arbiter_issue_multi_grant/run.log
	grep -q "^FAIL cycle 0: JOB_F at level 1 beside JOB_T at level 0: the issue bus carries JOB_T" \
	  $(FAULT_COPIES)/arbiter_issue_multi_grant/run.log

# The tree engine check's own runs, a KEYGEN_LAYER at every set among them,
# on the RTL of the product that CHECK_DESIGN describes (r2_tree_check for the
# derivative, whose pending register is in use). A failure stays open where
# tb/pending lists it.
tree_check: FORCE
	$(call own_check,tree_engine,$(MAKE) --no-print-directory -C tests/unit/tree run DESIGN=$(CHECK_DESIGN) \
	  BUILD=$(abspath $(BUILD))/tree_check $(if $(filter r2,$(GRADE)),PENDING_USED=1))

# MODEL AND CASES
cases:
	python3 model/gen_cases.py

model_test:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan_swap $(BUILD)/global_place \
	  $(BUILD)/scan_stitch $(BUILD)/place $(BUILD)/cts $(BUILD)/eco $(BUILD)/route $(BUILD)/fill $(BUILD)/final \
	  $(BUILD)/handoff $(BUILD)/check $(BUILD)/equiv

include scripts/checks.mk

# MUTANT PROOFS
# Survivor 22 of the sign-off's draw over all modules goes onto a copy of
# the release's RTL, and the input stream port built from that copy must
# equal the unchanged RTL. The same change on bit 9 must fail, at the port
# ready.
SURVIVOR22_PATCH ?= tests/mutants/survivor22.patch
SURVIVOR22 ?= $(BUILD)/survivor22

.PHONY: survivor22_proof survivor22_proof_bad

survivor22_proof: $(CAPTURE_RTL)/design.json
	rm -rf $(SURVIVOR22) && mkdir -p $(SURVIVOR22)/mutant
	cp -r $(CAPTURE_RTL)/rtl $(SURVIVOR22)/mutant/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(SURVIVOR22)/mutant < $(SURVIVOR22_PATCH)
	$(call module_proof,$(SURVIVOR22)/proof,slh_stream_in,clk,$(CAPTURE_FILES),$(addprefix $(SURVIVOR22)/mutant/,$(RTL_FILES)),survivor 22)

survivor22_proof_bad:
	mkdir -p $(BUILD)
	! $(MAKE) --no-print-directory survivor22_proof SURVIVOR22_PATCH=tests/mutants/survivor22_bit9.patch \
	  SURVIVOR22=$(BUILD)/survivor22_bit9 > $(BUILD)/survivor22_bit9.log 2>&1
	grep "^survivor 22:" $(BUILD)/survivor22_bit9.log
	grep -q "^survivor 22: not equivalent at s_axis_tready, next state of tready_q differs" $(BUILD)/survivor22_bit9.log
