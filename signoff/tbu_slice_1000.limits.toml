kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis scales with the clock: 1.5 and 1.0 mW at 850 MHz
[power]
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram7_128x64 = 1.2

[[timing.clock]]
name = ["clk_tbu"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Same outline as the 850 MHz grade: 133.704 x 174.960 um
[[goal]]
figure = "die_area_um2"
max = 23400
