# Release 2.5, the speed grade with release 2.3's function, the port fixes
# and its power recovered, built in full from the patched copy of the sources and from
# the block's constraints with the speed grade's period, which make writes
# to build/halley_lp.
include = ["signoff/halley_lp.limits.toml", "signoff/bumps_lp.toml"]
design = "eco/halley_lp.json"

# another layout of release 2.5, such as a placer draw of the margin
# runs, is judged with -D build=FOLDER
[vars]
build = "build/halley_lp"

[files]
synth = "$build/synth/halley.v"
def = "$build/final/halley.def"
gds = "$build/final/halley.gds"

[[mode]]
name = "func"
sdc = ["$build/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["$build/constraints/mbist.sdc"]

# power and IR read the macros from a copy of the kit's Liberty without its power groups, so each macro counts only [power] macro_mw
[[macro]]
name = "fakeram_256x64"
model = ["$build/src/tb/models/fakeram_256x64.v"]
lib = { typical = "build/kit/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["$build/src/tb/models/fakeram7_256x32.v"]
lib = { typical = "build/kit/fakeram7_256x32.lib" }

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes between the core clock tree and the TAP data-register branch"

# port budgets that the specification leaves to the implementation: mode
# shift, the credit inputs, the TAP and the scan ports
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "slice_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "out_*"
input_ns = [0.0, 0.300]

[[timing.port]]
name = "tms"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tdi"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tdo*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.125]
output_ns = [0.0, 0.125]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# the pipe's clock spine drives the clock pins, the neighbouring stages the rest
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "tck"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.run", "u_mbist_ctrl.done_out"]
reason = "the BIST run bit enters clk, and the BIST done enters the TAP data-register clock, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is an outside pin and reaches only the asynchronous clears of the core reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["gen_slice[*].u_slice.u_action_collar.fail_address", "gen_slice[*].u_slice.u_action_collar.fail_seen", "u_front_egr.u_table_collar.fail_address", "u_front_egr.u_table_collar.fail_seen", "u_front_ing.u_table_collar.fail_address", "u_front_ing.u_table_collar.fail_seen"]
reason = "BIST status is stable while done is high and is captured only while the synchronized done is high"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP controller, instruction register and run bit directly; the specification holds tms at 1 at the first tck edge after its release, so the controller stays in Test-Logic-Reset at an edge that falls inside the release"

[[crossing]]
scheme = "other"
from = ["u_tap.state", "u_tap.instruction", "u_tap.run", "u_tap.bypass", "u_tap.idcode_shift", "u_tap.status_shift", "u_tap.control_shift", "tdi"]
modes = ["shift"]
reason = "in scan test the TAP data registers run on clk while the controller stays on tck, which is held still during scan shift and capture"

# release 2.2's outline, which release 2.4 keeps: release 1.1's 275.94 x
# 137.97 um
[[goal]]
figure = "die_area_um2"
min = 38000
max = 38100
