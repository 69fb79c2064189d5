[files]
synth = "build/d2d_lane/results/asap7/d2d_lane/base/1_2_yosys.v"
odb = "build/d2d_lane/results/asap7/d2d_lane/base/6_final.odb"
gds = "build/d2d_lane/results/asap7/d2d_lane/base/6_final.gds"

# RELEASE PORT BUDGETS
# The release controller and the lane slices sit up to 230 um from the partition's north edge, so half
# the cycle is left outside for that wire and its repeaters.
[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "stat_clear"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 3.0

# SCAN AND DEFAULT PORT BUDGETS
# In the functional mode, scan_in and scan_out are timed on the lane and core clocks with 0.5 ns outside.
# In shift mode every port is timed on scan_clk with 4.0 ns of the 10 ns cycle outside on either side,
# as the constraints set them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
load_ff = 3.0
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 3.0
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched in the clock tree's leaf order after it is built"

# SUSTAINED OVERFLOWS
# A thirteenth run of the testbench, beside its twelve.
[[extra_bench]]
top = "d2d_rx_tb"
files = ["rtl/d2d_sram_64x64.sv", "rtl/d2d_release.sv", "rtl/d2d_lane_slice.sv", "rtl/d2d_line_check.sv",
  "rtl/d2d_protocol.sv", "rtl/d2d_line_buffer.sv", "rtl/d2d_mesh_port.sv", "rtl/d2d_config.sv", "rtl/d2d_rx.sv",
  "tb/models/fakeregfile_64x64.sv", "tb/d2d_rx_tb_pkg.sv", "tb/d2d_rx_tb.sv"]
plusargs = ["+test=overflow"]
timescale = "1ns/1ps"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_pointer", "u_fifo.read_pointer"]
reason = "Gray pointers of the clock-crossing FIFO, one bit changes a word, each bit through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_crc_error_sync.source_toggle", "u_marker_sync.source_toggle"]
reason = "pulse synchronizers: the source toggles once a pulse and the far side compares its last two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_overflow_sync.source_count"]
reason = "Gray count of overflows, one bit changes an event, each bit through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.locked"]
reason = "lane-up is a level that changes at most once in a marker interval"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "lane_rst_n"]
to = ["u_read_reset_sync.release_stage", "u_status_reset_sync.release_stage", "u_write_reset_sync.release_stage", "u_rx_reset_sync.release_stage"]
reason = "asserted asynchronously, released through the reset synchronizers of each side"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].word"]
to = ["u_deskew.g_entry[*].word", "u_deskew.last_seq"]
reason = "FIFO words are read only after the synchronized write pointer has passed them, two core edges after the write; the deskew entries and the register of the last sequence number written take them at the same read"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "the lane number is tied at the top"
