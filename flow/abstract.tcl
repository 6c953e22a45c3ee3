set corner $::env(CORNER)
set mode $::env(MODE)
set corners [list $corner]
source flow/setup.tcl
set out $::env(HANDOFF_DIR)
read_db $::env(INPUT_DB)

# ABSTRACT AND NETLIST
# Extraction drops the router's patches, so these come before it.
if {$corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/qujing_slh.lef
  write_verilog $out/qujing_slh.v
}

# PARASITICS
# The functional run of each corner extracts, and the shift run reads its file.
source flow/parasitics.tcl
set spef $out/qujing_slh_$corner.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# HAND-OFF CONSTRAINTS
# Only the clocks and port budgets are read. The top brings its own drivers,
# loads and derates, and a driver here would be counted into every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/clocks_$mode.sdc
read_sdc $::env(SDC_DIR)/ports_$mode.sdc
set_propagated_clock [all_clocks]
if {$corner eq "SS"} {
  write_sdc $out/qujing_slh_$mode.sdc
}

# TIMING VIEW
# The library takes the product's name, so a chip flow that reads the models
# of two products can tell them apart. The cell stays qujing_slh.
write_timing_model -library_name $::env(LIBRARY_NAME)_${mode}_$corner $out/qujing_slh_${mode}_$corner.lib
