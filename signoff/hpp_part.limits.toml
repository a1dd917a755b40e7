# Trace partition: one master, placed eight times at the top
kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["clk_trc"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_prof"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "bench_branches_per_kcycle"
min = 4000

# Outline at RTL freeze: 66% utilization of the routed cell area (5,811 um2) with a 1.08 um core margin
[[goal]]
figure = "die_area_um2"
max = 9220
