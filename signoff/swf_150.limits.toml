kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[timing]
max_delay_ns = 6.667

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 13.334
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "tx_clk"]
modes = ["func"]
period_ns = 7.999
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["rx0_*", "rx1_*", "rx2_*"]
modes = ["func"]
input_ns = [0.3, 3.2]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["tx0_*", "tx1_*", "tx2_*"]
modes = ["func"]
output_ns = [0.0, 3.2]
load_ff = 20.0

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_max_decision_cycles"
max = 100

[[goal]]
figure = "bench_max_cut_through_ns"
max = 190

[[goal]]
figure = "die_area_um2"
min = 3638600
max = 3645900

[[goal]]
figure = "bench_max_recovery_ns"
max = 2000
