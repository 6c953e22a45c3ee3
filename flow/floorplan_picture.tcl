set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)

# UNIT COLOURS
# One highlight group for each region of the plan; clock, repair, tap and
# fill cells stay plain.
set groups {
  0 masked {u_masked}
  1 ring {u_ring u_arbiter u_nb0 u_nb1}
  2 address {u_addr}
  3 trees {u_sign u_verify u_keygen}
  4 control {u_seeds u_command u_regs u_clocks}
  5 input {u_stream_in u_entropy}
  6 output {u_stream_out}
}
set unit_group {}
foreach {group name units} $groups {
  foreach unit $units {
    dict set unit_group $unit $group
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set commands {}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {[dict exists $unit_group $unit] && ![[$inst getMaster] isBlock]} {
    set group [dict get $unit_group $unit]
    lappend commands "gui::highlight_inst {[$inst getName]} $group"
    lassign [$inst getLocation] x y
    set bin [list $group [expr {$x / (15 * $dbu)}] [expr {$y / (15 * $dbu)}]]
    if {[info exists density($bin)]} {
      incr density($bin)
    } else {
      set density($bin) 1
    }
  }
}

# LABELS
# Each region is named in the 15 um square that holds most of its cells.
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set labels [list \
  [list 24 [expr {$height / 2 + 15}] "west: s_axis_, ent_"] \
  [list [expr {$width - 24}] [expr {$height / 2 + 15}] "east: m_axis_, irq"] \
  [list [expr {$width * 0.22}] [expr {$height - 6}] "north: s_axil_"] \
  [list [expr {$width / 2}] 6 "south: clocks, resets, phase, scan"]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend labels [list $x $y [lindex [split [$inst getName] .] end-1]]
  }
}
foreach {group name units} $groups {
  set best 0
  foreach bin [array names density "$group *"] {
    if {$density($bin) > $best} {
      set best $density($bin)
      lassign $bin - column row
    }
  }
  lappend labels [list [expr {($column + 0.5) * 15}] [expr {($row + 0.5) * 15}] $name]
}
foreach label $labels {
  lassign $label x y text
  lappend commands "gui::add_label $x $y {$text} center white 12"
}

# VIEW
# Signal and supply wiring is left out, so the regions and macros show.
set image [file normalize $::env(IMAGE)]
lappend commands \
  {gui::set_display_controls "Nets/*" visible false} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::set_display_controls "Misc/Instances/Names" visible false} \
  "save_image -resolution 0.3 $image"
gui::show [join $commands "; "] false
