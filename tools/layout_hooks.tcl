# REPAIR PRICE
# The layout tool's own option for the area that the timing repair may spend
# for a share of the period.
proc repair_price {area_per_period} {
  set_opt_config -area_per_period $area_per_period
}

# ROUTED SETUP REPAIR
# The layout tool's repair on extracted wires: it routes and extracts again
# after each round and takes back a round that ends worse. With any_gain it
# routes a round for any gain and may move late registers' clocks.
proc repair_routed_setup {setup_margin hold_margin any_gain rules} {
  set options {}
  if {$any_gain} {
    lappend options -all_gains
  }
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$options \
    -extract_args [list -ext_model_file $rules]
}
