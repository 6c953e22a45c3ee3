# THE TWO-UNIT DERIVATIVE
# Settings that differ from flow/settings.mk, which supplies the rest.
export SDC_DIR := constraints/r2

# FLOORPLAN
export CORE_ROWS := 581

# With two units the ring fills its region, and the controllers sit west of
# NB0 over the masked core, as the plan draws them. The controllers and the
# address unit join the two regions and are placed by timing.
export RING_UNITS := u_ring u_arbiter u_addr
export REGION_FREE_UNITS := u_addr u_sign u_verify u_keygen

# Pins keep release 1.2's sides and order, spread over the new edges.
export PIN_LEF := abstract/qujing_slh.lef
export PIN_SCALE := 1

# PLACEMENT
# The netlist synthesized against its clock spread 10.7% of the ring's cells
# past NB1's centre line at 0.70. At 0.76 the ring keeps 95% of its cells
# between the node buffers' centres and takes 1.2 mW less on the workload.
export PLACE_DENSITY := 0.76

# The derivative's ports are buffered by delay cells, and with their nets
# kept the repair after routing ended 65 ps worse.
export PORT_NETS_KEPT := 0

# At the default price the repair after routing stopped at 2.9% of area for
# 1% of the period, with 23,000 um2 free.
export REPAIR_AREA_PER_PERIOD := 10

# The timing-driven mode buffered 8,308 nets before the tree, which took
# 2.5 mW on the workload and 2.8 points of utilization with the rest of the
# layout's growth. Placement's own repair adds 4,974.
export GLOBAL_PLACE_TIMING := 0

# CLOCK TREE
# The registers' clock pins may take 60 ps (the tree aims at 48), which
# lightens the tree that two busy units clock every cycle.
export CTS_MAX_SLEW := 60
export SRAM_GATES_AT_PIN := u_nb1.u_macro
export SRAM_CLIMB_AFTER_REPAIR := 1
export SRAM_CLIMB_LOOKAHEAD := 2
# Placement's wire estimate read the trunk's slowest pin 58 ps, which 80.5 ps
# after extraction, so the tree aims well under the constraints' 80 ps cap.
export CLOCK_SLEW_TARGET := 56        # ps
export CLOCK_REPEATER_DISTANCE := 30  # um

# HOLD
# Hold into the SRAMs took 2,785 buffers of BUFx2 in the first derivative
# layout. A delay cell gives several times the delay for its area.
export HOLD_DELAY_CELLS := HB1xp67 HB2xp67 HB3xp67 HB4xp67

# ROUTING
export ROUTE_ECO_PASSES := func shift func_fast

# Routed around congestion, a leaf of the address unit's clock once took
# 123 ps against the 80 ps cap. The first pass
# mends clock loads over 70 ps on the extracted wires, then repairs setup
# towards 20 ps with hold held, and may move late registers' clocks.
export ROUTE_CLOCK_SLEW_TARGET := 70  # ps
export ROUTED_SETUP_MARGIN := 20      # ps
export ROUTED_ANY_GAIN := 1
