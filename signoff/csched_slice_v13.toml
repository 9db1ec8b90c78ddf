include = "signoff/csched_slice.limits.toml"
design = "designs/csched_slice_v13.json"

# Release 1.3: a new layout of the slice from its own synthesis, in the
# outline and pins of release 1.1's slice, so that it drops into release
# 1.2's top
[files]
synth = "build/flow_v13/csched_slice/synth/synth.v"
def = "build/flow_v13/csched_slice/final/final.def"
gds = "build/flow_v13/csched_slice/final/final.gds"

[frozen]
start = "build/eco1/csched_slice/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the slice inside the outline and pins of release 1.1's slice, which release 1.2's top holds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# the top's macros, for the bench that tests the slice where it stands
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Power and IR drop at full rate: the workload run's steady window, which the
# bench reports, without its ramp and drain
[power]
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/csched_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/csched_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/csched_slice.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[mode]]
name = "mbist"
sdc = ["constraints/csched_slice.sdc"]
vars = { SIGNOFF_MODE = "mbist" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after the floorplan"

# Port budgets of the slice, derived from the top's floorplan and written in
# the slice's constraints
[[timing.port]]
name = "push_taken"
output_ns = [0.0, 0.35]

[[timing.port]]
name = "push_*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "hold"
output_ns = [0.0, 0.97]

[[timing.port]]
name = "pop_*"
output_ns = [0.0, 0.70]

[[timing.port]]
name = "credit"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 65]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 25]

[[timing.port]]
name = "scan_en"
input_pct = [0, 40]

[[timing.port]]
name = "test_mode"
input_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch where it leaves the slice for the next partition"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode has no logic in the slice; the pin is held by case analysis in each mode and keeps the slice's pins equal to the top's scan interface"
