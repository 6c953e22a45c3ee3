source $platform/setRC.tcl

# The kit gives the top supply layers no resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wires are estimated on M5, where the tree is routed.
set_wire_rc -clock -layer M5

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN* ICG*}

# A product may free the kit's hold delay cells, which the pattern above bars
# with the other narrow cells.
if {[info exists ::env(HOLD_DELAY_CELLS)] && [string trim $::env(HOLD_DELAY_CELLS)] ne ""} {
  foreach cell $::env(HOLD_DELAY_CELLS) {
    unset_dont_use [get_lib_cells [list */${cell}_ASAP7_75t_L */${cell}_ASAP7_75t_SL]]
  }
}

# REPAIR PRICE
# A product may let the timing repair spend more area for a share of the
# period, which the layout tool takes through its hooks (tools/).
if {[info exists ::env(REPAIR_AREA_PER_PERIOD)] && [string trim $::env(REPAIR_AREA_PER_PERIOD)] ne ""} {
  source $::env(LAYOUT_HOOKS)
  repair_price [string trim $::env(REPAIR_AREA_PER_PERIOD)]
}
