set corners {SS FF}
source flow/setup.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
set late_sdc $::env(SDC_AFTER_PARASITICS)
if {!$late_sdc} {
  read_sdc $::env(SDC_DIR)/func.sdc
}
source flow/parasitics.tcl
if {!$late_sdc} {
  set_propagated_clock [all_clocks]
}

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $out/congestion.rpt

estimate_parasitics -global_routing
if {$late_sdc} {
  read_sdc $::env(SDC_DIR)/func.sdc
  set_propagated_clock [all_clocks]
}
foreach corner $corners {
  report_check_types -scenes $corner -max_delay -min_delay > $out/global_route_$corner.txt
}

# REPAIR ON GLOBAL ROUTES
# Wire estimates from the routes replace those from placement. Setup goes
# first, because its sizing moves hold, and hold is repaired last, once, to
# the margin that must survive extraction. Ends that meet the margin are not
# padded: in F3 one end missed a 3 ps margin here, and padding took 1,318
# buffers.
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -hold_missed_only
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt

estimate_parasitics -global_routing
foreach corner $corners {
  report_check_types -scenes $corner -max_delay -min_delay > $out/repaired_$corner.txt
}
unset_case_analysis [get_ports scan_mode]
foreach corner $corners {
  report_check_types -scenes $corner -max_slew -max_capacitance >> $out/repaired_$corner.txt
}
set_case_analysis 0 [get_ports scan_mode]
report_checks -path_delay max -scenes SS -fields {slew cap fanout} > $out/repaired_worst.txt
report_checks -path_delay min -scenes FF -fields {slew cap fanout} >> $out/repaired_worst.txt

# ANTENNAS
# The kit has no diode cell, so a violation can only be mended by a jumper.
if {[check_antennas -report_file $out/antenna_global.txt]} {
  repair_antennas "" -jumper_only
}

# DETAILED ROUTE
detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antenna.txt

# CHECKPOINT
write_db $out/route.odb
write_def $out/route.def
