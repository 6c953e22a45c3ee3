# THE TWO-UNIT DERIVATIVE
# Settings that differ from flow/settings.mk, which supplies the rest.
export SDC_DIR := constraints/r2

# FLOORPLAN
export CORE_ROWS := 581

# Pins keep release 1.2's sides and order, spread over the new edges.
export PIN_LEF := abstract/qujing_slh.lef
export PIN_SCALE := 1

# ROUTING
export ROUTE_ECO_PASSES := func shift func_fast
