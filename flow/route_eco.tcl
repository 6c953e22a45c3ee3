# A pass names its mode, and a fast pass loads the fast corner alone.
set pass $::env(PASS)
set mode [lindex [split $pass _] 0]
set corners [expr {[string match *_fast $pass] ? {FF} : {SS FF}}]
source flow/setup.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
set late_sdc $::env(SDC_AFTER_PARASITICS)
if {!$late_sdc} {
  read_sdc $::env(SDC_DIR)/$mode.sdc
  set_propagated_clock [all_clocks]
}
source flow/parasitics.tcl

set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The routes are extracted once, since the rules do not change with the
# corner, and each corner reads the result.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/routed_$pass.spef
proc corner_option {option corner} {
  expr {[llength $::corners] > 1 ? [list $option $corner] : {}}
}
foreach corner $corners {
  read_spef {*}[corner_option -corner $corner] $out/routed_$pass.spef
}
if {$late_sdc} {
  read_sdc $::env(SDC_DIR)/$mode.sdc
  set_propagated_clock [all_clocks]
}
foreach corner $corners {
  report_check_types {*}[corner_option -scenes $corner] -max_delay -min_delay > $out/before_${pass}_$corner.txt
}

# HOLD ON THE ROUTED DESIGN
# Global routes read hold a few picoseconds better than the extracted wires
# on the shortest paths, and raising the margin there pads thousands of chain
# links that meet it. Only the ends that miss the margin on extracted wires
# get buffers here. The shift mode runs second, on the functional result,
# because the functional repair after the tree can shorten shift paths.
# With both corners loaded, an input's delay counts from the reference
# register's slow arrival at the fast corner too, and port paths read up to
# 5 ps better than alone; a fast pass, last, repairs them at FF alone.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# CLOCK-PATH TRANSITION
# Routed clock wires can detour around congestion. In the first pass, clock
# loads over ROUTE_CLOCK_SLEW_TARGET on the extracted wires are mended as
# after the tree.
if {$pass eq [lindex $::env(ROUTE_ECO_PASSES) 0] && [info exists ::env(ROUTE_CLOCK_SLEW_TARGET)]
    && $::env(ROUTE_CLOCK_SLEW_TARGET) ne ""} {
  source flow/clock_transition.tcl
  mend_clock_transition global_routing [string trim $::env(ROUTE_CLOCK_SLEW_TARGET)]
}

# PORT BUFFERS
# Repair can rebuild an input port's buffer into the logic behind it. In the
# first pass, an input whose net reaches a cell other than a buffer gets a
# buffer at its pin again.
if {$pass eq [lindex $::env(ROUTE_ECO_PASSES) 0]} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk_core"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $cell] && ![string match HB* $cell]} {
        lappend loads $cell
      }
    }
    if {[llength $loads] == 0} continue
    set name [$bterm getName]
    set buffer "port_buffer_[regsub -all {[^A-Za-z0-9]} $name _]"
    set added [insert_buffer -net $name -buffer_cell BUFx4f_ASAP7_75t_SL -buffer_name $buffer -net_name ${buffer}_out]
    set added [$block findInst [get_property $added full_name]]
    set box [$bterm getBBox]
    $added setLocation [$box xMin] [$box yMin]
    $added setPlacementStatus PLACED
    puts "route eco: $name reached [llength $loads] cells without a buffer, [$added getName] added"
  }
}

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
puts "route eco: $pass, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $out/congestion_$pass.rpt
detailed_route -output_drc $out/drc_$pass.rpt -verbose 1
check_antennas -report_file $out/antenna_$pass.txt
check_placement -verbose

# SETUP ON THE ROUTED DESIGN
# Where ROUTED_SETUP_MARGIN is set, the first pass then repairs setup on the
# extracted wires up to that margin, with hold held at ECO_HOLD_MARGIN,
# routing and extracting again after each round and taking back a round
# that ends worse (tools/, the layout tool's hooks). ROUTED_ANY_GAIN lets
# it route a round for any gain and move late registers' clocks.
if {$pass eq [lindex $::env(ROUTE_ECO_PASSES) 0] && [info exists ::env(ROUTED_SETUP_MARGIN)]
    && $::env(ROUTED_SETUP_MARGIN) ne ""} {
  source $::env(LAYOUT_HOOKS)
  repair_routed_setup [string trim $::env(ROUTED_SETUP_MARGIN)] $::env(ECO_HOLD_MARGIN) \
    [expr {[info exists ::env(ROUTED_ANY_GAIN)] && $::env(ROUTED_ANY_GAIN)}] $platform/rcx_patterns.rules
}

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  report_check_types {*}[corner_option -scenes $corner] -max_delay -min_delay > $out/after_${pass}_$corner.txt
}

# CHECKPOINT
write_db $out/route_eco_$pass.odb
if {$pass eq [lindex $::env(ROUTE_ECO_PASSES) end]} {
  write_db $out/route_eco.odb
  write_def $out/route_eco.def
}
