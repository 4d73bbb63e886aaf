kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_channel_msym_per_s"
min = 5.36

[[goal]]
figure = "die_area_um2"
min = 4870000
max = 4880000
