include = "signoff/qujing_slh_r2.limits.toml"
design = "build/r2/design.json"
patience = 3

[files]
synth = "build/r2/synth/qujing_slh.v"
def = "build/r2/final/qujing_slh.def"
gds = "build/r2/final/qujing_slh.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/r2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/r2/shift.sdc"]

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
# The scan fault remakes the patched copy, the derivative's copy of it, and
# the derivative's synthesis and layout through stitching, because the flush
# runs on its stitched netlist.
[[fault]]
patch = "tests/cases/faults/scan_wipe_short.patch"
build = "make capture_rtl r2_rtl r2_scan_stitch"
command = "make r2_scan_flush"
says = "in wipe cycle"
needs = ["build/r2/scan_stitch/qujing_slh.v", "build/r2/scan_stitch/chains.txt"]

# The bench faults patch rtl/, so both copies are made again.
[[fault]]
patch = "tests/cases/faults/stream_ready_in_reset.patch"
build = "make capture_rtl r2_rtl"
fails = "bench:run/test=resets,seed=7"

[[fault]]
patch = "tests/cases/faults/message_digest_cut.patch"
build = "make capture_rtl r2_rtl"
fails = "bench:run/test=verify"

# HAND-OFF ABSTRACT
[[rebuilt]]
committed = "abstract/qujing_slh_r2.lef"
built = "build/r2/handoff/qujing_slh.lef"

# The derivative's files in abstract/ carry its name, so each is paired by hand.
[[rebuilt]]
committed = "abstract/qujing_slh_r2_func_SS.lib"
built = "build/r2/handoff/qujing_slh_func_SS.lib"

[[rebuilt]]
committed = "abstract/qujing_slh_r2_func_FF.lib"
built = "build/r2/handoff/qujing_slh_func_FF.lib"

[[rebuilt]]
committed = "abstract/qujing_slh_r2_shift_SS.lib"
built = "build/r2/handoff/qujing_slh_shift_SS.lib"

[[rebuilt]]
committed = "abstract/qujing_slh_r2_shift_FF.lib"
built = "build/r2/handoff/qujing_slh_shift_FF.lib"

# RELEASE 1.4: THE TWO-UNIT DERIVATIVE
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[goal]]
figure = "power_mw"
max = 70.0

# The outline's goal (die area at most 51,965 um2) stands in the locked
# limits, signoff/qujing_slh_r2.limits.toml.
