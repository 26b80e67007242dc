kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_128x64 = 1.5
fakeram_256x64 = 1.5
fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.026667]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.053333]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 3.555556
uncertainty_ns = [0.008, 0.106667]

[[timing.clock]]
name = "clk_fh"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["desc_*", "sect_*"]
modes = ["func"]
input_ns = [0.0, 1.15]
output_ns = [0.0, 1.15]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["tmr_*"]
modes = ["func"]
input_ns = [0.0, 0.49]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["clk_core", "clk_fh", "hclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_max_code_time_ns"
max = 8000

[[goal]]
figure = "bench_max_symbol_latency_cycles"
max = 16

# Outline fixed at RTL freeze: 53% starting utilization, 1.6:1, die 154.224 x 246.780 um
[[goal]]
figure = "die_area_um2"
min = 38059.3
max = 38059.5
