kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = ["clk_adc0", "clk_adc1", "clk_adc2", "clk_adc3"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["adc*"]
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.5, 7.0]
output_ns = [0.5, 7.0]

[[timing.port]]
name = ["loop_*"]
modes = ["func"]
input_ns = [0.3, 4.9]
output_ns = [-0.3, 4.9]
load_ff = 20
against = "mean"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10

[[goal]]
figure = "bench_loop_latency_cycles"
max = 8

[[goal]]
figure = "bench_output_interval_cycles"
max = 85.4

[[goal]]
figure = "die_area_um2"
max = 6590000
