include = "signoff/caledonia_seg.limits.toml"
design = "design.json"

# The flow's results; -D flow=FOLDER times a layout built elsewhere.
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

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

# Check-only. Every other mode holds scan_en by case analysis, so this one leaves it free and
# times its paths to the scan flops and clock gates at the shift rate. No test runs in it.
[[mode]]
name = "scan_enable"
sdc = ["constraints/scan_enable.sdc"]

# SCAN PORTS OUTSIDE SHIFT
# Outside shift the scan ports carry nothing, and take half the core period against clk.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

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
reason = "register port reset, through a three-stage synchronizer of plain flops on reg_clk and another on clk, which holds the core side of the register port; no mode bypasses them"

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

# BENCH AND RESET CHECK
[[fault]]
patch = "tests/faults/xcheck_rdreq_last_unreset.patch"
command = "make xcheck-rtl"
says = "unknown control output"

[[fault]]
patch = "tests/faults/context_freed_before_last_read.patch"
fails = "bench:run/test=gather"

[[fault]]
patch = "tests/faults/bist_hold_released_at_run_end.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/av_ram_bist_fail_tied_low.patch"
fails = "bench:run/test=bist_fault,memory_stuck_zero=u_stage_b0_lo,u_stage_b1_lo,u_av_ram,u_sge_ram,u_rq_ram1"

[[fault]]
patch = "tests/faults/output_valid_kept_through_reset.patch"
fails = "bench:run/test=resets,seed=1"

# MIGREQ
[[fault]]
patch = "tests/faults/mig_req_held_zero.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/mig_req_from_bit_127.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
patch = "tests/faults/mig_req_per_packet.patch"
fails = "bench:run/test=regport"

[[fault]]
patch = "tests/faults/mig_req_context_0_only.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
patch = "tests/faults/mig_req_ipv6_dropped.patch"
fails = "bench:run/test=latency"

# PERIODIC ACKREQ
# The random runs set bit [127] at random on every QP, and regport rewrites it during a message.
[[fault]]
patch = "tests/faults/ack_periodic_ignored.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
patch = "tests/faults/ack_periodic_from_bit_126.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
patch = "tests/faults/ack_periodic_psn_zero.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
patch = "tests/faults/ack_periodic_per_packet.patch"
fails = "bench:run/test=regport"

[[fault]]
patch = "tests/faults/ack_periodic_context_0_only.patch"
fails = "bench:run/test=random,seed=1"

# NETLIST AND LAYOUT
[[fault]]
name = "scan_flop_skipped"
build = "tclsh tests/faults/scan_flop_skipped.tcl build/flow/scan_chains.txt build/flow/3_3_place.v build/flow/3_3_place.v"
command = "make scan-shift SIGNOFF_NETLIST=build/flow/3_3_place.v"
says = "FAIL chain 7"
needs = ["build/flow/3_3_place.v", "build/flow/scan_chains.txt"]

[[fault]]
patch = "tests/faults/mbist_stuck_bit.patch"
command = "make mbist SIGNOFF_NETLIST=build/flow/3_3_place.v"
says = "FAIL u_qpc_ram pass 0"
needs = ["build/flow/3_3_place.v"]

[[fault]]
name = "tdo_reset_lost"
build = "tclsh tests/faults/tdo_reset_lost.tcl build/flow/3_3_place.v build/flow/3_3_place.v"
command = "make xcheck-netlist SIGNOFF_NETLIST=build/flow/3_3_place.v"
says = "unknown control output"
needs = ["build/flow/3_3_place.v"]

[[fault]]
name = "slvt_swapped"
build = "tclsh tests/faults/slvt_swapped.tcl build/flow/3_3_place.def build/flow/3_3_place.def"
command = "make check-targets SIGNOFF_DEF=build/flow/3_3_place.def"
says = "FAIL SLVT share of cells"
needs = ["build/flow/3_3_place.def", "build/flow/1_synth.v", "build/flow/scan_chains.txt"]

[[fault]]
name = "clock_buffer_slowed"
build = "tclsh tests/faults/clock_buffer_slowed.tcl build/flow/6_final.def build/flow/6_final.def"
command = "make clock-skew SIGNOFF_DEF=build/flow/6_final.def"
says = "FAIL skew SS"
needs = ["build/flow/6_final.def", "build/flow/6_final.spef"]

[[fault]]
name = "mig_req_flop_unlisted"
build = "tclsh tests/faults/mig_req_flop_unlisted.tcl build/flow/4_2_scan_chains.txt build/flow/4_2_scan_chains.txt"
command = "make scan-shift SIGNOFF_NETLIST=build/flow/6_final.v SCAN_CHAINS=build/flow/4_2_scan_chains.txt"
says = "FAIL chain"  # the chain that holds mig_req_q, which its build prints
needs = ["build/flow/6_final.v", "build/flow/4_2_scan_chains.txt"]

[[fault]]
name = "mig_req_unconnected"
build = "tclsh tests/faults/mig_req_unconnected.tcl build/flow/6_final.def build/flow/6_final.def"
fails = "equiv"
needs = ["build/flow/6_final.def"]

[[fault]]
name = "spare_cluster_removed"
build = "tclsh tests/faults/spare_cluster_removed.tcl build/flow/3_4_spares.def build/flow/3_4_spares.def"
command = "make check-spares SIGNOFF_DEF=build/flow/3_4_spares.def"
says = "FAIL clusters"
needs = ["build/flow/3_4_spares.def"]
