set corner $::env(CORNER)
set corners [list $corner]
source flow/setup.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT_DB)

# DATABASE AND NETLIST
# The slow corner's run also writes what does not depend on the corner.
# Extraction drops the router's patches, so these come before it.
if {$corner eq "SS"} {
  write_db $out/qujing_slh.odb
  write_def $out/qujing_slh.def
  write_verilog $out/qujing_slh.v
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
set late_sdc $::env(SDC_AFTER_PARASITICS)
if {!$late_sdc} {
  read_sdc $::env(SDC_DIR)/func.sdc
}
source flow/parasitics.tcl
if {!$late_sdc} {
  set_propagated_clock [all_clocks]
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/qujing_slh_$corner.spef
read_spef $out/qujing_slh_$corner.spef
if {$late_sdc} {
  read_sdc $::env(SDC_DIR)/func.sdc
  set_propagated_clock [all_clocks]
}

# REPORTS
report_check_types -max_delay -min_delay > $out/checks_$corner.txt
unset_case_analysis [get_ports scan_mode]
report_check_types -max_slew -max_capacitance >> $out/checks_$corner.txt
set_case_analysis 0 [get_ports scan_mode]
report_clock_latency > $out/latency_$corner.txt
report_checks -path_delay max -fields {slew cap fanout} > $out/worst_$corner.txt
report_checks -path_delay min -fields {slew cap fanout} >> $out/worst_$corner.txt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end > $out/endpoints_$corner.txt
