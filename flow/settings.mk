# KIT
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# RUNS
export SYNTH_THREADS ?= 8
export FLOW_THREADS ?= 8

# FLOORPLAN
export CORE_UTILIZATION ?= 46
export CORE_ASPECT ?= 0.5
export CORE_MARGIN ?= 2.16
export MACRO_HALO ?= 2.0
export MACRO_CHANNEL ?= 10.0
export TAP_DISTANCE ?= 25

# PLACEMENT
export PLACE_DENSITY ?= 0.62
export SCAN_CHAINS ?= 16
export SIGNAL_LAYERS ?= M2-M7
export CLOCK_LAYERS ?= M4-M7
