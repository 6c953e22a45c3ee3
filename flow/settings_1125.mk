# THE 1.125 GHZ GRADE
# Settings that differ from flow/settings.mk, which supplies the rest. The
# grade reads its own constraints and takes release 1.2's pins.
export SDC_DIR := constraints/1125
export PIN_LEF := abstract/qujing_slh.lef

# NB1's clock gate stands beside the macro: placed with its enable logic, it
# was 36 um from the clock pin, whose wire made NB1 35 ps late.
export SRAM_GATES_AT_PIN := u_nb1.u_macro

# Input ports' hold at FF read up to 5 ps better with both corners loaded
# than alone, where sign-off reads it: a last pass repairs it at FF alone.
export ROUTE_ECO_PASSES := func shift func_fast

# The grade's layout closed with the constraints read before the wires and
# repair free on the port nets; its m_axis_tready buffer, rebuilt into the
# logic, comes back in the routed design's first pass.
export SDC_AFTER_PARASITICS := 0
export PORT_NETS_KEPT := 0

# The grade meets its setup goal without the routed setup repair.
export ROUTED_SETUP_MARGIN :=
export ROUTED_ANY_GAIN := 0
