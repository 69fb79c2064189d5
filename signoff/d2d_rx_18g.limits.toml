kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.711

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rclk*"
modes = ["func"]
period_ns = 0.8885
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "phy*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "txb_*"
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 4.5 }

[[goal]]
figure = "bench_throughput_gbytes_per_s"
min = 71.83

[[goal]]
figure = "die_area_um2"
max = 50200
