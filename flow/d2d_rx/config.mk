export DESIGN_NAME = d2d_rx
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RX_FLOW := $(PROJECT_ROOT)/flow/d2d_rx
SHARED_FLOW := $(PROJECT_ROOT)/flow/scripts

# MACRO VIEWS
# The lane partition comes from its own flow, one Liberty view a corner. The SRAM has a typical view
# only, which both corners read.
LANE_VIEWS ?= $(PROJECT_ROOT)/build/d2d_lane/views
LANE_LEF ?= $(LANE_VIEWS)/d2d_lane.lef
LANE_SLOW_LIB ?= $(LANE_VIEWS)/d2d_lane_slow.lib
LANE_FAST_LIB ?= $(LANE_VIEWS)/d2d_lane_fast.lib
LANE_GDS ?= $(PROJECT_ROOT)/build/d2d_lane/results/asap7/d2d_lane/base/6_final.gds
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS = $(SRAM_LEF) $(LANE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(LANE_SLOW_LIB)
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# SYNTHESIS
# The partition is a black box from its Liberty view, so its RTL is left out.
LANE_RTL = d2d_lane.sv d2d_lane_rx.sv d2d_lane_fifo.sv d2d_lane_deskew.sv d2d_lane_status.sv d2d_event_sync.sv
export VERILOG_FILES ?= $(filter-out $(addprefix $(PROJECT_ROOT)/rtl/,$(LANE_RTL)),$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/d2d_rx.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.8
export CORNER = WC

# The plain adder cells map for delay, and the first flavour gives the flops and the clock buffers.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_FAST_LIB)
# Hold is repaired with room for the extracted parasitics and for flat timing across the levels.
export HOLD_SLACK_MARGIN = 15
# Routed wires run longer than the placement's estimate: the net from the release controller to all eight
# partitions reached 353 ps of slew against 320 ps. Slew is repaired with 30 % to spare, since at 18 Gb/s
# rel_align's routed slew still came to 330 ps with 20 %, and sizing its driver on the routed top sent the
# whole top through detailed routing again. Capacitance keeps 20 %.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# FLOORPLAN
# Sizes in um. The margin is three steps of 0.432 um, on which the partitions' pins meet the top's M5
# tracks. The strip under the row holds the PHY port buffers. A channel of about 4 um keeps the row
# short for the wires to the centre, while holding one supply strap pair and the partitions' edge
# shapes apart. The bands above the row hold the lane slices and, under the north edge, the port
# registers, with the SRAMs on end between them.
export RX_CORE_MARGIN = 1.296
export RX_SOUTH_STRIP = 2.16
export RX_CHANNEL = 4.2
export RX_LANE_HALO = 1.08
export RX_SRAM_HALO = 1.08
export RX_PORT_BAND = 3.24
export RX_SLICE_BAND = 5.4
export RX_TOP_UTILIZATION = 0.45
# Rows added to the region above the row, for outline trials only (make rx-trial-tall)
export RX_EXTRA_ROWS = 0
export PRE_FLOORPLAN_TCL = $(RX_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(RX_FLOW)/placement.tcl
export MACRO_ROWS_HALO_X = 1.08

# Rows are cut by each macro's own halo where it has one (see placement.tcl); this setting serves the rest.
export MACRO_ROWS_HALO_Y = 0.27

# The macros are placed by our own script above, so the macro placer gets no halo that reaches
# past the core and leaves every fixed macro where it is.
export MACRO_PLACE_HALO = 0 0
export POST_FLOORPLAN_TCL = $(SHARED_FLOW)/scan_swap.tcl
export PDN_TCL = $(RX_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.45

# Spare groups on a grid of about 32 by 20 um over the registers, 11 by 2 in the bands above the partitions
# (specification, section "Spare cells")
export POST_GLOBAL_PLACE_TCL = $(SHARED_FLOW)/spares.tcl
export SPARE_CELLS = NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 INVx1_ASAP7_75t_L 2 BUFx4f_ASAP7_75t_L 1 \
  XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1
export SPARE_FLOP_CELL = DFFHQNx1_ASAP7_75t_L
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L
export SPARE_CLOCKS = core_clk core_clk
export SPARE_PITCH = 32 20
export SPARE_REACH = 30

# CLOCK TREE
# Both clocks reach the partitions and the top's column taps over placed trunks (clock_trunk.tcl), and the
# builder grows only the leaf trees below the taps. The lane slices' registers line the partitions' north
# edges, so the stock clusters spanned 50 um and their leaves took 130 ps at the slow corner.
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 20
export SKIP_CTS_REPAIR_TIMING = 1
# The top's own registers form chains 16 to 19, all on core_clk, stitched in the tree's leaf order after it
# is built (flow/scripts/post_cts.tcl).
export SCAN_CHAINS = core_clk core_clk core_clk core_clk
export SCAN_CHAIN_FIRST = 16
export SCAN_LEAF_HOP = 8
# Mean arrival of core_clk at the partition's registers from its clock pin, in ps at the slow corner with
# 5 % OCV and an ideal edge at the pin, which a trunk buffer drives, from the routed partition with a hold
# margin of 14 ps: the top's register tree is brought to the partitions' pins plus this (balance.tcl).
# Release 1.0's partition gave 261.8 ps. A development build of the partition with the late leaves (BUFx2)
# and the chains in tree order read 8.5 ps later in the clock report's late mean at SS (279.1 against
# 270.6 ps), of which the BUFx4f leaves should take back about 0.4 ps, so 269.9 ps.
export RX_LANE_CORE_INSERTION = 269.9
# The placement estimate puts the top's register tree later than extraction does: in the build of 4c6b428
# the flow brought the top's registers to 0.2 ps of the partitions' mean on the estimate, and flat timing of
# the extracted block had them 10.2 ps before the block's mean at SS (404.1 against 414.3 ps), which took
# three mesh stop port registers 34.3 ps before it. The top's registers are aimed this much later, in ps.
export RX_TOP_ESTIMATE_LATE = 10
export PRE_CTS_TCL = $(RX_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(RX_FLOW)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(RX_FLOW)/layer_rc.tcl

# ROUTING
export OR_SEED = 7

# ECO ON THE ROUTED TOP (flow/d2d_rx/eco.tcl)
# A driver of a slew miss is sized until its net is within 90 % of the limit on the extracted wire. A mesh
# stop input whose window flat timing misses can have its hold buffers changed to the super-low flavour
# (ECO_WINDOW_PORTS, with ECO_WINDOW_LATE_PS of setup slack to spend). With the clock trunk the port
# registers track the block's mean arrival at both corners, and the flow's own repair meets the window.
export ECO_SLEW_FRACTION = 0.9
export ECO_WINDOW_PORTS =
export ECO_WINDOW_LATE_PS = 10
