set corners {SS FF}
source flow/setup.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
set late_sdc $::env(SDC_AFTER_PARASITICS)
if {!$late_sdc} {
  read_sdc $::env(SDC_DIR)/shift.sdc
}
source flow/parasitics.tcl
if {$late_sdc} {
  estimate_parasitics -placement
  read_sdc $::env(SDC_DIR)/shift.sdc
}
set_propagated_clock [all_clocks]

# SHIFT MODE HOLD
# The functional constraints take scan_in as a false path, so only the shift
# mode times hold from the ports into the chain heads, whose clocks come
# later than the mean that the port delays count from. The chain links were
# repaired with the functional paths after the tree, and their checks are the
# same in this mode, so the repair aims at the tree stage's margin. Routing
# took 13 ps of hold from a scan_in path in F3b, so here scan_in may change
# earlier by SHIFT_HOLD_MARGIN, on those 16 paths alone.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk_scan]
set_input_delay {*}$tester -min -$::env(SHIFT_HOLD_MARGIN) [get_ports {scan_in[*]}]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -hold_missed_only
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
foreach corner $corners {
  report_check_types -scenes $corner -max_delay -min_delay > $out/checks_$corner.txt
}
report_checks -path_delay min -scenes SS -fields {slew cap fanout} > $out/worst.txt

# CHECKPOINT
write_db $out/eco.odb
write_def $out/eco.def
