kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis scales with the clock: 1.5 mW at 850 MHz
[power]
macro_mw.fakeram_256x64 = 1.8

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk_tbu"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# clk_tbu budgets keep their share of the period: 470, 530 and 640 ps of 1176
[[timing.port]]
name = ["m*_req_*", "m*_rsp_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.1]

[[timing.port]]
name = ["walk_*", "inv_*"]
modes = ["func"]
input_pct = [0.0, 54.5]
output_pct = [0.0, 54.5]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_translations_per_cycle_min"
min = 0.9

[[goal]]
figure = "bench_hit_latency_max_cycles"
max = 6

# Same outline as the 850 MHz grade: 567.054 x 227.340 um
[[goal]]
figure = "die_area_um2"
max = 129000
