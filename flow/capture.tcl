source flow/setup.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# GATES THAT MOVE
# The control clock's gate stays on scan_mode, and so does every gate that
# clocks a macro, because the SRAMs are neither scanned nor accessed in scan
# mode. Every other gate is a register bank's and takes the scan enable.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock may pass buffers between a gate and its macro.
proc clocks_macro {iterm} {
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[$master isBlock]} {
        return 1
      }
      if {[string match BUF* [$master getName]]} {
        lappend nets [[[$load getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

set moving {}
set kept {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[$inst getName] eq "u_clocks.u_ctrl_clock.u_icg" || [clocks_macro [$inst findITerm GCLK]]} {
    lappend kept [$inst getName]
  } else {
    lappend moving $inst
  }
}
puts "capture eco: [llength $moving] bank gates move, [llength $kept] stay on scan_mode: [lsort $kept]"
if {[llength $kept] != 7} {
  error "expected the control clock gate and six SRAM gates to stay, found [llength $kept]"
}

# SCAN ENABLE NETWORK
# Its last nets are those that reach the scan flops' SE pins. Each moved gate
# joins the one with a scan flop nearest to it, so that its new wire is short.
set enable_pins {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    error "scan flop [$inst getName] has no scan enable"
  }
  lappend enable_pins [list {*}[pin_center $iterm] $net]
}
puts "capture eco: [llength $enable_pins] scan flop enables"

# The global router follows every connection made from here on.
global_route -start_incremental
set scan_mode_nets {}
set added {}
set report [open $out/moved_gates.txt w]
puts $report "gate old_net new_net distance_um"
foreach gate $moving {
  set iterm [$gate findITerm SE]
  set old_net [$iterm getNet]
  lassign [pin_center $iterm] x y
  set best ""
  set best_distance 1e12
  foreach pin $enable_pins {
    lassign $pin px py net
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $iterm disconnect
  $iterm connect $best
  dict set scan_mode_nets [$old_net getName] $old_net
  dict set added [$best getName] $best
  puts $report [format "%s %s %s %.3f" [$gate getName] [$old_net getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
close $report

# NETS LEFT WITHOUT LOADS
# A scan_mode buffer that fed only bank gates keeps its place and its input,
# and its output net goes, so it drives nothing.
set emptied {}
dict for {name net} $scan_mode_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      lappend emptied "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    }
    dict unset scan_mode_nets $name
    odb::dbNet_destroy $net
  }
}
puts "capture eco: [dict size $added] scan enable nets take gates, [dict size $scan_mode_nets] scan_mode nets lose some"
puts "capture eco: [llength $emptied] buffers left without loads: [lsort $emptied]"

# ROUTING
# Only the nets whose pins changed lose their wires. The old wires of a
# scan_mode net still reach the moved gates' pins, so they go as well.
set rerouted 0
foreach net [concat [dict values $added] [dict values $scan_mode_nets]] {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "capture eco: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antenna.txt
check_placement -verbose

# CHECKPOINT
write_db $out/capture.odb
write_def $out/capture.def
