# SYNTHESIS
SYNTHESIS = gatesyn tools/synth.tcl

# LAYOUT
LAYOUT = laypnr -no_init -no_splash -threads $(FLOW_THREADS) -exit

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
