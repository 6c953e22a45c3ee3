# Every load in the clock tree that sees a slower transition than
# CLOCK_SLEW_TARGET, or the target given, at the slow corner is mended a step
# at a time: a load more
# than CLOCK_REPEATER_DISTANCE from its driver gets a repeater half way along
# the wire, and a nearer one a stronger driver. PARASITICS names the wire
# estimate that the stage uses.
proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "clock transition: no place for [get_property $pin full_name]"
  }
  return [list $x $y]
}

# Names go to the timer's commands, which read brackets as patterns.
proc escape {inst} {
  return [string map {[ \\[ ] \\]} [$inst getName]]
}

proc slow_clock_loads {target} {
  set frontier {}
  foreach clock [all_clocks] {
    lappend frontier {*}[get_property $clock sources]
  }
  set seen {}
  set slow_loads {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier source]
    set name [get_property $source full_name]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set driver_cell [get_cells -quiet -of_objects $source]
    foreach net [get_nets -quiet -of_objects $source] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|HB|INV|CKINV|ICG|MUX)} [get_property $cell ref_name]]} {
          lappend frontier {*}[get_pins -of_objects $cell -filter "direction==output"]
        }
        if {[llength $driver_cell] && [get_property $load slew_max] > $target} {
          lappend slow_loads $load $source
        }
      }
    }
  }
  return $slow_loads
}

proc mend_clock_transition {parasitics {target ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$target eq ""} {
    set target [string trim $::env(CLOCK_SLEW_TARGET)]
  }
  set reach [expr {$::env(CLOCK_REPEATER_DISTANCE) * $dbu}]
  set ladders {
    {BUFx2 BUFx3 BUFx4f BUFx6f BUFx12f BUFx16f BUFx24}
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  }
  for {set round 1} {$round <= 8} {incr round} {
    set slow_loads [slow_clock_loads $target]
    set changed 0
    set resized {}
    foreach {load source} $slow_loads {
      lassign [pin_location $load] load_x load_y
      lassign [pin_location $source] source_x source_y
      set driver [[sta::sta_to_db_pin $source] getInst]
      if {abs($load_x - $source_x) + abs($load_y - $source_y) > $reach} {
        set name clock_repeater_[incr ::clock_repeaters]
        while {[$block findInst $name] ne "NULL"} {
          set name clock_repeater_[incr ::clock_repeaters]
        }
        set location [list [expr {($load_x + $source_x) / 2.0 / $dbu}] [expr {($load_y + $source_y) / 2.0 / $dbu}]]
        set load_iterm [sta::sta_to_db_pin $load]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL \
          -load_pins [list [escape [$load_iterm getInst]]/[[$load_iterm getMTerm] getName]] -location $location \
          -buffer_name $name -net_name $name
        incr changed
        continue
      }
      if {$driver in $resized} continue
      regexp {^([A-Za-z0-9]+)_(ASAP7_75t_\w+)$} [[$driver getMaster] getName] -> kind flavour
      foreach ladder $ladders {
        set step [lsearch -exact $ladder $kind]
        if {$step >= 0 && $step < [llength $ladder] - 1} {
          replace_cell [escape $driver] [lindex $ladder [expr {$step + 1}]]_$flavour
          lappend resized $driver
          incr changed
        }
      }
    }
    puts [format "clock transition: round %d, %d loads over %s ps, %d changes" $round [expr {[llength $slow_loads] / 2}] \
      $target $changed]
    if {!$changed} break
    detailed_placement
    estimate_parasitics -$parasitics
  }
  foreach {load source} [slow_clock_loads $target] {
    puts [format "clock transition: %s stays at %.1f ps" [get_property $load full_name] [get_property $load slew_max]]
  }
}

set ::clock_repeaters 0
