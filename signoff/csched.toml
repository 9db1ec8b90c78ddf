include = "signoff/csched.limits.toml"
design = "design.json"

[files]
synth = "build/flow/csched/synth/synth.v"
def = "build/flow/csched/final/final.def"
gds = "build/flow/csched/final/final.gds"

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
lef = "build/flow/csched_slice/views/csched_slice.lef"
gds = "build/flow/csched_slice/final/final.gds"
lib = { slow = "build/flow/csched_slice/views/csched_slice_slow.lib", typical = "build/flow/csched_slice/views/csched_slice_typical.lib", fast = "build/flow/csched_slice/views/csched_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/csched.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/csched.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/csched.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[mode]]
name = "mbist"
sdc = ["constraints/csched.sdc"]
vars = { SIGNOFF_MODE = "mbist" }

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
