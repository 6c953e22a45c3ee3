source flow/setup.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_DIR)/func.sdc
source flow/parasitics.tcl

# PORT BUFFERS
# Each port that switches meets one buffer next to its pin, so that the
# block's timing at its edge does not depend on the logic behind it. The
# clock keeps its tree's root. The port buffering passes over scan_mode,
# which case analysis holds in this mode, and the scan outputs, whose gates
# are kept as drawn, so they get theirs one by one.
buffer_ports -inputs -outputs
insert_buffer -net scan_mode -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name scan_mode_port -net_name scan_mode_buffered
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  insert_buffer -net "scan_out\[$chain\]" -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name scan_out_port_$chain \
    -net_name scan_out_gated_$chain
}

# A port is buffered when its net reaches one cell and that cell is a buffer
# or a delay cell.
set unbuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk_core"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] > 1 || !([string match BUF* [$master getName]] || [string match HB* [$master getName]])} {
    if {![string match TIE* [$master getName]]} {
      lappend unbuffered [$bterm getName]
    }
  }
}
set report [open $out/port_buffers.txt w]
puts $report "ports without a buffer of their own: [llength $unbuffered]"
foreach name $unbuffered { puts $report "  $name" }
close $report
puts "place: [llength $unbuffered] ports without a buffer of their own"

# Repair could rebuild a port's buffer into the logic behind it, or pad the
# port's own net for hold. With PORT_NETS_KEPT set, every buffered port's
# net is kept as it is.
if {$::env(PORT_NETS_KEPT)} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] eq "SIGNAL" && [$bterm getName] ne "clk_core" && [$bterm getName] ni $unbuffered
        && [llength [$net getITerms]] > 0} {
      $net setDoNotTouch 1
    }
  }
}

# DESIGN REPAIR
# Slew and load are repaired with scan_mode free: held by case analysis, its
# net is left unrepaired, while sign-off judges its slew all the same.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
detailed_placement

# TIMING REPAIR
# Timing is repaired at the slow corner with ideal clocks, the scan flops and
# clock gates in place, and the derates and uncertainty of the constraints.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $out/wns.txt
report_tns >> $out/wns.txt
report_design_area >> $out/wns.txt
report_checks -path_delay max -group_path_count 20 -format end > $out/endpoints.txt
report_checks -path_delay max -fields {slew cap fanout} > $out/worst.txt

# The ring's size follows ROUND_UNITS, so the last unit is found by name.
set last_unit 0
while {[llength [get_cells -quiet "u_ring.gen_unit\[[expr {$last_unit + 1}]\].u_unit.gen_lane*"]]} {
  incr last_unit
}
set unit0 [get_cells "u_ring.gen_unit\[0\].u_unit.gen_lane*"]
set last [get_cells "u_ring.gen_unit\[$last_unit\].u_unit.gen_lane*"]
report_checks -path_delay max -from $last -to $unit0 -fields {slew cap fanout} > $out/ring_loop.txt
report_checks -path_delay max -from [get_cells {u_nb0.u_macro u_nb1.u_macro}] -to $unit0 \
  -fields {slew cap fanout} > $out/node_read.txt
report_checks -path_delay max -to [get_cells {u_ring.digest_q* u_ring.message_digest_q*}] \
  -fields {slew cap fanout} > $out/digest_capture.txt
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -format end > $out/ports.txt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -format end >> $out/ports.txt
report_checks -path_delay max -from [all_inputs] -fields {slew cap fanout} >> $out/ports.txt
report_checks -path_delay max -to [all_outputs] -fields {slew cap fanout} >> $out/ports.txt

# CHECKPOINT
write_db $out/place.odb
write_def $out/place.def
