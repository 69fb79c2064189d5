include = "signoff/d2d_lane_eco1.limits.toml"
design = "designs/d2d_lane_eco1.json"

# The patched RTL, resynthesized, is the netlist that the ECO stage copied its cones from.
[files]
synth = "build/eco1/synth/results/asap7/d2d_lane/base/1_2_yosys.v"
odb = "build/d2d_lane/results/asap7/d2d_lane/eco1/6_final.odb"
gds = "build/d2d_lane/results/asap7/d2d_lane/eco1/6_final.gds"

# RELEASED LAYOUT
# Only cells are added around the released layout. The swept gates of the old toggle crossing, of the old
# overflow counter's logic and of the released lane CRC parity trees are removed, and eight kept registers
# take their names from the patched RTL.
[frozen]
start = "build/d2d_lane/results/asap7/d2d_lane/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_11533_", "_11534_", "_11535_", "_11537_", "_11538_", "_11539_", "_11540_", "_11541_", "_12150_", "_12151_", "_12152_", "_12153_", "_12154_", "_12180_", "_12182_", "_12183_", "_12212_",
  "_12451_", "_12452_", "_12453_", "_12454_", "_12455_", "_12456_", "_12457_", "_12458_", "_12459_", "_12460_", "_12461_", "_12462_",
  "_12463_", "_12464_", "_12465_", "_12466_", "_12467_", "_12468_", "_12469_", "_12470_", "_12471_", "_12472_", "_12473_", "_12474_",
  "_12475_", "_12476_", "_12477_", "_12478_", "_12479_", "_12480_", "_12481_", "_12482_", "_12483_", "_12484_", "_12485_", "_12486_",
  "_12487_", "_12488_", "_12489_", "_12490_", "_12491_", "_12492_", "_12493_", "_12494_", "_12495_", "_12496_", "_12497_", "_12498_",
  "_12499_", "_12500_", "_12501_", "_12502_", "_12503_", "_12504_", "_12505_", "_12506_", "_12507_", "_12508_", "_12509_", "_12510_",
  "_12511_", "_12512_", "_12513_", "_12514_", "_12515_", "_12516_", "_12517_", "_12518_", "_12519_", "_12520_", "_12521_", "_12522_",
  "_12523_", "_12524_", "_12525_", "_12526_", "_12527_", "_12528_", "_12529_", "_12530_", "_12531_", "_12532_", "_12533_", "_12534_",
  "_12535_", "_12536_", "_12537_", "_12538_", "_12539_", "_12540_", "_12541_", "_12542_", "_12543_", "_12544_", "_12545_", "_12546_",
  "_12547_", "_12548_", "_12549_", "_12550_", "_12551_", "_12552_", "_12553_", "_12554_", "_12555_", "_12556_", "_12557_", "_12558_",
  "_12559_", "_12560_", "_12561_", "_12562_", "_12563_", "_12564_", "_12565_", "_12566_", "_12567_", "_12568_", "_12569_", "_12570_",
  "_12571_", "_12572_", "_12573_", "_12574_", "_12575_", "_12576_", "_12577_", "_12578_", "_12579_", "_12580_", "_12581_", "_12582_",
  "_12583_", "_12584_", "_12585_", "_12586_", "_12587_", "_12588_", "_12589_", "_12590_", "_12591_", "_12592_", "_12593_", "_12594_",
  "_12595_", "_12596_", "_12597_", "_12598_", "_12599_", "_12600_", "_12601_", "_12602_", "_12603_", "_12604_", "_12605_", "_12606_",
  "_12607_", "_12608_", "_12609_", "_12610_", "_12611_", "_12612_", "_12613_", "_12614_", "_12615_", "_12616_", "_12617_", "_12618_",
  "_12619_", "_12620_", "_12621_", "_12622_", "_12623_", "_12624_", "_12625_", "_12626_", "_12627_", "_12628_", "_12629_", "_12630_",
  "_12631_", "_12632_", "_12633_", "_12634_", "_12635_", "_12637_", "_12638_", "_12639_", "_12640_", "_12641_", "_12642_", "_12643_",
  "_12644_", "_12645_", "_12646_", "_12647_", "_12648_", "_12649_", "_12650_", "_12651_", "_12652_", "_12653_", "_12654_", "_12655_",
  "_12656_", "_12657_", "_12658_", "_12659_", "_12660_", "_12661_", "_12662_", "_12663_", "_12664_", "_12665_", "_12666_", "_12667_",
  "_12668_", "_12669_", "_12670_", "_12671_", "_12672_", "_12673_", "_12674_", "_12675_", "_12676_", "_12677_", "_12678_", "_12679_",
  "_12680_", "_12681_", "_12682_", "_12683_", "_12684_", "_12685_", "_12686_", "_12687_", "_12688_", "_12689_", "_12690_", "_12691_",
  "_12692_", "_12693_", "_12694_", "_12695_", "_12696_", "_12697_", "_12698_", "_12699_", "_12700_", "_12701_", "_12702_", "_12703_",
  "_12704_", "_12705_", "_12706_", "_12707_", "_12708_", "_12709_", "_12710_", "_12711_", "_12712_", "_12713_", "_12714_", "_12715_",
  "_12716_", "_12717_", "_12718_", "_12719_", "_12720_", "_12721_", "_12722_", "_12723_", "_12724_", "_12725_", "_12726_", "_12727_",
  "_12728_", "_12729_", "_12730_", "_12731_", "_12732_", "_12733_", "_12734_", "_12735_", "_12736_", "_12737_", "_12738_", "_12739_",
  "_12740_", "_12741_", "_12742_", "_12743_", "_12744_", "_12745_", "_12746_", "_12747_", "_12748_", "_12749_",
  "u_overflow_sync.source_toggle*", "u_overflow_sync.toggle_seen*", "u_overflow_sync.u_toggle_sync.*", "u_status.overflows*"]
reason = "swept: the 17 gates that drove only the old toggle crossing and the old overflow counter, and the 298 gates of the released parity trees of u_rx.stage_word_crc that the patched synthesis's trees replace (_12451_ to _12749_ but _12636_, which other logic still reads); renamed: eight kept registers take the patched RTL's names (eco_cells.txt of the ECO stage lists all three)"

# ECO TARGETS
# From the patch's size and the replaced parity trees (runs/eco1.rst): 368 cells of the copied cones and new
# registers, the 8 renamed registers, which count as added, and up to 3 hold buffers on each of the 27 register
# inputs whose cones are copied. Removed are the 315 swept gates and the 8 renamed registers. Every released
# cell stays in place at its size. Each added cell's own nets and those of the cells within 0.6 um of it are
# routed again, about 10 nets a cell.
[[goal]]
figure = "cells_added"
max = 457

[[goal]]
figure = "cells_removed"
max = 323

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4570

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
