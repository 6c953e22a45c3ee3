source flow/setup.tcl
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set failures 0
proc fail {message} {
  puts "check: FAIL $message"
  incr ::failures
}

# QUERIES THAT MATCH NOTHING
# Every name that the constraints query is tried alone while they are read,
# so a name that matches nothing fails here and not only as a warning.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$query ::sta::counted_$query
  proc ::sta::$query {args} [string map [list QUERY $query] {
    if {"-of_objects" ni $args} {
      set options {}
      set names {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word eq "-filter"} {
          lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend names $word
        }
      }
      foreach name [concat {*}$names] {
        if {![llength [counted_QUERY -quiet {*}$options $name]]} {
          lappend ::unmatched "QUERY $name"
        }
      }
    }
    return [counted_QUERY {*}$args]
  }]
  namespace eval :: [list namespace import -force ::sta::$query]
}
read_sdc $::env(SDC_DIR)/$::env(MODE).sdc
source flow/parasitics.tcl
foreach query $unmatched {
  fail "$::env(MODE).sdc: $query matches nothing"
}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup_report { check_setup -unconstrained_endpoints -verbose }
foreach line [split $setup_report \n] {
  if {[regexp {^\s+(\S+/\S+|\S+)\s*$} $line -> endpoint]} {
    fail "unconstrained endpoint $endpoint"
  }
}

# MACROS
# Each macro lies inside the core on the site and row grid, overlaps no other
# and is no longer free to move.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$macro getPlacementStatus]"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    fail "macro $name is off the site grid"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set far [$other getBBox]
    if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}

puts "check: $::env(MODE) mode, $failures failures"
if {$failures} {
  exit 1
}
