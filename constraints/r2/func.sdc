# FUNCTIONAL MODE: THE TWO-UNIT DERIVATIVE
# The block's clocks, drivers and port budgets.
source constraints/func.sdc

# CLOCK-PATH TRANSITION
# The tree is built for 60 ps at its sinks. The cap leaves room for the
# gated branches' last buffer and the clock gates' own outputs.
set_max_transition 80 -clock_path [all_clocks]
