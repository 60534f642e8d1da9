include = ["signoff/skopelos_ed.limits.toml", "scripts/bump_sources.toml"]
design = "design.json"

# The build folder can be named on the command line: -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/syn/skopelos_ed.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock domains or clock edges; transparent only in shift"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[1]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]"]
reason = "APB byte address bits 1:0 are ignored, and bits 7:1 of BIST_CTRL are reserved (Skopelos-ED interface, APB registers)"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[0]"]
reason = "a beat holds at least one byte and tkeep is contiguous from bit 0, so bit 0 is always set and the byte count needs only bits 15:1"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cmd_req", "u_apb_regs.stat_req", "u_mbist.apb_cmd_ack", "u_mbist.apb_stat_ack", "u_tap.cmd_req", "u_tap.stat_req"]
reason = "four-phase request and acknowledge of the APB and TAP command and status handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.tap_cmd_ack", "u_mbist.tap_stat_ack"]
gated_by = ["u_tap.state"]
reason = "acknowledges into the TAP, whose synchronizers clear in Test-Logic-Reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cmd_data", "u_tap.cmd_data"]
reason = "BIST command word held stable while its request is high; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.stat_data_apb", "u_mbist.stat_data_tap"]
reason = "status word held stable while its acknowledge is high; each side loads it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.sync"]
reason = "core reset asserted at once and released through two flops"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_regs.u_reset_sync.meta", "u_apb_regs.u_reset_sync.sync"]
reason = "APB reset asserted at once and released through two flops"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_mbist.u_trst_sync.meta", "u_mbist.u_trst_sync.sync"]
reason = "TAP reset carried into the core clock by a reset synchronizer, whose output holds the TAP request synchronizers clear"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.cmd_req", "u_tap.ir", "u_tap.state"]
reason = "IEEE 1149.1 resets the TAP controller, instruction register and command request asynchronously and needs them to follow tms from the first tck edge after trst_n rises, so the release is not synchronized"
