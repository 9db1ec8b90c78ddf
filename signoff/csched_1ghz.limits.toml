# Speed grade of 1.0 GHz (release 2.0): the core clock's period in func,
# capture and mbist is 1.0 ns; every other figure is that of the 850 MHz
# part. Macro allowances are the requirement's (6 mW per 256x128, 2 mW per
# other SRAM) at 850 MHz, scaled by the clock to 1.0 GHz.
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_128x64 = 2.35
fakeregfile_64x64 = 2.35

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func", "capture", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "susp*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "launch_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ahb_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "tap_*"
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_suspend_records_per_cycle"
min = 4.0

[[goal]]
figure = "bench_launch_lanes_per_cycle"
min = 4.0

[[goal]]
figure = "bench_beats_per_full_wave"
max = 8.0

# Outline and pins of the 850 MHz top kept, so that the speed grade drops into
# the same place in the GPU (648.2 x 110.2 um, 71,407 um2)
[[goal]]
figure = "die_area_um2"
max = 72000
