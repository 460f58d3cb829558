kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.255]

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

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_sym_kept_pct"
min = 100

# outline at 56% utilization and about 1.5:1, from the routed standard-cell and macro area of the partition at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 1270000
max = 1320000
