include = "signoff/caledonia_seg.limits.toml"
name = "caledonia_seg-eco"
design = "eco/design.json"

# Release 1.2: release 1.1's routed database with the MigReq ECO.
[vars]
flow = "build/eco"

[files]
synth = "$flow/1_synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# FROZEN
# Release 1.1 stays as it was routed. The new registers join the clock tree as sinks, and the
# two base gates that fed the changed header registers drive nothing after the edit and are
# removed. Added cells change no start cell, so the copied gates and repair cells (eco_*)
# need no entry.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_control.u_context_table.g_store[0].fields[256]$_DFF_P_",
    "u_control.u_context_table.g_store[1].fields[256]$_DFF_P_",
    "u_control.u_context_table.g_store[2].fields[256]$_DFF_P_",
    "u_control.u_context_table.g_store[3].fields[256]$_DFF_P_",
    "u_datapath.u_header_builder.mig_req_q$_DFF_P_",
    "_084845_",
    "_085759_",
]
reason = "the functional ECO adds the MigReq registers to the clock tree, and removes the gates that the changed header registers no longer read"

# ECO TARGETS
# The patch's own estimate, from the synthesized cones before the first layout: five
# registers and seven gates. Cells added may be at most twice that.
[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "cells_moved"
max = 0

# Nets whose pins the ECO changes: the twelve outputs of new cells, at most fifteen cone
# leaves, the clock and scan enable nets of five registers and the five scan segments that
# they split, 42 in all, and at most two more for each of the twelve repair cells that the
# cell bound leaves.
[[goal]]
figure = "nets_rerouted"
max = 66

# OUTLINE
# Fixed at RTL freeze: a core of 420.012 x 104.22 um in a die of 422.172 x 106.38 um.
[[goal]]
figure = "die_area_um2"
min = 44910.0
max = 44911.0

[[goal]]
figure = "core_area_um2"
min = 43773.0
max = 43774.0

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
# the four M9 straps of the rail that lie under the 20 um bump.
[power]
sources.VDD = [
    ["M9", 17.33, 18.08], ["M9", 17.33, 26.08], ["M9", 17.33, 34.08], ["M9", 22.33, 18.08],
    ["M9", 22.33, 26.08], ["M9", 22.33, 34.08], ["M9", 27.33, 18.08], ["M9", 27.33, 26.08],
    ["M9", 27.33, 34.08], ["M9", 32.33, 18.08], ["M9", 32.33, 26.08], ["M9", 32.33, 34.08],
    ["M9", 117.33, 18.08], ["M9", 117.33, 26.08], ["M9", 117.33, 34.08], ["M9", 122.33, 18.08],
    ["M9", 122.33, 26.08], ["M9", 122.33, 34.08], ["M9", 127.33, 18.08], ["M9", 127.33, 26.08],
    ["M9", 127.33, 34.08], ["M9", 132.33, 18.08], ["M9", 132.33, 26.08], ["M9", 132.33, 34.08],
    ["M9", 217.33, 18.08], ["M9", 217.33, 26.08], ["M9", 217.33, 34.08], ["M9", 222.33, 18.08],
    ["M9", 222.33, 26.08], ["M9", 222.33, 34.08], ["M9", 227.33, 18.08], ["M9", 227.33, 26.08],
    ["M9", 227.33, 34.08], ["M9", 232.33, 18.08], ["M9", 232.33, 26.08], ["M9", 232.33, 34.08],
    ["M9", 317.33, 18.08], ["M9", 317.33, 26.08], ["M9", 317.33, 34.08], ["M9", 322.33, 18.08],
    ["M9", 322.33, 26.08], ["M9", 322.33, 34.08], ["M9", 327.33, 18.08], ["M9", 327.33, 26.08],
    ["M9", 327.33, 34.08], ["M9", 332.33, 18.08], ["M9", 332.33, 26.08], ["M9", 332.33, 34.08],
    ["M9", 67.33, 68.08], ["M9", 67.33, 76.08], ["M9", 67.33, 84.08], ["M9", 72.33, 68.08],
    ["M9", 72.33, 76.08], ["M9", 72.33, 84.08], ["M9", 77.33, 68.08], ["M9", 77.33, 76.08],
    ["M9", 77.33, 84.08], ["M9", 82.33, 68.08], ["M9", 82.33, 76.08], ["M9", 82.33, 84.08],
    ["M9", 167.33, 68.08], ["M9", 167.33, 76.08], ["M9", 167.33, 84.08], ["M9", 172.33, 68.08],
    ["M9", 172.33, 76.08], ["M9", 172.33, 84.08], ["M9", 177.33, 68.08], ["M9", 177.33, 76.08],
    ["M9", 177.33, 84.08], ["M9", 182.33, 68.08], ["M9", 182.33, 76.08], ["M9", 182.33, 84.08],
    ["M9", 267.33, 68.08], ["M9", 267.33, 76.08], ["M9", 267.33, 84.08], ["M9", 272.33, 68.08],
    ["M9", 272.33, 76.08], ["M9", 272.33, 84.08], ["M9", 277.33, 68.08], ["M9", 277.33, 76.08],
    ["M9", 277.33, 84.08], ["M9", 282.33, 68.08], ["M9", 282.33, 76.08], ["M9", 282.33, 84.08],
    ["M9", 367.33, 68.08], ["M9", 367.33, 76.08], ["M9", 367.33, 84.08], ["M9", 372.33, 68.08],
    ["M9", 372.33, 76.08], ["M9", 372.33, 84.08], ["M9", 377.33, 68.08], ["M9", 377.33, 76.08],
    ["M9", 377.33, 84.08], ["M9", 382.33, 68.08], ["M9", 382.33, 76.08], ["M9", 382.33, 84.08],
]
sources.VSS = [
    ["M9", 69.83, 18.08], ["M9", 69.83, 26.08], ["M9", 69.83, 34.08], ["M9", 74.83, 18.08],
    ["M9", 74.83, 26.08], ["M9", 74.83, 34.08], ["M9", 79.83, 18.08], ["M9", 79.83, 26.08],
    ["M9", 79.83, 34.08], ["M9", 84.83, 18.08], ["M9", 84.83, 26.08], ["M9", 84.83, 34.08],
    ["M9", 169.83, 18.08], ["M9", 169.83, 26.08], ["M9", 169.83, 34.08], ["M9", 174.83, 18.08],
    ["M9", 174.83, 26.08], ["M9", 174.83, 34.08], ["M9", 179.83, 18.08], ["M9", 179.83, 26.08],
    ["M9", 179.83, 34.08], ["M9", 184.83, 18.08], ["M9", 184.83, 26.08], ["M9", 184.83, 34.08],
    ["M9", 269.83, 18.08], ["M9", 269.83, 26.08], ["M9", 269.83, 34.08], ["M9", 274.83, 18.08],
    ["M9", 274.83, 26.08], ["M9", 274.83, 34.08], ["M9", 279.83, 18.08], ["M9", 279.83, 26.08],
    ["M9", 279.83, 34.08], ["M9", 284.83, 18.08], ["M9", 284.83, 26.08], ["M9", 284.83, 34.08],
    ["M9", 369.83, 18.08], ["M9", 369.83, 26.08], ["M9", 369.83, 34.08], ["M9", 374.83, 18.08],
    ["M9", 374.83, 26.08], ["M9", 374.83, 34.08], ["M9", 379.83, 18.08], ["M9", 379.83, 26.08],
    ["M9", 379.83, 34.08], ["M9", 384.83, 18.08], ["M9", 384.83, 26.08], ["M9", 384.83, 34.08],
    ["M9", 19.83, 68.08], ["M9", 19.83, 76.08], ["M9", 19.83, 84.08], ["M9", 24.83, 68.08],
    ["M9", 24.83, 76.08], ["M9", 24.83, 84.08], ["M9", 29.83, 68.08], ["M9", 29.83, 76.08],
    ["M9", 29.83, 84.08], ["M9", 34.83, 68.08], ["M9", 34.83, 76.08], ["M9", 34.83, 84.08],
    ["M9", 119.83, 68.08], ["M9", 119.83, 76.08], ["M9", 119.83, 84.08], ["M9", 124.83, 68.08],
    ["M9", 124.83, 76.08], ["M9", 124.83, 84.08], ["M9", 129.83, 68.08], ["M9", 129.83, 76.08],
    ["M9", 129.83, 84.08], ["M9", 134.83, 68.08], ["M9", 134.83, 76.08], ["M9", 134.83, 84.08],
    ["M9", 219.83, 68.08], ["M9", 219.83, 76.08], ["M9", 219.83, 84.08], ["M9", 224.83, 68.08],
    ["M9", 224.83, 76.08], ["M9", 224.83, 84.08], ["M9", 229.83, 68.08], ["M9", 229.83, 76.08],
    ["M9", 229.83, 84.08], ["M9", 234.83, 68.08], ["M9", 234.83, 76.08], ["M9", 234.83, 84.08],
    ["M9", 319.83, 68.08], ["M9", 319.83, 76.08], ["M9", 319.83, 84.08], ["M9", 324.83, 68.08],
    ["M9", 324.83, 76.08], ["M9", 324.83, 84.08], ["M9", 329.83, 68.08], ["M9", 329.83, 76.08],
    ["M9", 329.83, 84.08], ["M9", 334.83, 68.08], ["M9", 334.83, 76.08], ["M9", 334.83, 84.08],
]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["pld_tkeep", "pld_tlast", "reg_addr[0]", "reg_addr[1]"]
reason = "the packet length gives the payload bytes, so tkeep and tlast of the payload stream are not read; registers are 32-bit aligned"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to another"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, through a three-stage synchronizer of plain flops; no mode bypasses it"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "register port reset, through a three-stage synchronizer of plain flops; no mode bypasses it"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.tdo"]
reason = "asynchronous TAP reset, as IEEE 1149.1 requires; the tdo flop loads 0 outside the shift states, so its release changes nothing"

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
from = ["u_reg_port.core_ack", "u_reg_port.core_busy", "functional_rst_n"]
reason = "acknowledge, busy and core-active levels back to the register clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data"]
reason = "read data held from the command's end until the next command"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_ctrl[0]"]
reason = "BIST start level from the TAP into the core"

