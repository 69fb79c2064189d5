[files]
synth = "build/d2d_rx/results/asap7/d2d_rx/base/1_2_yosys.v"
odb = "build/d2d_rx/results/asap7/d2d_rx/eco/6_final.odb"
gds = "build/d2d_rx/results/asap7/d2d_rx/eco/6_final.gds"

# MACROS
# The kit's model of the SRAM has other ports, so our own stands in.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# SHIFT MODE PORTS
# Every register shifts on scan_clk, and 40 % of its cycle is left outside on either side.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# OTHER PORTS
# In the functional mode, clock, reset, test and scan ports get a driver and load, and 100 ps outside
# where they are timed.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched in the clock tree's leaf order after it is built"

# SUSTAINED OVERFLOWS
# A thirteenth run of the testbench, beside its twelve.
[[extra_bench]]
top = "d2d_rx_tb"
files = ["tb/models/fakeregfile_64x64.sv", "tb/d2d_rx_tb_pkg.sv", "tb/d2d_rx_tb.sv"]
plusargs = ["+test=overflow"]
timescale = "1ns/1ps"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.release_stage"]
reason = "asserted asynchronously, released through the top's core reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "lane*_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n"]
reason = "each partition releases both resets through its own reset synchronizers, which the partition's own crossings check covers"
