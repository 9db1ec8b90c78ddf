kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x128 = 6.0
fakeram7_256x32 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Outline at RTL freeze: 53% utilization (115.6 x 91.8 um, 10,608 um2)
[[goal]]
figure = "die_area_um2"
max = 10700
