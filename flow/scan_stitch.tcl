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

# CLOCK GATE OF EACH FLOP
# A link between flops behind different clock gates, or on different leaves
# of one tree, carries the skew between them into its hold check. The gate
# is known before the tree is built: the first integrated clock gate above
# the flop's clock pin, or the root for the ungated tree.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_gate {net} {
  for {set step 0} {$step < 64} {incr step} {
    set source [driver $net]
    if {$source eq ""} {
      return root
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return root
    }
    set net [[$inst findITerm A] getNet]
  }
  return root
}

# Index of a point along a Hilbert curve over a square grid of 2^order cells
# a side. Points close on the curve are close on the die, and the curve
# leaves a compact patch of the die fewer times than rows do, so
# neighbours in a chain tend to share the leaf that the tree later builds
# for their patch.
proc hilbert {x y order} {
  set index 0
  for {set side [expr {1 << ($order - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set right [expr {($x & $side) ? 1 : 0}]
    set up [expr {($y & $side) ? 1 : 0}]
    incr index [expr {$side * $side * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# SCAN FLOPS BY CLOCK GATE AND CURVE
# Each gate's flops follow one another along the curve, one cell row a grid
# step. The groups are taken in the order in which the curve first reaches
# them.
set step [expr {round(0.27 * $dbu)}]
set order 1
while {(1 << $order) * $step < max([[$block getDieArea] dx], [[$block getDieArea] dy])} {
  incr order
}
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set gate [clock_gate [[$inst findITerm CLK] getNet]]
  dict lappend groups $gate [list [hilbert [expr {$x / $step}] [expr {$y / $step}] $order] [$inst getName] $inst]
}
set firsts {}
dict for {gate members} $groups {
  set members [lsort -integer -index 0 $members]
  dict set groups $gate $members
  lappend firsts [list [lindex $members 0 0] $gate]
}
set flops {}
foreach first [lsort -integer -index 0 $firsts] {
  lappend flops {*}[dict get $groups [lindex $first 1]]
}
puts "scan stitch: [dict size $groups] clock gate groups"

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
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] scan_link_[$inst getId]]
  }

  # The tail replaces the tie that holds the output gate in the netlist.
  set tail_input [$tail_gate findITerm A]
  $tail_input disconnect
  $tail_input connect $previous

  puts $report [format "%d %d %s %s" $chain $length [lindex $members 0 1] [lindex $members end 1]]
  foreach member $members {
    puts $report "  [lindex $member 1]"
  }
}
close $report
puts "scan stitch: $total flops in $chains chains"

# CHECKPOINT
write_db $out/scan_stitch.odb
write_def $out/scan_stitch.def
write_verilog $out/qujing_slh.v
