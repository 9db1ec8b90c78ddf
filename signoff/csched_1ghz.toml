include = "signoff/csched_1ghz.limits.toml"
design = "designs/csched_1ghz.json"

# Release 2.0, the 1.0 GHz grade: a new layout of the top from its own
# synthesis of release 2.0's RTL, with release 2.0's slices as macros, in
# release 1.2's outline and pins.
[files]
synth = "build/flow_1ghz/csched/synth/synth.v"
def = "build/flow_1ghz/csched_1ghz/final/final.def"
gds = "build/flow_1ghz/csched_1ghz/final/final.gds"

# Ports, pins and outline stay release 1.2's, so that the part drops into
# the same place. Placement, the clock tree and the chains are new. The
# start is 1.2's routed top without the connections to its slices'
# push_taken pins, which 2.0's slices lack (make's frozen_start.def).
[frozen]
start = "build/flow_1ghz/frozen_start.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.0 GHz grade of release 1.2's top inside its outline and pins"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "csched_slice"
lef = "build/flow_1ghz/csched_slice/views/csched_slice.lef"
gds = "build/flow_1ghz/csched_slice/final/final.gds"
lib = { slow = "build/flow_1ghz/csched_slice/views/csched_slice_slow.lib", typical = "build/flow_1ghz/csched_slice/views/csched_slice_typical.lib", fast = "build/flow_1ghz/csched_slice/views/csched_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/csched.sdc"]
vars = { SIGNOFF_MODE = "func", CSCHED_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/csched.sdc"]
vars = { SIGNOFF_MODE = "shift", CSCHED_PERIOD = "1000" }

[[mode]]
name = "capture"
sdc = ["constraints/csched.sdc"]
vars = { SIGNOFF_MODE = "capture", CSCHED_PERIOD = "1000" }

[[mode]]
name = "mbist"
sdc = ["constraints/csched.sdc"]
vars = { SIGNOFF_MODE = "mbist", CSCHED_PERIOD = "1000" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after the floorplan"

# hresetn is released in step with hclk, so it has the bus's budget.
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.0]

# In shift the functional ports keep their budgets, now against 10 ns clocks.
[[timing.port]]
name = "susp*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "launch_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Power and IR drop at full rate: the workload run's steady window, which the
# bench reports, without its ramp and drain. Feed points: four along each M9
# strap of a bump's net under the 16 um bump, bumps at 50 um with the first
# column a quarter pitch in from the west edge, as flow/csched/pdn.tcl writes
# them into power_sources.toml for this outline (648.2 x 110.2 um) and grid;
# copied here, and to be written again if either changes.
[power]
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
sources.VDD = [
    ["M9", 9.464, 24.080], ["M9", 9.464, 28.080], ["M9", 9.464, 32.080], ["M9", 9.464, 36.080],
    ["M9", 14.664, 24.080], ["M9", 14.664, 28.080], ["M9", 14.664, 32.080], ["M9", 14.664, 36.080],
    ["M9", 56.264, 74.080], ["M9", 56.264, 78.080], ["M9", 56.264, 82.080], ["M9", 56.264, 86.080],
    ["M9", 61.464, 74.080], ["M9", 61.464, 78.080], ["M9", 61.464, 82.080], ["M9", 61.464, 86.080],
    ["M9", 66.664, 74.080], ["M9", 66.664, 78.080], ["M9", 66.664, 82.080], ["M9", 66.664, 86.080],
    ["M9", 108.264, 24.080], ["M9", 108.264, 28.080], ["M9", 108.264, 32.080], ["M9", 108.264, 36.080],
    ["M9", 113.464, 24.080], ["M9", 113.464, 28.080], ["M9", 113.464, 32.080], ["M9", 113.464, 36.080],
    ["M9", 118.664, 24.080], ["M9", 118.664, 28.080], ["M9", 118.664, 32.080], ["M9", 118.664, 36.080],
    ["M9", 160.264, 74.080], ["M9", 160.264, 78.080], ["M9", 160.264, 82.080], ["M9", 160.264, 86.080],
    ["M9", 165.464, 74.080], ["M9", 165.464, 78.080], ["M9", 165.464, 82.080], ["M9", 165.464, 86.080],
    ["M9", 207.064, 24.080], ["M9", 207.064, 28.080], ["M9", 207.064, 32.080], ["M9", 207.064, 36.080],
    ["M9", 212.264, 24.080], ["M9", 212.264, 28.080], ["M9", 212.264, 32.080], ["M9", 212.264, 36.080],
    ["M9", 217.464, 24.080], ["M9", 217.464, 28.080], ["M9", 217.464, 32.080], ["M9", 217.464, 36.080],
    ["M9", 259.064, 74.080], ["M9", 259.064, 78.080], ["M9", 259.064, 82.080], ["M9", 259.064, 86.080],
    ["M9", 264.264, 74.080], ["M9", 264.264, 78.080], ["M9", 264.264, 82.080], ["M9", 264.264, 86.080],
    ["M9", 269.464, 74.080], ["M9", 269.464, 78.080], ["M9", 269.464, 82.080], ["M9", 269.464, 86.080],
    ["M9", 305.864, 24.080], ["M9", 305.864, 28.080], ["M9", 305.864, 32.080], ["M9", 305.864, 36.080],
    ["M9", 311.064, 24.080], ["M9", 311.064, 28.080], ["M9", 311.064, 32.080], ["M9", 311.064, 36.080],
    ["M9", 316.264, 24.080], ["M9", 316.264, 28.080], ["M9", 316.264, 32.080], ["M9", 316.264, 36.080],
    ["M9", 357.864, 74.080], ["M9", 357.864, 78.080], ["M9", 357.864, 82.080], ["M9", 357.864, 86.080],
    ["M9", 363.064, 74.080], ["M9", 363.064, 78.080], ["M9", 363.064, 82.080], ["M9", 363.064, 86.080],
    ["M9", 368.264, 74.080], ["M9", 368.264, 78.080], ["M9", 368.264, 82.080], ["M9", 368.264, 86.080],
    ["M9", 409.864, 24.080], ["M9", 409.864, 28.080], ["M9", 409.864, 32.080], ["M9", 409.864, 36.080],
    ["M9", 415.064, 24.080], ["M9", 415.064, 28.080], ["M9", 415.064, 32.080], ["M9", 415.064, 36.080],
    ["M9", 456.664, 74.080], ["M9", 456.664, 78.080], ["M9", 456.664, 82.080], ["M9", 456.664, 86.080],
    ["M9", 461.864, 74.080], ["M9", 461.864, 78.080], ["M9", 461.864, 82.080], ["M9", 461.864, 86.080],
    ["M9", 467.064, 74.080], ["M9", 467.064, 78.080], ["M9", 467.064, 82.080], ["M9", 467.064, 86.080],
    ["M9", 508.664, 24.080], ["M9", 508.664, 28.080], ["M9", 508.664, 32.080], ["M9", 508.664, 36.080],
    ["M9", 513.864, 24.080], ["M9", 513.864, 28.080], ["M9", 513.864, 32.080], ["M9", 513.864, 36.080],
    ["M9", 519.064, 24.080], ["M9", 519.064, 28.080], ["M9", 519.064, 32.080], ["M9", 519.064, 36.080],
    ["M9", 555.464, 74.080], ["M9", 555.464, 78.080], ["M9", 555.464, 82.080], ["M9", 555.464, 86.080],
    ["M9", 560.664, 74.080], ["M9", 560.664, 78.080], ["M9", 560.664, 82.080], ["M9", 560.664, 86.080],
    ["M9", 565.864, 74.080], ["M9", 565.864, 78.080], ["M9", 565.864, 82.080], ["M9", 565.864, 86.080],
    ["M9", 607.464, 24.080], ["M9", 607.464, 28.080], ["M9", 607.464, 32.080], ["M9", 607.464, 36.080],
    ["M9", 612.664, 24.080], ["M9", 612.664, 28.080], ["M9", 612.664, 32.080], ["M9", 612.664, 36.080],
    ["M9", 617.864, 24.080], ["M9", 617.864, 28.080], ["M9", 617.864, 32.080], ["M9", 617.864, 36.080]
]
sources.VSS = [
    ["M9", 6.864, 74.080], ["M9", 6.864, 78.080], ["M9", 6.864, 82.080], ["M9", 6.864, 86.080],
    ["M9", 12.064, 74.080], ["M9", 12.064, 78.080], ["M9", 12.064, 82.080], ["M9", 12.064, 86.080],
    ["M9", 17.264, 74.080], ["M9", 17.264, 78.080], ["M9", 17.264, 82.080], ["M9", 17.264, 86.080],
    ["M9", 58.864, 24.080], ["M9", 58.864, 28.080], ["M9", 58.864, 32.080], ["M9", 58.864, 36.080],
    ["M9", 64.064, 24.080], ["M9", 64.064, 28.080], ["M9", 64.064, 32.080], ["M9", 64.064, 36.080],
    ["M9", 69.264, 24.080], ["M9", 69.264, 28.080], ["M9", 69.264, 32.080], ["M9", 69.264, 36.080],
    ["M9", 105.664, 74.080], ["M9", 105.664, 78.080], ["M9", 105.664, 82.080], ["M9", 105.664, 86.080],
    ["M9", 110.864, 74.080], ["M9", 110.864, 78.080], ["M9", 110.864, 82.080], ["M9", 110.864, 86.080],
    ["M9", 116.064, 74.080], ["M9", 116.064, 78.080], ["M9", 116.064, 82.080], ["M9", 116.064, 86.080],
    ["M9", 157.664, 24.080], ["M9", 157.664, 28.080], ["M9", 157.664, 32.080], ["M9", 157.664, 36.080],
    ["M9", 162.864, 24.080], ["M9", 162.864, 28.080], ["M9", 162.864, 32.080], ["M9", 162.864, 36.080],
    ["M9", 168.064, 24.080], ["M9", 168.064, 28.080], ["M9", 168.064, 32.080], ["M9", 168.064, 36.080],
    ["M9", 209.664, 74.080], ["M9", 209.664, 78.080], ["M9", 209.664, 82.080], ["M9", 209.664, 86.080],
    ["M9", 214.864, 74.080], ["M9", 214.864, 78.080], ["M9", 214.864, 82.080], ["M9", 214.864, 86.080],
    ["M9", 256.464, 24.080], ["M9", 256.464, 28.080], ["M9", 256.464, 32.080], ["M9", 256.464, 36.080],
    ["M9", 261.664, 24.080], ["M9", 261.664, 28.080], ["M9", 261.664, 32.080], ["M9", 261.664, 36.080],
    ["M9", 266.864, 24.080], ["M9", 266.864, 28.080], ["M9", 266.864, 32.080], ["M9", 266.864, 36.080],
    ["M9", 308.464, 74.080], ["M9", 308.464, 78.080], ["M9", 308.464, 82.080], ["M9", 308.464, 86.080],
    ["M9", 313.664, 74.080], ["M9", 313.664, 78.080], ["M9", 313.664, 82.080], ["M9", 313.664, 86.080],
    ["M9", 318.864, 74.080], ["M9", 318.864, 78.080], ["M9", 318.864, 82.080], ["M9", 318.864, 86.080],
    ["M9", 360.464, 24.080], ["M9", 360.464, 28.080], ["M9", 360.464, 32.080], ["M9", 360.464, 36.080],
    ["M9", 365.664, 24.080], ["M9", 365.664, 28.080], ["M9", 365.664, 32.080], ["M9", 365.664, 36.080],
    ["M9", 407.264, 74.080], ["M9", 407.264, 78.080], ["M9", 407.264, 82.080], ["M9", 407.264, 86.080],
    ["M9", 412.464, 74.080], ["M9", 412.464, 78.080], ["M9", 412.464, 82.080], ["M9", 412.464, 86.080],
    ["M9", 417.664, 74.080], ["M9", 417.664, 78.080], ["M9", 417.664, 82.080], ["M9", 417.664, 86.080],
    ["M9", 459.264, 24.080], ["M9", 459.264, 28.080], ["M9", 459.264, 32.080], ["M9", 459.264, 36.080],
    ["M9", 464.464, 24.080], ["M9", 464.464, 28.080], ["M9", 464.464, 32.080], ["M9", 464.464, 36.080],
    ["M9", 469.664, 24.080], ["M9", 469.664, 28.080], ["M9", 469.664, 32.080], ["M9", 469.664, 36.080],
    ["M9", 506.064, 74.080], ["M9", 506.064, 78.080], ["M9", 506.064, 82.080], ["M9", 506.064, 86.080],
    ["M9", 511.264, 74.080], ["M9", 511.264, 78.080], ["M9", 511.264, 82.080], ["M9", 511.264, 86.080],
    ["M9", 516.464, 74.080], ["M9", 516.464, 78.080], ["M9", 516.464, 82.080], ["M9", 516.464, 86.080],
    ["M9", 558.064, 24.080], ["M9", 558.064, 28.080], ["M9", 558.064, 32.080], ["M9", 558.064, 36.080],
    ["M9", 563.264, 24.080], ["M9", 563.264, 28.080], ["M9", 563.264, 32.080], ["M9", 563.264, 36.080],
    ["M9", 568.464, 24.080], ["M9", 568.464, 28.080], ["M9", 568.464, 32.080], ["M9", 568.464, 36.080],
    ["M9", 610.064, 74.080], ["M9", 610.064, 78.080], ["M9", 610.064, 82.080], ["M9", 610.064, 86.080],
    ["M9", 615.264, 74.080], ["M9", 615.264, 78.080], ["M9", 615.264, 82.080], ["M9", 615.264, 86.080]
]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain has a lockup latch where it leaves a slice and where it passes from the clk flops to the hclk flops"

[[allow]]
what = "unread_input"
names = ["ahb_hburst*", "ahb_hprot*", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave answers every transfer alike: bursts arrive as single transfers with their own addresses, sequential and non-sequential transfers (and busy and idle) differ only in htrans[0], and protection and lock ask nothing of it"

# Clock-domain crossings, each into the receiving unit of a request and
# acknowledge pair
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb.req_q", "u_control.u_regs.ack_q", "u_control.u_tap.start_req_q", "u_control.u_mbist.start_seen", "u_control.u_mbist.busy_q", "u_control.u_mbist.done_out_q", "u_control.u_mbist.refused_q"]
reason = "requests, acknowledges and BIST status, each a level held until answered, into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.stable"]
reason = "the core's synchronized reset, a level, into a two-flop synchronizer of the bus slave, which answers ERROR while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb.hold_addr", "u_control.u_ahb.hold_wdata", "u_control.u_ahb.hold_write"]
reason = "address, data and direction held by the bus slave while its request is up; the register file takes them once it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_regs.rdata_q", "u_control.u_regs.error_q"]
reason = "read data and response held by the register file while its acknowledge is up; the bus slave takes them once it sees the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_tap.macro_q"]
reason = "the macro number held by the TAP while its start request is up; the BIST controller takes it once it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_mbist.fail_q", "u_control.u_mbist.fail_addr_q"]
reason = "fail and the first failing address, held by the BIST controller from a cycle before done goes out until the next accepted start; the TAP takes them at the first edge that sees the synchronized done"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset, asserted asynchronously and synchronized on both edges by two flops"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TRST clears the TAP's own registers asynchronously; it is released with TCK stopped or with TMS high, where the TAP stays in Test-Logic-Reset"
