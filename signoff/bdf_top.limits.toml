kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 16.948
uncertainty_ns = [0.05, 0.509]

[[timing.clock]]
name = "clk_dem"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.4, 3.5]
against = "pin"

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [-0.3, 3.8]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.5, 9.3]
output_ns = [0.5, 9.3]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_sym_kept_pct"
min = 100

[[goal]]
figure = "bench_dec_stream_pct"
min = 100
