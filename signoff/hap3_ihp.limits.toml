kind = "block"
kit = "ihp-sg13g2"
cells = 106000

[timing]
max_delay_ns = 10.17

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.17
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = "mic*"
modes = ["func"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rcv*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 36.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 36.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_frame_latency_cycles"
max = 4000
