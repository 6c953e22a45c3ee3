set corners {SS FF}
source flow/setup.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_DIR)/func.sdc
source flow/parasitics.tcl

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# far from the registers. Their clock pins leave the net for the build and
# join the register tree after it. Where a clock gate drives an SRAM's clock
# pin, the gate's own clock pin takes that place and the gate stays wired to
# the macro.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set sram_clock_pins {}
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set source [expr {$net eq "NULL" ? "" : [driver $net]}]
  if {$source ne "" && [string match ICG* [[[$source getInst] getMaster] getName]]} {
    set pin [[$source getInst] findITerm CLK]
  }
  $pin disconnect
  lappend sram_clock_pins $pin
  lappend srams $inst
}

# SRAM GATES AT THE MACRO
# The clock gates of the SRAMs that SRAM_GATES_AT_PIN names move beside the
# macro's clock pin, just outside the halo, before the tree is built. Left
# where placement put it, a gate 36 um from the pin clocked NB1 35 ps late
# through its wire alone, and hold into the macro took long buffer chains.
if {[llength $::env(SRAM_GATES_AT_PIN)]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach pin $sram_clock_pins sram_inst $srams {
    set gate [$pin getInst]
    if {$gate eq $sram_inst || [$sram_inst getName] ni $::env(SRAM_GATES_AT_PIN)} continue
    lassign [[$sram_inst findITerm clk] getAvgXY] found x y
    set macro [$sram_inst getBBox]
    set side [expr {$x > ([$macro xMin] + [$macro xMax]) / 2 ? 1 : -1}]
    set gate_x [expr {$x + $side * round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
    set gate_y [expr {min($y, [[$block getCoreArea] yMax] - [[$gate getMaster] getHeight])}]
    $gate setLocation [expr {$side > 0 ? $gate_x : $gate_x - [[$gate getMaster] getWidth]}] $gate_y
    puts [format "cts: %s moved beside %s" [$gate getName] [$sram_inst getName]]
  }
  detailed_placement
}

# CLOCK TREE
# The tree is built at the slow corner, the first one loaded.
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SLEW)
report_cts -out_file $out/tree.txt

# SRAMS ON THE REGISTER TREE
# The ungated leaves are found from the root through buffers alone. An SRAM
# clock pin loads 25 fF, as much as a full leaf, so each SRAM gets a buffer of
# the kind of the leaf buffer nearest its pin, fed from the same branch and
# placed just outside the halo, or at the clock gate in front of the macro.
set leaves {}
set queue [list [$block findNet clk_core]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[[$inst getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
}

set dbu [$block getDbUnitsPerMicron]
set sram_buffers {}
foreach pin $sram_clock_pins sram_inst $srams {
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set nearest_distance inf
  foreach net $leaves {
    lassign [[driver $net] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  set leaf_buffer [[driver $nearest] getInst]
  $pin connect [[$leaf_buffer findITerm A] getNet]

  set sram [$sram_inst getName]
  set load [$pin getInst]
  if {$load eq $sram_inst} {
    set macro [$sram_inst getBBox]
    set side [expr {$x > ([$macro xMin] + [$macro xMax]) / 2 ? 1 : -1}]
    set location [list [expr {double($x) / $dbu + $side * ($::env(MACRO_HALO) + 1.0)}] [expr {double($y) / $dbu}]]
  } else {
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [list [$load getName]/[[$pin getMTerm] getName]] \
    -location $location -buffer_name ${sram}_clock -net_name ${sram}_clock
  lappend sram_buffers [[driver [$pin getNet]] getInst]
  puts [format "cts: %s beside %s, %.1f um from the pin" [$load getName] [$leaf_buffer getName] \
    [expr {$nearest_distance / $dbu}]]
}

# SMALL GATED CLOCKS
# A clock gate with only a few registers can be left driving them without a
# buffer, which sign-off does not take as a tree.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_SL -buffer_name [$inst getName]_tree
    puts "cts: buffer added behind [$inst getName]"
  }
}
detailed_placement

# CONSTRAINTS ON THE TREE
# Port delays now count from the mean arrival at the registers, which the
# constraints find once the tree is marked built.
set ::clock_tree_built 1
if {$::env(SDC_AFTER_PARASITICS)} {
  estimate_parasitics -placement
}
read_sdc $::env(SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# EARLY SRAM CLOCKS
# The macros hold their inputs 50 ps past the clock edge, so the short paths
# into them took long hold chains while the macros were clocked with the
# registers around them. Each SRAM's clock buffer moves up the tree one
# branch at a time, clocking the macro earlier, while the setup slack into
# the macro (and into its clock gate's enable, if it has one) stays above
# SRAM_SETUP_KEEP and the clock comes at most SRAM_MAX_ADVANCE earlier, both
# at the slow corner. A tap buffer in front of the macro's own buffer makes
# the climb and stands beside the driver of the branch that it taps, so the
# wire to the macro hangs on the tap buffer: hung on the branches, it made 420
# of the 568 port registers later than sign-off allows around the mean. A
# step is taken back unless it clocks the macro earlier (or one of the next
# SRAM_CLIMB_LOOKAHEAD steps does), if any register leaf
# comes later by more than SRAM_LEAF_SLIP, or if the worst setup slack of the
# design falls by more than that below where it stood (or below
# SRAM_SETUP_KEEP, if lower).
# Paths out of the macros gain the time, and their 218 ps from clock to
# output keep hold there.
proc setup_into {sram pin} {
  set slack inf
  foreach iterm [concat [$sram getITerms] [[$pin getInst] getITerms]] {
    set port [$iterm getMTerm]
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$port getSigType] ne "SIGNAL"} continue
    if {[$port getName] in {clk CLK}} continue
    set name [[$iterm getInst] getName]/[$port getName]
    set slack [expr {min($slack, [get_property [get_pins $name] slack_max])}]
  }
  return $slack
}

proc clock_arrival {sram} {
  return [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
}

proc leaf_arrivals {leaves} {
  set arrivals {}
  foreach net $leaves {
    set source [driver $net]
    lappend arrivals [get_property [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]] arrival_max_rise]
  }
  return $arrivals
}

# Every net that clocks registers, behind a gate or not.
set register_leaves [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || $clock eq ""} continue
  set net [$clock getNet]
  if {$net ne "NULL" && [driver $net] ne ""} {
    dict set register_leaves [$net getName] $net
  }
}
set register_leaves [dict values $register_leaves]

proc leaves_slipped {leaves before} {
  foreach arrival [leaf_arrivals $leaves] reference $before {
    if {$arrival > $reference + $::env(SRAM_LEAF_SLIP)} {
      return 1
    }
  }
  return 0
}

# With SRAM_CLIMB_AFTER_REPAIR the setup paths are repaired first, so a
# deep path into a macro that repair can mend does not hold its clock back.
if {[info exists ::env(SRAM_CLIMB_AFTER_REPAIR)] && $::env(SRAM_CLIMB_AFTER_REPAIR)} {
  repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
  detailed_placement
  estimate_parasitics -placement
}

set design_floor [expr {min([worst_slack -max], $::env(SRAM_SETUP_KEEP)) - $::env(SRAM_LEAF_SLIP)}]
set leaf_start [leaf_arrivals $register_leaves]
foreach buffer $sram_buffers pin $sram_clock_pins sram $srams {
  set slack [setup_into $sram $pin]
  set start [clock_arrival $sram]
  set arrival $start
  set branch [[$buffer findITerm A] getNet]
  set name [$sram getName]
  set tap [insert_buffer -buffer_cell [[$buffer getMaster] getName] -load_pins [list [$buffer getName]/A] \
    -buffer_name ${name}_tap -net_name ${name}_tap]
  set tap [$block findInst [get_property $tap full_name]]
  set input [$tap findITerm A]
  set steps 0
  set pending 0
  set kept_net [$input getNet]
  set kept_place [$tap getLocation]
  while {1} {
    set source [driver [$input getNet]]
    if {$source eq "" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
      if {$pending} {
        $input disconnect
        $input connect $kept_net
        $tap setLocation {*}$kept_place
      }
      break
    }
    set above [[[$source getInst] findITerm A] getNet]
    $input disconnect
    $input connect $above
    $tap setLocation {*}[[$source getInst] getLocation]
    estimate_parasitics -placement
    set tried_slack [setup_into $sram $pin]
    set tried_arrival [clock_arrival $sram]
    set stop ""
    if {$tried_arrival >= $arrival && $pending < $::env(SRAM_CLIMB_LOOKAHEAD)} {
      incr pending
      continue
    }
    if {$tried_arrival >= $arrival} {
      set stop "no earlier"
    } elseif {$tried_slack < $::env(SRAM_SETUP_KEEP)} {
      set stop "setup into it"
    } elseif {$start - $tried_arrival > $::env(SRAM_MAX_ADVANCE)} {
      set stop "advance"
    } elseif {[worst_slack -max] < $design_floor} {
      set stop "design slack"
    } elseif {[leaves_slipped $register_leaves $leaf_start]} {
      set stop "leaf slipped"
    }
    if {$stop ne ""} {
      puts "cts: [$sram getName] stops after $steps branches: $stop"
      $input disconnect
      $input connect $kept_net
      $tap setLocation {*}$kept_place
      break
    }
    set slack $tried_slack
    set arrival $tried_arrival
    incr steps [expr {$pending + 1}]
    set pending 0
    set kept_net [$input getNet]
    set kept_place [$tap getLocation]
  }

  # Without a step the tap buffer only adds delay, so it goes again.
  if {!$steps} {
    set tap_net [[$tap findITerm Y] getNet]
    [$buffer findITerm A] disconnect
    $input disconnect
    [$tap findITerm Y] disconnect
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
    [$buffer findITerm A] connect $branch
  }
  estimate_parasitics -placement
  puts [format "cts: %s clocked %.1f ps earlier, %d branches up, setup into it %.1f ps" $name \
    [expr {$start - $arrival}] $steps $slack]
}
detailed_placement
estimate_parasitics -placement

# CLOCK-PATH TRANSITION
# The SRAM clocks cross long wires to the macros' clock pins, and were the
# only pins left over the derivative's cap.
if {[info exists ::env(CLOCK_SLEW_TARGET)] && $::env(CLOCK_SLEW_TARGET) ne ""} {
  source flow/clock_transition.tcl
  mend_clock_transition placement
}

foreach corner $corners {
  report_check_types -scenes $corner -max_delay -min_delay > $out/before_repair_$corner.txt
}

# TIMING REPAIR
# Setup is repaired at the slow corner first, then hold at both.
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
foreach corner $corners {
  report_check_types -scenes $corner -max_delay -min_delay -clock_gating_setup -clock_gating_hold \
    -max_slew -max_capacitance -max_fanout > $out/checks_$corner.txt
  report_clock_latency -scenes $corner > $out/latency_$corner.txt
  report_clock_skew -scenes $corner > $out/skew_$corner.txt
  report_clock_skew -hold -scenes $corner >> $out/skew_$corner.txt
}
report_design_area > $out/area.txt
report_checks -path_delay max -scenes SS -fields {slew cap fanout} > $out/worst.txt
report_checks -path_delay min -scenes SS -fields {slew cap fanout} >> $out/worst.txt
report_checks -path_delay min -scenes FF -fields {slew cap fanout} >> $out/worst.txt
file delete $out/sram_clocks.txt
foreach pin $sram_clock_pins {
  foreach corner $corners {
    report_arrival -scene $corner [[$pin getInst] getName]/[[$pin getMTerm] getName] >> $out/sram_clocks.txt
  }
}

# CHECKPOINT
write_db $out/cts.odb
write_def $out/cts.def
