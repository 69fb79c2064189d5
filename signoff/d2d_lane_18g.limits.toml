kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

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
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[routing]
top_layer = "M5"

[[goal]]
figure = "die_area_um2"
max = 3700
