export DESIGN_NAME = d2d_lane
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_FLOW := $(PROJECT_ROOT)/flow/d2d_lane
SHARED_FLOW := $(PROJECT_ROOT)/flow/scripts

# SYNTHESIS
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/rtl/, d2d_pkg.sv \
  d2d_lane.sv d2d_lane_rx.sv d2d_lane_fifo.sv d2d_lane_deskew.sv d2d_lane_status.sv \
  d2d_clock_gate.sv d2d_clock_mux.sv d2d_sync.sv d2d_pulse_sync.sv d2d_event_sync.sv d2d_reset_sync.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/d2d_lane.flow.sdc

# The flow's constraints only source the functional file, where the flow looks for no period.
export ABC_CLOCK_PERIOD_IN_PS = 888.5

# Mapping for delay needs the plain adder cells and the fast flavours. The first flavour gives the
# flops and the clock tree.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Hold inside a partition reads 4 to 6 ps worse when the levels are timed flat, and sign-off's extraction
# took up to 1.5 ps more from the flow's repair at a margin of 10, so repair leaves 14. At 17 and at 20 the
# repair ran into its limit on inserted buffers (RSZ-0060) on an endpoint that it could not mend.
export HOLD_SLACK_MARGIN = 14

# test_mode selects the clocks ahead of the port budgets' reference pins, and the flow's own path
# reports then never end.
export SKIP_REPORT_METRICS = 1

# FLOORPLAN
export FLOORPLAN_UTILIZATION = 58
export FLOORPLAN_ASPECT = 2
export FLOORPLAN_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(LANE_FLOW)/outline.tcl
export PIN_PLAN = $(LANE_FLOW)/pin_plan.tcl
export FOOTPRINT_TCL = $(LANE_FLOW)/pins.tcl
export SCAN_CHAINS = rclk core_clk
export SCAN_LEAF_HOP = 8
export MAX_ROUTING_LAYER = M5

# POWER GRID
# The scan swap rebuilds registers, which drops them from exceptions held in memory. This step writes
# no constraints, and the next one reads them again by name from the floorplan's file.
export PRE_PDN_TCL = $(SHARED_FLOW)/scan_swap.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# PLACEMENT
# The placer spreads the cells close to the core's utilization. At 0.68 the flop arrays ended at 85 to
# 96 % in places once the tree and hold buffers were in, and detailed routing was slowest there.
export PLACE_DENSITY = 0.62

# Spare groups on a grid of about 14 um over the registers, 3 by 6 in the partition, for changes in metal
# alone (specification, section "Spare cells")
export POST_GLOBAL_PLACE_TCL = $(SHARED_FLOW)/spares.tcl
export SPARE_CELLS = NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 INVx1_ASAP7_75t_L 2 BUFx4f_ASAP7_75t_L 1 \
  XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1
export SPARE_FLOP_CELL = DFFHQNx1_ASAP7_75t_L
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L
export SPARE_CLOCKS = rclk core_clk
export SPARE_PITCH = 14 14
export SPARE_REACH = 20

# CLOCK TREE
# The chains are stitched in the tree's leaf order after it is built, ahead of hold repair (post_cts.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/post_cts.tcl
# The registers of the ports that the lane slices capture get a late leaf each (post_cts.tcl), to cover a
# hold deficit of about 20 ps at FF at the slices. A BUFx2 added 32 ps at SS by the clock tree stage's
# estimate, but 39 to 45 ps routed, which made these registers the partition's latest by 30 ps and pushed
# the skew over both levels towards its 100 ps. A BUFx4f adds 23 ps by the estimate.
export LANE_LATE_LEAF_PORTS = lane_word* lane_word_ok lane_head_seq*
export LANE_LATE_LEAF_CELL = BUFx4f_ASAP7_75t_L
export FLOW_SDC = $(SDC_FILE)

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/global_route.tcl
export OR_SEED = 7
