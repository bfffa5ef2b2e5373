kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_256x32 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "lane_in_*"
modes = ["func"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = "lane_out_*"
modes = ["func"]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.445]

[[goal]]
figure = "bench_cycles_per_pixel"
max = 2.0

[[goal]]
figure = "macro_area_um2"
min = 11243
max = 11244

[[goal]]
figure = "die_area_um2"
max = 36000

[[goal]]
figure = "power_mw"
max = 54.5
