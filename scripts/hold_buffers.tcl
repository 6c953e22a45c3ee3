set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# STAGES
# HOLD_STAGES lists NAME=DATABASE pairs in flow order. Every database must
# be there before any is read, so a table is never made from part of a flow.
set stages {}
foreach pair $::env(HOLD_STAGES) {
  if {![regexp {^([^=]+)=(.+)$} $pair -> stage path]} {
    puts "hold buffers: error: '$pair' is not STAGE=DATABASE"
    exit 1
  }
  if {![file exists $path]} {
    puts "hold buffers: error: no database $path for stage $stage"
    exit 1
  }
  lappend stages $stage $path
}
if {![llength $stages]} {
  puts "hold buffers: error: no stages given"
  exit 1
}

set classes {
  scan_link_same_leaf scan_link_same_gate scan_link_other_gate scan_in scan_other
  sram functional gate_enable output logic mixed
}

# NETLIST WALKS
proc is_hold_buffer {inst} {
  return [expr {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The pins that a chain of hold buffers finally drives, and the ports.
proc chain_loads {inst} {
  set loads {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue buffer]
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold_buffer $load]} {
        lappend queue $load
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

# The pin that starts the chain, past every buffer and inverter in front of
# it: repair can leave an inverter pair on a scan link.
proc chain_source {inst} {
  set buffer $inst
  for {set step 0} {$step < 64} {incr step} {
    set net [[$buffer findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set source [driver $net]
    if {$source eq ""} {
      return [lindex [$net getBTerms] 0]
    }
    set buffer [$source getInst]
    if {![is_buffer $buffer]} {
      return $source
    }
  }
  return ""
}

# The clock gate above a clock net, through the buffers and inverters of the
# tree; registers on the ungated tree count as behind the root.
proc clock_gate {net} {
  global gate_of_net
  set name [$net getName]
  if {[info exists gate_of_net($name)]} {
    return $gate_of_net($name)
  }
  set gate root
  set walk $net
  for {set step 0} {$step < 64} {incr step} {
    set source [driver $walk]
    if {$source eq ""} break
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$inst getName]
      break
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} break
    set walk [[$inst findITerm A] getNet]
  }
  set gate_of_net($name) $gate
  return $gate
}

# A buffer placed at the input of a gate serves the registers, macros and
# ports behind that gate, found through a few levels of logic. A cone that
# reaches an SRAM counts as SRAM, since the macros' hold time of 50 ps sets
# the delay that such a chain must add.
proc cone_loads {iterm} {
  set loads {}
  set seen {}
  set level [list [$iterm getInst]]
  for {set depth 0} {$depth < 8 && [llength $level]} {incr depth} {
    set next {}
    foreach inst $level {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set net [$output getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} continue
          set cell [$load getInst]
          set master [$cell getMaster]
          if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
            lappend loads $load
          } elseif {[dict exists $seen [$cell getName]]} {
            continue
          } else {
            dict set seen [$cell getName] 1
            lappend next $cell
          }
        }
        lappend loads {*}[$net getBTerms]
      }
    }
    set level $next
    if {[llength $loads] > 64} break
  }
  return $loads
}

proc pin_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc distance {from to dbu} {
  lassign [$from getAvgXY] found from_x from_y
  lassign [$to getAvgXY] found to_x to_y
  return [expr {(abs($from_x - $to_x) + abs($from_y - $to_y)) / double($dbu)}]
}

