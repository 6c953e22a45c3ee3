# CLOCKS: THE 1.125 GHZ GRADE
# The same clocks as constraints/clocks_func.sdc, with the core period at
# 888 ps. The control clock stays at half the core clock.
create_clock -name clk_core -period 888 [get_ports clk_core]

# The gate passes every second core pulse, so the control clock is high for
# half a core period and rises on every fourth master edge.
create_generated_clock -name clk_ctrl -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 5} [get_pins u_clocks.u_ctrl_clock.u_icg/GCLK]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds scan_mode low, which also closes every scan enable.
set_case_analysis 0 [get_ports scan_mode]
