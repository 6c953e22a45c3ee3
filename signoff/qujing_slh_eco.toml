include = "signoff/qujing_slh.limits.toml"
design = "build/capture_rtl/design.json"
patience = 3

[files]
synth = "build/capture_synth/qujing_slh.v"
def = "build/capture_final/qujing_slh.def"
gds = "build/capture_final/qujing_slh.gds"

# FROZEN DESIGN
# The base layout's routed database (rtl/ without the patch) as make rebuilds
# it. The ECO moves only the bank gates' test pins onto the scan enable
# network and routes those nets again, so every cell stays where it was and
# only wiring changes.
[frozen]
start = "build/final/qujing_slh.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# PORTS BEYOND THE LOCKED ONES
[[timing.port]]
name = "clk_ctrl_phase"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every access answers OKAY, unused addresses included, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are whole 32-bit words, so the byte offset within a word is not decoded"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "chip resets may change at any time; each passes its own two-stage synchronizer on clk_core, assertion included"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["shift"]
reason = "in scan mode the synchronizers are bypassed so the tester drives the internal resets from the ports"

# POWER
[power]
workload = "test=workload"

# FAULTS
# The scan fault remakes synthesis and the layout through stitching, because
# the flush runs on the stitched netlist. A whole build is over 3 GB, and its
# copies then keep only the large files that the run reads or needs names.
[[fault]]
patch = "tests/cases/faults/scan_wipe_skipped.patch"
build = "make scan_stitch"
command = "make scan_flush"
says = "after the wipe"
needs = ["build/scan_stitch/qujing_slh.v", "build/scan_stitch/chains.txt"]

# The bench faults patch rtl/, so the patched copy is made again.
[[fault]]
patch = "tests/cases/faults/stream_ready_in_reset.patch"
build = "make capture_rtl"
fails = "bench:run/test=resets,seed=7"

[[fault]]
patch = "tests/cases/faults/message_digest_cut.patch"
build = "make capture_rtl"
fails = "bench:run/test=verify"

# HAND-OFF ABSTRACT
[[rebuilt]]
committed = "abstract/qujing_slh.lef"
built = "build/handoff/qujing_slh.lef"

# The 1.125 GHz grade's models in abstract/ start with the same name, so
# each mode is matched on its own.
[[rebuilt]]
committed = "abstract/qujing_slh_func_*.lib"
built = "build/handoff/qujing_slh_func_*.lib"

[[rebuilt]]
committed = "abstract/qujing_slh_shift_*.lib"
built = "build/handoff/qujing_slh_shift_*.lib"

# RELEASE 1.2
# The ECO's own targets: release 1.1.1's margins and budgets, and a change
# in metal alone.
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[goal]]
figure = "power_mw"
max = 70.0

[[goal]]
figure = "cell_area_um2"
max = 14300

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
