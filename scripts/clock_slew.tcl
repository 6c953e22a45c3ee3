set mode_sdc $::env(MODE_SDC)
set corner $::env(CORNER)

# LIMIT
# The check applies only where the constraints cap the slew on clock paths.
# It reads the cap from the mode's SDC and the project files that it sources.
proc limit_lines {path} {
  if {![file exists $path]} {
    puts "clock slew: error: no constraints $path"
    exit 1
  }
  set lines {}
  foreach line [split [read [open $path]] "\n"] {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> sourced]} {
      lappend lines {*}[limit_lines $sourced]
    } elseif {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
      lappend lines $line
    }
  }
  return $lines
}
set limits [limit_lines $mode_sdc]
if {![llength $limits]} {
  puts "clock slew: $mode_sdc sets no clock-path transition limit, nothing to measure"
  puts "clock slew: pass"
  exit 0
}
set limit inf
foreach line $limits {
  if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
    puts "clock slew: error: cannot read the limit in '$line'"
    exit 1
  }
  set limit [expr {min($limit, $value)}]
}

# CELLS AT THE CORNER
set corner_codes {slow SS typical TT fast FF}
if {![dict exists $corner_codes $corner]} {
  puts "clock slew: error: unknown corner $corner"
  exit 1
}
set code [dict get $corner_codes $corner]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             asap7sc7p5t_28_R_1x_220121a fakeram7_256x256 fakeram_256x64} {
  read_lef $platform/lef/$lef.lef
}
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*] 0]
  }
}
read_liberty [lindex [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${code}_nldm_*.lib*] 0]
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

# DESIGN
set design $::env(DESIGN)
if {![file exists $design]} {
  puts "clock slew: error: no database $design"
  exit 1
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_def $design
}
read_sdc $mode_sdc
source flow/parasitics.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# CLOCK TREE PINS
# The walk starts at every clock source and follows each net to its loads.
# It passes through buffers, inverters, clock gates and muxes, and stops at
# the clock pins of registers and memories.
set frontier {}
foreach clock [all_clocks] {
  lappend frontier {*}[get_property $clock sources]
}
set tree_pins {}
set seen {}
while {[llength $frontier]} {
  set driver [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set name [get_property $driver full_name]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  lappend tree_pins $driver
  foreach net [get_nets -quiet -of_objects $driver] {
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      lappend tree_pins $load
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|HB|INV|CKINV|ICG|MUX)} [get_property $cell ref_name]]} {
        lappend frontier {*}[get_pins -of_objects $cell -filter "direction==output"]
      }
    }
  }
}

# SLEW
set worst 0.0
set worst_pin none
set over 0
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_property $pin full_name]
  }
  if {$slew > $limit} {
    incr over
  }
}
puts [format "clock slew: %s at %s, %d clock-tree pins, worst %.1f ps at %s, %d over the limit of %s ps" \
  [file rootname [file tail $mode_sdc]] $corner [llength $tree_pins] $worst $worst_pin $over $limit]
if {$over} {
  puts "clock slew: FAIL"
  exit 1
}
puts "clock slew: pass"
