source flow/setup.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_DIR)/func.sdc
source flow/parasitics.tcl

# STARTING PLACES
# The placer's own start has a mirror solution with the ring west of NB0 and
# the masked core east of it, far from NB1 and the output buffers. Where
# WEST_START and RING_START name units, their cells start spread at random
# west of NB0's east edge and between NB0's east edge and NB1's, the other
# cells over the whole core, and the placer goes on from there. Regions
# would close their boxes to every other cell.
proc spread_cells {cells x1 x2} {
  set core [[ord::get_db_block] getCoreArea]
  set y1 [$core yMin]
  set height [expr {[$core yMax] - $y1}]
  foreach inst $cells {
    set x [expr {$x1 + int(rand() * ($x2 - $x1 - [[$inst getMaster] getWidth]))}]
    set y [expr {$y1 + int(rand() * ($height - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return [llength $cells]
}

set started 0
if {[info exists ::env(RING_START)] && $::env(RING_START) ne ""} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set nb0 [[$block findInst u_nb0.u_macro] getBBox]
  set nb1 [[$block findInst u_nb1.u_macro] getBBox]
  set west {}
  set ring {}
  set rest {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} continue
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit in $::env(WEST_START)} {
      lappend west $inst
    } elseif {$unit in $::env(RING_START)} {
      lappend ring $inst
    } else {
      lappend rest $inst
    }
  }
  expr {srand(1)}
  puts [format "global place: %d cells start west of %.2f um, %d from there to %.2f um, %d anywhere" \
    [spread_cells $west [$core xMin] [$nb0 xMax]] [ord::dbu_to_microns [$nb0 xMax]] \
    [spread_cells $ring [$nb0 xMax] [$nb1 xMax]] [ord::dbu_to_microns [$nb1 xMax]] \
    [spread_cells $rest [$core xMin] [$core xMax]]]
  set started 1
}

# GLOBAL PLACEMENT
# A product may place without the timing-driven mode, whose repair buffers
# every net that it reads as slow before the tree and the real repair.
set options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$started} {
  lappend options -skip_initial_place
}
if {[info exists ::env(GLOBAL_PLACE_TIMING)] && !$::env(GLOBAL_PLACE_TIMING)} {
  global_placement {*}$options
} else {
  global_placement -timing_driven {*}$options
}

# CHECKPOINT
write_db $out/global_place.odb
write_def $out/global_place.def
