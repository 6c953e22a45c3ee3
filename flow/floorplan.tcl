source flow/setup.tcl
set out $::env(STAGE_DIR)

read_verilog $::env(NETLIST)
link_design qujing_slh
read_sdc $::env(SDC_DIR)/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# AREA OF THE SCAN NETLIST
# Every flop but the synchronizer first stages becomes a scan flop after the
# floorplan, so each adds the area that its scan twin needs on top.
set plain [$db findMaster DFFHQNx1_ASAP7_75t_L]
set twin [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_extra [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]] - [microns [$plain getWidth]] * [microns [$plain getHeight]]}]

set cell_area 0.0
set macro_area 0.0
set flops 0
set macros {}
set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set unit [lindex [split [$inst getName] .] 0]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set macros [lindex [split [$inst getName] .] end-1] $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $unit_area $unit]} {
    set area [expr {$area + [dict get $unit_area $unit]}]
  }
  dict set unit_area $unit $area
  if {[string match DFFHQN* [$master getName]] && ![string match *stage1_q* [$inst getName]]} {
    incr flops
  }
}
set scan_area [expr {$cell_area + $flops * $scan_extra}]

# OUTLINE
# The outline was fixed at the RTL freeze: the frozen scan netlist and the
# macros at the starting utilization, twice as wide as tall, in whole rows.
# Later netlists keep it, so the start utilization is only printed.
set row_height 0.27
set site_width 0.054
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
set core_width [expr {round($core_height / $::env(CORE_ASPECT) / $site_width) * $site_width}]
set start_utilization [expr {100.0 * ($scan_area + $macro_area) / ($core_width * $core_height)}]
set margin $::env(CORE_MARGIN)

