# Top: crossbar, count banks, sweep, top-k tracker, configuration
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.5

[[timing.clock]]
name = ["clk_prof"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_trc*"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["rt*"]
modes = ["func"]
input_ns = [0.0, 0.542]
output_ns = [0.0, 0.542]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["exp_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[goal]]
figure = "bench_bank_updates_per_kcycle"
min = 1000

# Outline at RTL freeze: the partition outline at 66% utilization, two rows of four, 10.8 um channels and
# edge strips, the 88.56 um spine of two stacked register files and the 32.4 um west region
[[goal]]
figure = "die_area_um2"
max = 136000
