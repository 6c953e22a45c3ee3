set macro $::env(ABSTRACT_MACRO)

# VIEWS
read_lef $::env(ABSTRACT_TECH_LEF)
read_lef $::env(ABSTRACT_SITE_LEF)
read_lef $::env(ABSTRACT_LEF)
read_liberty $::env(ABSTRACT_LIB)

# TOP LEVEL
read_verilog $::env(ABSTRACT_TOP)
link_design integration_top

# FLOORPLAN
# The die leaves 20 um free around the block on every side.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $macro]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 [expr {$width + 40}] [expr {$height + 40}]] \
  -core_area [list 10 10 [expr {$width + 30}] [expr {$height + 30}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location {20 20}

# PLACED BLOCK
set instance [$block findInst u_block]
set box [$instance getBBox]
set die [$block getDieArea]
set wired 0
foreach term [$instance getITerms] {
  if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
  if {[$term getNet] ne "NULL" && [$term getNet] ne ""} {
    incr wired
  }
}
set nm [expr {1000.0 / $units}]
puts [format "abstract read: placed: %d %d %d %d in %d %d %d %d, %d pins wired" \
  [expr {round([$box xMin] * $nm)}] [expr {round([$box yMin] * $nm)}] \
  [expr {round([$box xMax] * $nm)}] [expr {round([$box yMax] * $nm)}] \
  [expr {round([$die xMin] * $nm)}] [expr {round([$die yMin] * $nm)}] \
  [expr {round([$die xMax] * $nm)}] [expr {round([$die yMax] * $nm)}] $wired]

# TIMER
# A slow clock and zero port delays turn every setup, hold and clock-to-output
# arc of the model into a path that the timer reports.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk_core]]
set_input_delay 0 -clock clk_core $data_inputs
set_output_delay 0 -clock clk_core [all_outputs]
set setup_ends [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1]]
set hold_ends [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1]]
puts "abstract read: timer: $setup_ends setup and $hold_ends hold endpoints through the model, worst setup slack [format %.1f [worst_slack -max]] ps"