# ENDPOINT CLASS
proc endpoint_class {load source dbu} {
  if {[string match *dbBTerm* $load]} {
    return [list output 0]
  }
  set inst [$load getInst]
  set master [$inst getMaster]
  set pin [[$load getMTerm] getName]
  if {[$master isBlock]} {
    return [list sram 0]
  }
  if {[string match ICG* [$master getName]]} {
    return [list [expr {$pin eq "ENA" ? "gate_enable" : "logic"}] 0]
  }
  if {![$master isSequential]} {
    set found {}
    foreach cone_load [cone_loads $load] {
      set class [lindex [endpoint_class $cone_load $source $dbu] 0]
      if {$class ni $found} {
        lappend found $class
      }
    }
    if {"sram" in $found} {
      return [list sram 0]
    }
    return [list [expr {[llength $found] == 1 ? [lindex $found 0] : "logic"}] 0]
  }
  if {$pin eq "D"} {
    return [list functional 0]
  }
  if {$pin ne "SI"} {
    return [list logic 0]
  }
  if {$source eq ""} {
    return [list scan_other 0]
  }
  if {[string match *dbBTerm* $source]} {
    return [list [expr {[string match scan_in* [$source getName]] ? "scan_in" : "scan_other"}] 0]
  }
  set from [$source getInst]
  if {[string match *u_scan_in_gate [$from getName]]} {
    return [list scan_in 0]
  }
  if {![[$from getMaster] isSequential]} {
    return [list scan_other 0]
  }
  set span [distance [$from findITerm CLK] [$inst findITerm CLK] $dbu]
  set from_leaf [[$from findITerm CLK] getNet]
  set to_leaf [[$inst findITerm CLK] getNet]
  if {[$from_leaf getName] eq [$to_leaf getName]} {
    return [list scan_link_same_leaf $span]
  }
  if {[clock_gate $from_leaf] eq [clock_gate $to_leaf]} {
    return [list scan_link_same_gate $span]
  }
  return [list scan_link_other_gate $span]
}

# COUNT BY STAGE
set order {}
foreach {stage path} $stages {
  read_db $path
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array unset gate_of_net

  set listing [open $report_dir/$stage.tsv w]
  puts $listing "buffer\tcell\tclass\tendpoint\tsource\tspan_um"
  foreach class $classes {
    set count($stage,$class) 0
  }
  set names {}
  foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    set source [chain_source $inst]
    set found {}
    set endpoint ""
    set span 0
    foreach load [chain_loads $inst] {
      lassign [endpoint_class $load $source $dbu] class span
      if {$class ni $found} {
        lappend found $class
      }
      set endpoint [pin_name $load]
    }
    set class [expr {[llength $found] == 1 ? [lindex $found 0] : "mixed"}]
    set source_name [expr {$source eq "" ? "-" : [pin_name $source]}]
    puts $listing [format "%s\t%s\t%s\t%s\t%s\t%.1f" [$inst getName] [[$inst getMaster] getName] $class \
      $endpoint $source_name $span]
    incr count($stage,$class)
    lappend names [$inst getName]
  }
  close $listing
  dict set members $stage [lsort $names]
  lappend order $stage
  puts "hold buffers: $stage [llength $names] in $path"
  ord::clear
}

# TABLES
# Each stage's database holds the buffers of every stage before it, so the
# buffers that a stage added are those whose names the previous one lacks.
proc row {label values} {
  set line [format "%-22s" $label]
  foreach value $values {
    append line [format " %8s" $value]
  }
  return $line
}

set added {}
set previous {}
foreach stage $order {
  set new {}
  set before [dict create]
  foreach name $previous {
    dict set before $name 1
  }
  foreach name [dict get $members $stage] {
    if {![dict exists $before $name]} {
      lappend new $name
    }
  }
  dict set added $stage [llength $new]
  set previous [dict get $members $stage]
}

set lines [list "Hold buffers in each stage's database, by the endpoint that their chain drives"]
lappend lines [row class $order]
foreach class $classes {
  set values {}
  foreach stage $order {
    lappend values $count($stage,$class)
  }
  lappend lines [row $class $values]
}
set totals {}
set news {}
foreach stage $order {
  lappend totals [llength [dict get $members $stage]]
  lappend news [dict get $added $stage]
}
lappend lines [row total $totals] [row "added by the stage" $news]
set table [open $report_dir/hold_buffers.txt w]
puts $table [join $lines "\n"]
close $table
puts [join $lines "\n"]
puts "hold buffers: [lindex $totals end] in the [lindex $order end] database"
