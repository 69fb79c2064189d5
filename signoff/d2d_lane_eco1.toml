include = "signoff/d2d_lane_eco1.limits.toml"
design = "designs/d2d_lane_eco1.json"

# The patched RTL, resynthesized, is the netlist that the ECO stage copied its cones from.
[files]
synth = "build/eco1/synth/results/asap7/d2d_lane/base/1_2_yosys.v"
odb = "build/d2d_lane/results/asap7/d2d_lane/eco1/6_final.odb"
gds = "build/d2d_lane/results/asap7/d2d_lane/eco1/6_final.gds"

# RELEASED LAYOUT
# Only cells are added around the released layout. The swept gates of the old toggle crossing and of the
# old overflow counter's logic are removed, and eight kept registers take their names from the patched RTL.
[frozen]
start = "build/d2d_lane/results/asap7/d2d_lane/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_11533_", "_11534_", "_11535_", "_11537_", "_11538_", "_11539_", "_11540_", "_11541_", "_12150_", "_12151_", "_12152_", "_12153_", "_12154_", "_12180_", "_12182_", "_12183_", "_12212_",
  "u_overflow_sync.source_toggle*", "u_overflow_sync.toggle_seen*", "u_overflow_sync.u_toggle_sync.*", "u_status.overflows*"]
reason = "the 17 gates that drove only the old toggle crossing and the old overflow counter are swept, and eight kept registers take the patched RTL's names (eco_cells.txt of the ECO stage lists both)"

# ECO TARGETS
# From the patch's size (runs/eco1.rst): 63 cells of the patched cones and new registers, the 8 renamed
# registers, which count as added, and up to 3 hold buffers on each of the 11 changed register inputs. Every
# released cell stays in place at its size. Each added cell's own nets and those of the cells within 0.6 um
# of it are routed again, about 10 nets a cell.
[[goal]]
figure = "cells_added"
max = 104

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1040

# MODES
[[mode]]
name = "func"
sdc = ["build/eco1/src/constraints/d2d_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/src/constraints/d2d_lane.shift.sdc"]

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
# Scan ports are timed in shift only, where a quarter of the 10 ns cycle is left outside on either side.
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

# SUSTAINED OVERFLOWS
# The thirteenth run of the testbench, beside the twelve of release 1.0.
[[extra_bench]]
top = "d2d_rx_tb"
files = ["build/eco1/src/rtl/d2d_sram_64x64.sv", "build/eco1/src/rtl/d2d_release.sv", "build/eco1/src/rtl/d2d_lane_slice.sv",
  "build/eco1/src/rtl/d2d_line_check.sv", "build/eco1/src/rtl/d2d_protocol.sv", "build/eco1/src/rtl/d2d_line_buffer.sv",
  "build/eco1/src/rtl/d2d_mesh_port.sv", "build/eco1/src/rtl/d2d_config.sv", "build/eco1/src/rtl/d2d_rx.sv",
  "build/eco1/src/tb/models/fakeregfile_64x64.sv", "build/eco1/src/tb/d2d_rx_tb_pkg.sv", "build/eco1/src/tb/d2d_rx_tb.sv"]
plusargs = ["+test=overflow"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement"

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
to = ["u_deskew.g_entry[*].word"]
reason = "FIFO words are read only after the synchronized write pointer has passed them, two core edges after the write"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "the lane number is tied at the top"
