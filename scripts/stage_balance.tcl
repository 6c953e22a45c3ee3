source flow/setup.tcl

# DESIGN
set design $::env(DESIGN)
if {![file exists $design]} {
  puts "stage balance: error: no database $design"
  exit 1
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_def $design
}
read_sdc $::env(SDC_DIR)/func.sdc
source flow/parasitics.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# ROUND UNITS
set units 0
while {[llength [get_cells -quiet "u_ring.gen_unit\[$units\].u_unit.gen_lane*"]]} {
  incr units
}
if {$units == 0} {
  puts "stage balance: error: no state registers of round unit 0"
  exit 1
}

# STAGE DELAYS
# A stage runs from unit k's state registers through its round to the
# registers of unit k+1. The last stage closes the loop into unit 0 and so
# also holds the input mux. Its delay is the data arrival less the launch
# clock's arrival, so setup time and uncertainty are left out.
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set delays {}
for {set unit 0} {$unit < $units} {incr unit} {
  set next [expr {($unit + 1) % $units}]
  set from [get_cells "u_ring.gen_unit\[$unit\].u_unit.gen_lane*"]
  set to [get_cells "u_ring.gen_unit\[$next\].u_unit.gen_lane*"]
  set report $report_dir/stage_$unit.txt
  report_checks -path_delay max -from $from -to $to -digits 2 > $report

  set text [read [open $report]]
  if {![regexp -line {([-0-9.]+)\s+clock network delay} $text -> launch]
      || ![regexp -line {([-0-9.]+)\s+data arrival time} $text -> arrival]
      || ![regexp -line {^Startpoint: (\S+)} $text -> start]
      || ![regexp -line {^Endpoint: (\S+)} $text -> end]} {
    puts "stage balance: error: no path from unit $unit to unit $next in $report"
    exit 1
  }
  set delay [expr {$arrival - $launch}]
  lappend delays $delay
  set through [expr {$next == 0 ? "round and input mux" : "round"}]
  puts [format "stage balance: unit %d to unit %d (%s): %.1f ps, %s to %s" $unit $next $through $delay $start $end]
}

# BALANCE
# The round units must lie within 100 ps of one another at the slow corner.
set limit 100.0
set spread [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
puts [format "stage balance: %d units, spread %.1f ps (limit %.0f ps)" $units $spread $limit]
if {$spread > $limit} {
  puts "stage balance: FAIL"
  exit 1
}
puts "stage balance: pass"
