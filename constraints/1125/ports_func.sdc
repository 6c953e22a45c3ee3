# PORTS: THE 1.125 GHZ GRADE
# The chip's side of every interface keeps its delays, so the budgets are
# the 1.0625 GHz grade's in picoseconds.
source constraints/ports_func.sdc

# Each reset's wire into the first stage of its synchronizer gets a full
# core period of this grade without clock latency, which keeps it short;
# hold is left to the synchronizer, as in the shared file.
set_max_delay 888 -ignore_clock_latency -from $reset_inputs -to $first_stages
