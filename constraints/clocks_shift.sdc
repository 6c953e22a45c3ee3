# CLOCKS
create_clock -name clk_scan -period 10000 [get_ports clk_core]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds scan_mode high, which opens every clock gate through its
# test enable and hands both internal resets to their ports.
set_case_analysis 1 [get_ports scan_mode]