[[crossing]]
scheme = "qualified"
from = ["u_tap.mbist_ctrl"]
reason = "macro mask, held in MBIST_CTRL and taken on the synchronized start edge"

[[crossing]]
scheme = "other"
from = ["u_tap.mbist_ctrl"]
modes = ["capture"]
reason = "in scan capture scan_mode blocks the BIST start, so the mask register never loads and nothing qualifies it"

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
patch = "tests/faults/eco_mig_req_held_zero.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/eco_mig_req_from_bit_127.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
patch = "tests/faults/eco_mig_req_per_packet.patch"
fails = "bench:run/test=regport"

[[fault]]
patch = "tests/faults/eco_mig_req_context_0_only.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
patch = "tests/faults/eco_mig_req_ipv6_dropped.patch"
fails = "bench:run/test=latency"

[[fault]]
name = "eco_chain_flop_unlisted"
build = "tclsh tests/faults/eco_chain_flop_unlisted.tcl build/eco/4_2_scan_chains.txt build/eco/4_2_scan_chains.txt"
command = "make scan-shift SIGNOFF_NETLIST=build/eco/6_final.v SCAN_CHAINS=build/eco/4_2_scan_chains.txt OWN_BUILD=build/eco/own"
says = "FAIL chain 7"
needs = ["build/eco/6_final.v", "build/eco/4_2_scan_chains.txt"]

[[fault]]
name = "eco_mig_req_unconnected"
build = "tclsh tests/faults/eco_mig_req_unconnected.tcl build/eco/6_final.def build/eco/6_final.def"
fails = "equiv"
needs = ["build/eco/6_final.def"]
