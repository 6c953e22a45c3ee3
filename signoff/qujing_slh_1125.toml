include = "signoff/qujing_slh_1125.limits.toml"
design = "build/1125/design.json"
patience = 3

[files]
synth = "build/1125/synth/qujing_slh.v"
def = "build/1125/final/qujing_slh.def"
gds = "build/1125/final/qujing_slh.gds"

# SAME FOOTPRINT AS RELEASE 1.2
# The grade takes the 1.0625 GHz block's place in the chip, so its ports,
# pin shapes, pin order and outline are release 1.2's final layout as make
# rebuilds it. Placement, clock tree, scan order and routing are its own.
[frozen]
start = "build/capture_final/qujing_slh.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in replacement for the 1.0625 GHz block in the chip's floorplan"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/1125/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1125/shift.sdc"]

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
# The scan fault remakes the patched copy, and the grade's synthesis and
# layout through stitching, because the flush runs on its stitched netlist.
# Release 1.2's wipe fault edits the line that the patch's context holds, so
# the grade's cuts the wipe counter short instead.
[[fault]]
patch = "tests/cases/faults/scan_wipe_short.patch"
build = "make capture_rtl grade_scan_stitch"
command = "make grade_scan_flush"
says = "in wipe cycle"
needs = ["build/1125/scan_stitch/qujing_slh.v", "build/1125/scan_stitch/chains.txt"]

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
committed = "abstract/qujing_slh_1125.lef"
built = "build/1125/handoff/qujing_slh.lef"

# The grade's files in abstract/ carry its name, so each is paired by hand.
[[rebuilt]]
committed = "abstract/qujing_slh_1125_func_SS.lib"
built = "build/1125/handoff/qujing_slh_func_SS.lib"

[[rebuilt]]
committed = "abstract/qujing_slh_1125_func_FF.lib"
built = "build/1125/handoff/qujing_slh_func_FF.lib"

[[rebuilt]]
committed = "abstract/qujing_slh_1125_shift_SS.lib"
built = "build/1125/handoff/qujing_slh_shift_SS.lib"

[[rebuilt]]
committed = "abstract/qujing_slh_1125_shift_FF.lib"
built = "build/1125/handoff/qujing_slh_shift_FF.lib"

# RELEASE 1.3: THE 1.125 GHZ GRADE
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[goal]]
figure = "power_mw"
max = 70.0

[[goal]]
figure = "cell_area_um2"
max = 14800
