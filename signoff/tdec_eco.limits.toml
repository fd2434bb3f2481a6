kind = "block"
kit = "ihp-sg13g2"
cells = 200000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "apb_pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.75]

[[timing.port]]
name = "s_soft_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "m_dec_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "stop_req"
modes = ["func"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 15

[[goal]]
figure = "bench_max_half_iteration_cycles"
max = 720

[[goal]]
figure = "bench_min_passthrough_latency_cycles"
min = 2

[[goal]]
figure = "bench_max_passthrough_latency_cycles"
max = 2

[[goal]]
figure = "die_area_um2"
max = 6195000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65
