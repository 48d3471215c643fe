kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.143
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 57.143
uncertainty_ns = [0.05, 1.7143]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "beam_*"
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "macro_area_um2"
min = 745000
max = 746000

[[goal]]
figure = "bench_beams_per_cycle"
min = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 22

[[goal]]
figure = "bench_misses"
max = 0

# Outline frozen at RTL freeze: 53 % starting utilization, 1.6:1, long edge south.
[[goal]]
figure = "die_area_um2"
min = 4553000
max = 4555000
