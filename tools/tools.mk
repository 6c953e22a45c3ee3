# SYNTHESIS
SYNTHESIS = gatesyn tools/synth.tcl

# A constraint line that synthesis cannot run is only a warning there, and a
# netlist built without its clock looks like any other, so the build stops.
synthesis_log_check = ! grep -m5 "SDC-002" $(1)

# LAYOUT
LAYOUT = laypnr -no_init -no_splash -threads $(FLOW_THREADS) -exit
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# PICTURES
VIEWER = openroad -no_init -no_splash -threads 4 -exit

# EQUIVALENCE
# The checker refuses inputs in its working folder and paths through links,
# so each job runs in the real folder with its inputs one level below. The
# reference holds x where the RTL reads past a vector's end, so an x there
# may take any value, and both resets are held for their minimum length.
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
  INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

comma := ,
space := $(subst ,, )

# $(call equivalence,FOLDER,NETLIST,STAGES)
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist.v
	gatesyn ref --top qujing_slh $(addprefix --lib ,$(EQUIV_LIBS)) \
	  -o $(1)/in/reference.v --findings $(1)/in/findings.txt $(RTL_FILES)
	stages=$$(realpath $(3)) && cd $$(realpath $(1)) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: qujing_slh"; \
	  echo "verilog_design2_top: qujing_slh"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "reset: {rst_core_n: 0, rst_ctrl_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "hints: ['$$stages']"; \
	  echo "budget_wall_s: 3600"; \
	  echo "threads: 4"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; \
	} > job.yaml && eqcheck --config job.yaml
endef

# MODULE PROOFS
# One module is synthesized alone as synth.tcl does it, at the core clock's
# period in place of the top's constraints. Its netlist is proved register
# by register against the candidate sources and then against the reference
# sources, so the checker alone shows the two sources equal. The kit's flops
# have QN only, so a register must be free to pair with its twin's
# complement. Only two full proofs exit 0, and the last line starts with
# LABEL and gives the verdict against the reference.
MODULE_LIBS = $(filter-out %/fakeram7_256x256.lib %/fakeram_256x64.lib,$(EQUIV_LIBS)) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
MODULE_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef fakeram_256x64.lef)

define module_proof_verdict
import json, sys
label, status = sys.argv[1], int(sys.argv[2])
try:
    report = json.load(open("report.json"))
except (OSError, ValueError):
    print(f"{label}: no verdict, the checker ended with exit {status} and wrote no report")
    sys.exit(1)
points = report["comparison"]
compared, comparable = points["compare_points_compared"], points["compare_points_comparable"]
left = sum(d["compare_points"][k] for d in report["designs"] for k in ("open", "agreed_open", "broken"))
if status == 0 and report["end"] == "pass" and compared == comparable > 0 and left == 0:
    paired = report["registers"]["paired"]
    seconds = report["resources"]["wall_s"]
    print(f"{label}: equivalent, full proof of {compared} of {comparable} compare points, {paired} registers paired, {seconds:.1f} s")
    sys.exit(0)
if status == 1 and report["end"] == "fail":
    ports = ", ".join(d["golden"] for d in points["differences"])
    registers = ", ".join(f["candidate"].split("$$")[0] for f in report["diagnosis"]["failing"])
    print(f"{label}: not equivalent at {ports}, next state of {registers} differs, {compared} compare points")
else:
    why = report["why"] or report["verdict"]
    print(f"{label}: undecided, {why} (exit {status}), {compared} of {comparable} compare points")
sys.exit(1)
endef
export module_proof_verdict

# $(call module_proof_job,FOLDER,TOP,CLOCK,SOURCES,LABEL)
define module_proof_job
	mkdir -p $(1)/in && cp $(1)/../netlist.v $(1)/in/netlist.v
	gatesyn ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  -o $(1)/in/reference.v --findings $(1)/in/findings.txt $(4) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	cd $$(realpath $(1)) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(2)"; \
	  echo "verilog_design2_top: $(2)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "registers: paired"; \
	  echo "polarity: either"; \
	  echo "controls: plain"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(3)]"; \
	  echo "hints: ['$$(realpath ../stages)']"; \
	  echo "budget_wall_s: 600"; \
	  echo "threads: 4"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; \
	} > job.yaml && { eqcheck --config job.yaml > checker.log 2>&1; python3 -c "$$module_proof_verdict" "$(5)" $$?; }
endef

# $(call module_proof,FOLDER,TOP,CLOCK,REFERENCE FILES,CANDIDATE FILES,LABEL)
define module_proof
	rm -rf $(1) && mkdir -p $(1)
	gatesyn -e "set_thread_count 4; \
	  $(foreach lib,$(MODULE_LIBS),read_liberty $(lib);) $(foreach lef,$(MODULE_LEFS),read_lef $(lef);) \
	  set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDF* ICG* DHL* DLL* DFFASRHQN*}; \
	  set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}; \
	  read_rtl -top $(2) $(5); \
	  set_register_policy keep; set_keep_registers; set_design_rules -same_polarity; \
	  synthesize -effort medium -period 941 -stages $(1)/stages; \
	  write_netlist -flat $(1)/netlist.v" > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
$(call module_proof_job,$(1)/own,$(2),$(3),$(5),$(6) (netlist against its own sources))
$(call module_proof_job,$(1)/reference,$(2),$(3),$(4),$(6))
endef