# The die has the core's 2:1 outline too, so the west and east margins take
# the extra width, whole sites each.
set die_height [expr {$core_height + 2 * $margin}]
set side_margin [expr {round(($die_height / $::env(CORE_ASPECT) - $core_width) / 2 / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $side_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $margin [expr {$side_margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
source flow/parasitics.tcl

set core [$block getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]
puts [format "floorplan: cells %.1f um2, %d flops, scan %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, start %.1f%%" \
  $cell_area $flops $scan_area $macro_area $core_width $core_height $die_width $die_height $start_utilization]

# REGIONS FROM THE DATA FLOW
# From west to east: input buffers, the masked core region, NB0, the ring
# with its dispatch and the controllers, NB1, the output formatter and the
# output buffers. The free width is shared by the cell area of the units that
# sit in each region. The controllers feed the ring and the address unit in
# every cycle of a job, so at one round unit they share its region. RING_UNITS
# names the ring region's units where a product differs.
set ring_units {u_ring u_arbiter u_addr u_sign u_verify u_keygen}
if {[info exists ::env(RING_UNITS)]} {
  set ring_units $::env(RING_UNITS)
}
set east_units {u_stream_out}
set ring_area 0.0
set east_area 0.0
set west_area 0.0
dict for {unit area} $unit_area {
  if {$unit in $ring_units} {
    set ring_area [expr {$ring_area + $area}]
  } elseif {$unit in $east_units} {
    set east_area [expr {$east_area + $area}]
  } else {
    set west_area [expr {$west_area + $area}]
  }
}

set in_width [microns [[[dict get $macros u_in0] getMaster] getWidth]]
set nb_width [microns [[[dict get $macros u_nb0] getMaster] getWidth]]
set out_width [microns [[[dict get $macros u_out0] getMaster] getWidth]]
set free_width [expr {$core_width - 2 * $in_width - 2 * $nb_width}]
set total_area [expr {$ring_area + $east_area + $west_area}]
set channel $::env(MACRO_CHANNEL)
set east_width [expr {max(2 * $channel, $free_width * $east_area / $total_area)}]
set west_width [expr {max(2 * $channel, ($free_width - $east_width) * $west_area / ($ring_area + $west_area))}]
set ring_width [expr {$free_width - $east_width - $west_width}]

# MACROS
# Corners snap down onto the site and row grid of the core.
proc place_on_grid {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set x [expr {$x0 + floor(($x - $x0) / 0.054 + 1e-6) * 0.054}]
  set y [expr {$y0 + floor(($y - $y0) / 0.27 + 1e-6) * 0.27}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set in_height [microns [[[dict get $macros u_in0] getMaster] getHeight]]
set nb_height [microns [[[dict get $macros u_nb0] getMaster] getHeight]]
set nb0_x [expr {$x0 + $in_width + $west_width}]
set nb1_x [expr {$nb0_x + $nb_width + $ring_width}]

# Every SRAM has its pins on its left edge. MY turns them east and R0 keeps
# them west, so each macro faces the logic that it serves.
place_on_grid [dict get $macros u_in0] $x0 [expr {$y1 - $in_height}] MY
place_on_grid [dict get $macros u_in1] $x0 $y0 MY
place_on_grid [dict get $macros u_nb0] $nb0_x [expr {$y1 - $nb_height}] MY
place_on_grid [dict get $macros u_nb1] $nb1_x [expr {$y1 - $nb_height}] R0
place_on_grid [dict get $macros u_out0] [expr {$x1 - $out_width}] [expr {$y1 - $in_height}] R0
place_on_grid [dict get $macros u_out1] [expr {$x1 - $out_width}] $y0 R0

# ROWS, HALOS AND TAPS
# Rows end a halo short of every macro, which keeps cells off the SRAM edges.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# CHANNELS
# The gaps between the two input and the two output buffers carry the stream
# pins into the core. Soft blockages keep global placement out of them, and
# repair can still put buffers there.
proc soft_blockage {x_low y_low x_high y_high} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]]
  $blockage setSoft
}
soft_blockage $x0 [expr {$y0 + $in_height}] [expr {$x0 + $in_width + $::env(MACRO_HALO)}] [expr {$y1 - $in_height}]
soft_blockage [expr {$x1 - $out_width - $::env(MACRO_HALO)}] [expr {$y0 + $in_height}] $x1 [expr {$y1 - $in_height}]

# PINS
# West and east pins lie in the channels between the stream buffers, north
# pins over the control region and south pins at the centre, where the clock
# enters.
set west_middle [expr {($y0 + $y1) / 2}]
set channel_low [expr {$y0 + $in_height + $::env(MACRO_HALO)}]
set channel_high [expr {$y1 - $in_height - $::env(MACRO_HALO)}]
set_io_pin_constraint -region left:${west_middle}-${channel_high} -pin_names {s_axis_*}
set_io_pin_constraint -region left:${channel_low}-${west_middle} -pin_names {ent_*}
set_io_pin_constraint -region right:${channel_low}-${channel_high} -pin_names {m_axis_* irq}

set control_middle [expr {$x0 + $in_width + $west_width / 2}]
set control_low [expr {$control_middle - max(15, $west_width / 2 - $channel)}]
set control_high [expr {$control_middle + max(15, $west_width / 2 - $channel)}]
set_io_pin_constraint -region top:${control_low}-${control_high} -pin_names {s_axil_*}

set south_middle [expr {($x0 + $x1) / 2}]
set south_low [expr {$south_middle - 20}]
set south_high [expr {$south_middle + 20}]
set_io_pin_constraint -region bottom:${south_low}-${south_high} \
  -pin_names {clk_core clk_ctrl_phase rst_core_n rst_ctrl_n scan_mode scan_en scan_in* scan_out*}

# A speed grade takes its pins from release 1.2's hand-off LEF (PIN_LEF), so
# that it drops into the chip in that block's place: each signal port gets
# the same layer and rectangle, and every one must be found. With PIN_SCALE,
# a die of another size keeps each pin's side and order: the position along
# its edge is scaled by the edge's length and set on the nearest track.
proc track_lines {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  return [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
}

proc track_step {layer axis} {
  set lines [track_lines $layer $axis]
  return [expr {[lindex $lines 1] - [lindex $lines 0]}]
}

proc track_near {layer axis value} {
  set first [lindex [track_lines $layer $axis] 0]
  set step [track_step $layer $axis]
  return [expr {$first + round(double($value - $first) / $step) * $step}]
}

# Pins on an edge are taken in their old order, and a pin whose track would
# not lie past the one before it moves on by a track, so that pins on two
# layers a few nanometres apart keep their order.
proc scale_pins {boxes old_width old_height} {
  set die [[ord::get_db_block] getDieArea]
  set width [$die xMax]
  set height [$die yMax]
  set sides {}
  foreach box $boxes {
    lassign $box pin layer x1 y1 x2 y2
    if {$x1 == 0 || $x2 == $old_width} {
      dict lappend sides [expr {$x1 == 0 ? "west" : "east"}] [list [expr {($y1 + $y2) / 2.0}] $box]
    } else {
      dict lappend sides [expr {$y1 == 0 ? "south" : "north"}] [list [expr {($x1 + $x2) / 2.0}] $box]
    }
  }
  set scaled {}
  dict for {side entries} $sides {
    set last -1
    foreach entry [lsort -real -index 0 $entries] {
      lassign [lindex $entry 1] pin layer x1 y1 x2 y2
      set along [expr {$side in {west east} ? "y" : "x"}]
      set length [expr {$along eq "y" ? double($height) / $old_height : double($width) / $old_width}]
      set middle [track_near $layer $along [expr {round([lindex $entry 0] * $length)}]]
      if {$middle <= $last} {
        set middle [track_near $layer $along [expr {$last + [track_step $layer $along] / 2 + 1}]]
        if {$middle <= $last} {
          set middle [expr {$middle + [track_step $layer $along]}]
        }
      }
      set last $middle
      if {$along eq "y"} {
        set half [expr {($y2 - $y1) / 2}]
        lassign [list [expr {$middle - $half}] [expr {$middle + $half}]] y1 y2
        if {$side eq "east"} {
          lassign [list [expr {$x1 + $width - $old_width}] $width] x1 x2
        }
      } else {
        set half [expr {($x2 - $x1) / 2}]
        lassign [list [expr {$middle - $half}] [expr {$middle + $half}]] x1 x2
        if {$side eq "north"} {
          lassign [list [expr {$y1 + $height - $old_height}] $height] y1 y2
        }
      }
      lappend scaled [list $pin $layer $x1 $y1 $x2 $y2]
    }
  }
  return $scaled
}

proc place_pins_from_lef {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set scale [expr {[info exists ::env(PIN_SCALE)] && $::env(PIN_SCALE)}]
  set pin ""
  set layer ""
  set supply 0
  set placed {}
  set boxes {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        set old_width [expr {round([lindex $words 1] * $dbu)}]
        set old_height [expr {round([lindex $words 3] * $dbu)}]
      }
      PIN { set pin [lindex $words 1]; set layer ""; set supply 0 }
      USE { set supply [expr {[lindex $words 1] in {POWER GROUND}}] }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin eq "" || $supply} {
          continue
        }
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL" || $layer eq "" || [llength $words] != 5} {
          puts "floorplan: error: cannot place pin $pin from '[string trim $line]'"
          exit 1
        }
        lappend boxes [list $pin [$tech findLayer $layer] {*}[lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]]
        dict set placed $pin 1
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
    }
  }
  close $file
  if {$scale} {
    set boxes [scale_pins $boxes $old_width $old_height]
  }
  foreach box $boxes {
    lassign $box pin layer x1 y1 x2 y2
    set bpin [odb::dbBPin_create [$block findBTerm $pin]]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
      puts "floorplan: error: $path has no pin [$bterm getName]"
      exit 1
    }
  }
  puts "floorplan: [dict size $placed] pins placed from $path"
}

if {[info exists ::env(PIN_LEF)]} {
  place_pins_from_lef $::env(PIN_LEF)
} else {
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
}

# CHECKPOINT
puts [format "floorplan: regions west %.1f, ring %.1f, east %.1f um" $west_width $ring_width $east_width]
write_db $out/floorplan.odb
write_def $out/floorplan.def
