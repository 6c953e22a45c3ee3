# SHIFT MODE: THE TWO-UNIT DERIVATIVE
source constraints/shift.sdc

# CLOCK-PATH TRANSITION
set_max_transition 80 -clock_path [all_clocks]
