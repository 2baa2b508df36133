kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.1

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.102
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.47]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.47]

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "tbase_*"
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "slot_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_max_frame_clocks"
max = 352

[[goal]]
figure = "bench_max_detect_latency"
max = 8

[[goal]]
figure = "detect_latency_spread"
value = "bench_max_detect_latency - bench_min_detect_latency"
max = 0

[[goal]]
figure = "e2e_latency_spread"
value = "bench_max_e2e_latency - bench_min_e2e_latency"
max = 0

[[goal]]
figure = "die_area_um2"
max = 2083084
