set corners {SS FF}
set mode $::env(MODE)
source flow/setup.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
source flow/parasitics.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The routes are extracted once, since the rules do not change with the
# corner, and each corner reads the result.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/routed_$mode.spef
foreach corner $corners {
  read_spef -corner $corner $out/routed_$mode.spef
}
foreach corner $corners {
  report_check_types -scenes $corner -max_delay -min_delay > $out/before_${mode}_$corner.txt
}

# HOLD ON THE ROUTED DESIGN
# Global routes read hold a few picoseconds better than the extracted wires
# on the shortest paths, and raising the margin there pads thousands of chain
# links that meet it. Only the ends that miss the margin on extracted wires
# get buffers here. The shift mode runs second, on the functional result,
# because the functional repair after the tree can shorten shift paths.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
detailed_placement

# Every net of a new or moved cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
puts "route eco: $mode, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $out/congestion_$mode.rpt
detailed_route -output_drc $out/drc_$mode.rpt -verbose 1
check_antennas -report_file $out/antenna_$mode.txt
check_placement -verbose

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  report_check_types -scenes $corner -max_delay -min_delay > $out/after_${mode}_$corner.txt
}

# CHECKPOINT
write_db $out/route_eco_$mode.odb
if {$mode eq "shift"} {
  write_db $out/route_eco.odb
  write_def $out/route_eco.def
}
