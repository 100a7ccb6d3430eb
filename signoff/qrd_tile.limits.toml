# rotation tile, hardened once and placed ten times
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 0.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_cycles_per_subcarrier"
max = 600

# rectangle at 68% utilization of the synthesized cells with scan
[[goal]]
figure = "die_area_um2"
max = 10300
