source flow/setup.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# An output that the netlist leaves open gets a net of its own.
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS IN ROW ORDER
# Flops are taken in bands of rows, west to east and back again, so that
# neighbours in a chain are neighbours on the die.
set band [expr {round(5.4 * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key [$inst getName] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# CHAINS
# The flops are cut into equal runs, the first runs one flop longer where
# they do not divide evenly.
set chains $::env(SCAN_CHAINS)
set total [llength $flops]
set report [open $out/chains.txt w]
puts $report "chain length head tail"
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set head_gate [$block findInst "u_clocks.g_chain\[$chain\].u_scan_in_gate"]
  set tail_gate [$block findInst "u_clocks.g_chain\[$chain\].u_scan_out_gate"]
  set previous [output_net [$head_gate findITerm Y] scan_head_$chain]
  foreach member $members {
    set inst [lindex $member 3]
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] scan_link_[$inst getId]]
  }

  # The tail replaces the tie that holds the output gate in the netlist.
  set tail_input [$tail_gate findITerm A]
  $tail_input disconnect
  $tail_input connect $previous

  puts $report [format "%d %d %s %s" $chain $length [lindex $members 0 2] [lindex $members end 2]]
  foreach member $members {
    puts $report "  [lindex $member 2]"
  }
}
close $report
puts "scan stitch: $total flops in $chains chains"

# CHECKPOINT
write_db $out/scan_stitch.odb
write_def $out/scan_stitch.def
write_verilog $out/qujing_slh.v
