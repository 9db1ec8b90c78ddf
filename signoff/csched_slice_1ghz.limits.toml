# Speed grade of 1.0 GHz (release 2.0): the core clock's period in func,
# capture and mbist is 1.0 ns; every other figure is that of the 850 MHz
# part. Macro allowances are the requirement's (6 mW per 256x128, 2 mW per
# other SRAM) at 850 MHz, scaled by the clock to 1.0 GHz.
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x128 = 7.06
fakeram7_256x32 = 2.35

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

# Area budget of the speed grade: the 850 MHz slice (115.6 x 91.8 um,
# 10,608 um2 at 53% utilization) plus 5%, taken from the top's west region
[[goal]]
figure = "die_area_um2"
max = 11150
