kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 8.0, fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeregfile_64x64 = 1.5 }

# Clocks: setup uncertainty 3% of each period, hold uncertainty 10 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_fb"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.010, 0.2442]

[[timing.clock]]
name = "clk_dl"
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.010, 0.0611]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Port budgets in functional mode
[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [3.3, 3.3]

[[timing.port]]
name = "dl_in_*"
modes = ["func"]
input_ns = [0.9, 0.9]

[[timing.port]]
name = "dl_out_*"
modes = ["func"]
output_ns = [0.9, 0.9]

[[timing.port]]
name = "wu_*"
modes = ["func"]
input_ns = [0.45, 0.45]
output_ns = [0.45, 0.45]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [5.0, 5.0]
output_ns = [5.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_post_cycles"
max = 10000

# Outline at RTL freeze: 53% starting utilization of cells after scan and macros
[[goal]]
figure = "die_area_um2"
max = 67000
