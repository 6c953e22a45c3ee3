kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeram_256x64 = 2.0

# CLOCKS
# The 1.125 GHz grade. The control clock stays at half the core clock, and
# the chip's side of every interface keeps the delays that it has at the
# 1.0625 GHz grade, so the port budgets below are unchanged in picoseconds.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 1.776
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# WEST
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ent_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# EAST
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.470]
load_ff = 5.0

# NORTH
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "wots_pk_slots"
value = "bench_wots_pk_cycles * bench_round_units / 24"
max = 660

# OUTLINE
# Fixed at RTL freeze: the frozen scan netlist and the six macros at 46%
# starting utilization give a core of 309.42 x 154.71 um; a die twice as wide
# as it is tall around that core is 318.06 x 159.03 um.
[[goal]]
figure = "die_area_um2"
max = 50600
