kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 at two round units

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeram_256x64 = 2.0

# The two-round-unit derivative. It keeps the block's clocks, port budgets,
# layers and IR limit. Its outline is its own, fixed at its RTL freeze by the
# same rule (2:1 at 46% starting utilization).

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 1.882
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
# The derivative's first synthesis and its macros at 46% starting
# utilization give 581 rows, a core of 313.74 x 156.87 um; a die twice as
# wide as it is tall around that core is 322.38 x 161.19 um.
[[goal]]
figure = "die_area_um2"
max = 51965
