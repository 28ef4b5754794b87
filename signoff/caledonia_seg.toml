include = "signoff/caledonia_seg.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/3_3_place.def"
gds = "build/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

# SCAN PORTS OUTSIDE SHIFT
# Outside shift the scan ports carry nothing, and take half the core period against clk.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# POWER
# Each rail is fed under its own bumps of the 50 um checkerboard: three points along each of
# the two M9 straps of that rail under the bump.
[power]
sources.VDD = [
    ["M9", 22.78, 18.08], ["M9", 22.78, 26.08], ["M9", 22.78, 34.08], ["M9", 32.78, 18.08],
    ["M9", 32.78, 26.08], ["M9", 32.78, 34.08], ["M9", 72.78, 68.08], ["M9", 72.78, 76.08],
    ["M9", 72.78, 84.08], ["M9", 82.78, 68.08], ["M9", 82.78, 76.08], ["M9", 82.78, 84.08],
    ["M9", 122.78, 18.08], ["M9", 122.78, 26.08], ["M9", 122.78, 34.08], ["M9", 132.78, 18.08],
    ["M9", 132.78, 26.08], ["M9", 132.78, 34.08], ["M9", 172.78, 68.08], ["M9", 172.78, 76.08],
    ["M9", 172.78, 84.08], ["M9", 182.78, 68.08], ["M9", 182.78, 76.08], ["M9", 182.78, 84.08],
    ["M9", 222.78, 18.08], ["M9", 222.78, 26.08], ["M9", 222.78, 34.08], ["M9", 232.78, 18.08],
    ["M9", 232.78, 26.08], ["M9", 232.78, 34.08], ["M9", 272.78, 68.08], ["M9", 272.78, 76.08],
    ["M9", 272.78, 84.08], ["M9", 282.78, 68.08], ["M9", 282.78, 76.08], ["M9", 282.78, 84.08],
    ["M9", 322.78, 18.08], ["M9", 322.78, 26.08], ["M9", 322.78, 34.08], ["M9", 332.78, 18.08],
    ["M9", 332.78, 26.08], ["M9", 332.78, 34.08], ["M9", 372.78, 68.08], ["M9", 372.78, 76.08],
    ["M9", 372.78, 84.08], ["M9", 382.78, 68.08], ["M9", 382.78, 76.08], ["M9", 382.78, 84.08],
]
sources.VSS = [
    ["M9", 17.78, 68.08], ["M9", 17.78, 76.08], ["M9", 17.78, 84.08], ["M9", 27.78, 68.08],
    ["M9", 27.78, 76.08], ["M9", 27.78, 84.08], ["M9", 67.78, 18.08], ["M9", 67.78, 26.08],
    ["M9", 67.78, 34.08], ["M9", 77.78, 18.08], ["M9", 77.78, 26.08], ["M9", 77.78, 34.08],
    ["M9", 117.78, 68.08], ["M9", 117.78, 76.08], ["M9", 117.78, 84.08], ["M9", 127.78, 68.08],
    ["M9", 127.78, 76.08], ["M9", 127.78, 84.08], ["M9", 167.78, 18.08], ["M9", 167.78, 26.08],
    ["M9", 167.78, 34.08], ["M9", 177.78, 18.08], ["M9", 177.78, 26.08], ["M9", 177.78, 34.08],
    ["M9", 217.78, 68.08], ["M9", 217.78, 76.08], ["M9", 217.78, 84.08], ["M9", 227.78, 68.08],
    ["M9", 227.78, 76.08], ["M9", 227.78, 84.08], ["M9", 267.78, 18.08], ["M9", 267.78, 26.08],
    ["M9", 267.78, 34.08], ["M9", 277.78, 18.08], ["M9", 277.78, 26.08], ["M9", 277.78, 34.08],
    ["M9", 317.78, 68.08], ["M9", 317.78, 76.08], ["M9", 317.78, 84.08], ["M9", 327.78, 68.08],
    ["M9", 327.78, 76.08], ["M9", 327.78, 84.08], ["M9", 367.78, 18.08], ["M9", 367.78, 26.08],
    ["M9", 367.78, 34.08], ["M9", 377.78, 18.08], ["M9", 377.78, 26.08], ["M9", 377.78, 34.08],
]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to another"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, through a three-stage synchronizer of plain flops"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register port reset, through a three-stage synchronizer of plain flops"

[[crossing]]
scheme = "synchroniser"
from = ["trst_n"]
to = ["u_tap_reset_sync.*"]
reason = "TAP reset into the core, through a three-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "register request level into the core"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold", "u_reg_port.cmd_index", "u_reg_port.cmd_table", "u_reg_port.cmd_write"]
reason = "command fields held stable from the request until the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_ack", "u_reg_port.core_busy", "u_core_reset_sync.*"]
reason = "acknowledge, busy and core-active levels back to the register clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data"]
reason = "read data held from the command's end until the next command"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_ctrl"]
reason = "BIST start level from the TAP into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.running", "u_mbist.done"]
reason = "BIST status levels into the TAP clock"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass"]
reason = "pass bits settled before done passes its synchronizer, and read only after it"

# OWN CHECKS
[[fault]]
name = "scan_flop_skipped"
build = "tclsh tests/faults/scan_flop_skipped.tcl build/flow/scan_chains.txt build/flow/3_3_place.v build/own/faults/scan_flop_skipped.v"
command = "make scan-shift SIGNOFF_NETLIST=build/own/faults/scan_flop_skipped.v"
says = "FAIL chain 7"
needs = ["build/flow/3_3_place.v", "build/flow/scan_chains.txt"]

[[fault]]
patch = "tests/faults/mbist_stuck_bit.patch"
command = "make mbist SIGNOFF_NETLIST=build/flow/3_3_place.v"
says = "FAIL u_qpc_ram pass 0"
needs = ["build/flow/3_3_place.v"]

[[fault]]
name = "tdo_reset_lost"
build = "tclsh tests/faults/tdo_reset_lost.tcl build/flow/3_3_place.v build/own/faults/tdo_reset_lost.v"
command = "make xcheck-netlist SIGNOFF_NETLIST=build/own/faults/tdo_reset_lost.v"
says = "unknown control output"
needs = ["build/flow/3_3_place.v"]

[[fault]]
name = "slvt_swapped"
build = "tclsh tests/faults/slvt_swapped.tcl build/flow/3_3_place.def build/own/faults/slvt_swapped.def"
command = "make check-targets SIGNOFF_DEF=build/own/faults/slvt_swapped.def"
says = "FAIL SLVT share of cells"
needs = ["build/flow/3_3_place.def", "build/flow/1_synth.v", "build/flow/scan_chains.txt"]

[[fault]]
patch = "tests/faults/xcheck_rdreq_last_unreset.patch"
command = "make xcheck-rtl"
says = "unknown control output"
