kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"

[decks]
density = true

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ref_clk", "host_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = ["RMII*"]
modes = ["func"]
input_ns = [2.0, 13.0]
output_ns = [-2.0, 13.0]
driver = "sg13g2_buf_4"
load_ff = 5000

[[timing.port]]
name = ["HOST_IN_*", "HOST_OUT_*"]
modes = ["func"]
input_ns = [2.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 5000

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 5000

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [2.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 5000

# GOALS
[[goal]]
figure = "bench_line_rate_pct"
min = 100.0

# Frozen outline: 2,660 um square die
[[goal]]
figure = "die_area_um2"
max = 7075600.0
