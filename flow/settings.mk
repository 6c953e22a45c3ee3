# KIT
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# RUNS
export SYNTH_THREADS ?= 8
export FLOW_THREADS ?= 8

# FLOORPLAN
export CORE_UTILIZATION ?= 46
export CORE_ROWS ?= 573          # fixed at the RTL freeze, 154.71 um
export CORE_ASPECT ?= 0.5
export CORE_MARGIN ?= 2.16
export MACRO_HALO ?= 2.0
export MACRO_CHANNEL ?= 10.0
export TAP_DISTANCE ?= 25
# Release 1.2's pins as its LEF keeps them; the pin placer's result follows
# the netlist.
export PIN_LEF ?= abstract/qujing_slh.lef

# PLACEMENT
export PLACE_DENSITY ?= 0.62
export PORT_NETS_KEPT ?= 1       # no repair on the net between a port and its buffer
export SCAN_CHAINS ?= 16
export SIGNAL_LAYERS ?= M2-M7
export CLOCK_LAYERS ?= M4-M7

# CLOCK TREE AND ITS REPAIR
export CTS_MAX_SKEW ?= 25        # ps, as every time below
export CTS_MAX_SLEW ?= 50
export CTS_SETUP_MARGIN ?= 10
export CTS_HOLD_MARGIN ?= 5      # both modes, before routing
export SHIFT_HOLD_MARGIN ?= 25   # scan_in alone, on top of the above
export SRAM_SETUP_KEEP ?= 20
export SRAM_MAX_ADVANCE ?= 80
export SRAM_LEAF_SLIP ?= 5
export SRAM_CLIMB_LOOKAHEAD ?= 0   # steps tried past one that is no earlier
export SRAM_GATES_AT_PIN ?=       # SRAMs whose clock gate stands beside the macro

# PORT REFERENCE
# With the tree built, the port budgets count from the register whose clock
# arrives nearest the mean, picked when the constraints are read. Set to 1,
# every stage after the tree reads them once its wires are estimated or
# extracted, so the pick sees the latencies that the stage times with.
export SDC_AFTER_PARASITICS ?= 1

# ROUTING
export ROUTE_ADJUSTMENT ?= 0.25
export ROUTE_SETUP_MARGIN ?= 5
export ROUTE_HOLD_MARGIN ?= 12   # every end, on global routes
export ECO_HOLD_MARGIN ?= 12     # ends that miss it on extracted routes
export ROUTE_ECO_PASSES ?= func shift

# Release 1.5's layout of release 1.2's product ended 0.7 ps over the path
# from m_axis_tready to OUT1's enable, behind two pairs of hold buffers. The
# routed design's first pass repairs setup towards 30 ps with hold held.
export ROUTED_SETUP_MARGIN ?= 30  # ps
export ROUTED_ANY_GAIN ?= 1

# FILL
export FILL_CELLS ?= $(foreach vt,L SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
