# LANE PARTITION FLOW
FLOW_HOME ?= /opt/orfs/flow
LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
# Runs repeat exactly only at a fixed thread count: the recorded partition was built at 8.
LANE_NUM_CORES = 8
LANE_WORK ?= $(LANE_ROOT)/build/d2d_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/d2d_lane/base
LANE_PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# Yosys maps every flop to DFFHQx4, which has no scan twin, so it is barred here. The platform
# assigns DONT_USE_CELLS after the design's configuration, so only the command line reaches it.
# The flow's own makefile runs serially, because its floorplan SDC rule has no recipe and races
# the step that writes the file under a parallel make.
LANE_ORFS = cd $(LANE_ROOT) && $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LANE_ROOT)/flow/d2d_lane/config.mk \
  WORK_HOME=$(LANE_WORK) \
  NUM_CORES=$(LANE_NUM_CORES) \
  DONT_USE_CELLS='$(LANE_PLATFORM_DONT_USE) DFFHQx4_ASAP7*' \
  $(LANE_ORFS_ARGS)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-abstract lane-views
.PHONY: lane-pin-order lane-check-floorplan lane-early lane-run lane-path-classes

lane-synth:
	$(LANE_ORFS) synth

lane-floorplan:
	$(LANE_ORFS) floorplan

lane-place:
	$(LANE_ORFS) place

lane-cts:
	$(LANE_ORFS) cts

lane-grt:
	$(LANE_ORFS) grt

lane-route:
	$(LANE_ORFS) route

# The stages to GDS, when the content of the flow's inputs has changed
LANE_FLOW_INPUTS = $(sort $(wildcard $(LANE_ROOT)/rtl/*.sv) $(wildcard $(LANE_ROOT)/flow/d2d_lane/*)) \
  $(addprefix $(LANE_ROOT)/constraints/,speed_18g.sdc d2d_lane.func.sdc d2d_lane.flow.sdc) \
  $(addprefix $(LANE_ROOT)/flow/scripts/,scan_swap.tcl scan_stitch.tcl scan_rules.tcl post_cts.tcl spares.tcl)

lane-final:
	$(call by_content,$(LANE_RESULTS)/inputs.sha1,$(LANE_FLOW_INPUTS),$(LANE_RESULTS)/6_final.gds,$(LANE_ORFS) finish)

# Restart from one stage, e.g. make lane-redo-place after a change to a placement hook
lane-redo-%:
	$(LANE_ORFS) clean_$* $*

# HAND-OFF
# The PHY pin order for the PHY and the top, and every pin of the partition for the top's floorplan.
LANE_HANDOFF = $(LANE_WORK)/handoff
LANE_PIN_ODB ?= $(LANE_RESULTS)/3_place.odb

lane-pin-order:
	cd $(LANE_ROOT) && PIN_ORDER_ODB=$(LANE_PIN_ODB) PIN_ORDER_OUT=$(LANE_HANDOFF)/d2d_lane_phy_pins.csv \
	  PIN_ORDER_PORTS='phy_* rclk lane_rst_n' openroad -exit -no_init flow/scripts/pin_order.tcl
	cd $(LANE_ROOT) && PIN_ORDER_ODB=$(LANE_PIN_ODB) PIN_ORDER_OUT=$(LANE_HANDOFF)/d2d_lane_pins.csv \
	  PIN_ORDER_PORTS='*' openroad -exit -no_init flow/scripts/pin_order.tcl

# ABSTRACT
# LEF and one Liberty view a corner for the top, from the final database unless LANE_VIEW_ODB names another.
# The views come from the flow's constraints, with the test inputs free and all three clocks defined, so
# that one view carries the scan_clk arcs of the shift mode beside the functional ones.
LANE_VIEW_ODB ?= $(LANE_RESULTS)/6_final.odb
LANE_VIEWS = $(LANE_WORK)/views
LANE_VIEW = $(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/flow/scripts/write_views.tcl \
  VIEW_ODB=$(abspath $(LANE_VIEW_ODB)) VIEW_SPEF=$(basename $(abspath $(LANE_VIEW_ODB))).spef \
  VIEW_SDC=constraints/d2d_lane.flow.sdc VIEW_OUT=$(LANE_VIEWS)

LANE_VIEW_INPUTS = $(LANE_VIEW_ODB) $(wildcard $(basename $(LANE_VIEW_ODB)).spef $(basename $(LANE_VIEW_ODB)).gds) \
  $(LANE_ROOT)/flow/scripts/write_views.tcl $(addprefix $(LANE_ROOT)/constraints/,speed_18g.sdc d2d_lane.func.sdc d2d_lane.flow.sdc)

lane-abstract:
	$(call by_content,$(LANE_WORK)/views.sha1,$(LANE_VIEW_INPUTS),$(LANE_VIEWS)/d2d_lane_fast.lib,$(MAKE) lane-views)

# The flow's run target pipes its log through tee, so a failed session shows only as a missing view.
# A placed database has no GDS, so the views of an early top carry none.
lane-views:
	rm -rf $(LANE_VIEWS)
	$(LANE_VIEW) VIEW_CORNER=slow VIEW_LIBS='$$(SLOW_LIB_FILES)' VIEW_LEF=1
	$(LANE_VIEW) VIEW_CORNER=typical VIEW_LIBS='$$(TC_NLDM_LIB_FILES)'
	$(LANE_VIEW) VIEW_CORNER=fast VIEW_LIBS='$$(FAST_LIB_FILES)'
	if [ -s $(basename $(abspath $(LANE_VIEW_ODB))).gds ]; then cp $(basename $(abspath $(LANE_VIEW_ODB))).gds $(LANE_VIEWS)/d2d_lane.gds; fi
	test -s $(LANE_VIEWS)/d2d_lane.lef
	test -s $(LANE_VIEWS)/d2d_lane_slow.lib
	test -s $(LANE_VIEWS)/d2d_lane_typical.lib
	test -s $(LANE_VIEWS)/d2d_lane_fast.lib

# FLOORPLAN CHECK
# The check reads the flow's settings as ORFS writes them with make vars, and the locked limits. Its
# database is the clock tree stage's, the first with the scan chains.
LANE_CHECK_ODB ?= $(LANE_RESULTS)/4_cts.odb

lane-check-floorplan:
	$(LANE_ORFS) vars >/dev/null
	cd $(LANE_ROOT) && CHECK_ODB=$(abspath $(LANE_CHECK_ODB)) \
	  CHECK_SETTINGS=$(LANE_WORK)/objects/asap7/d2d_lane/base/vars.tcl \
	  CHECK_LIMITS=signoff/d2d_lane.limits.toml \
	  openroad -exit -no_init -threads $(LANE_NUM_CORES) scripts/check_floorplan.tcl

# EARLY SIGNOFF
lane-early:
	cd $(LANE_ROOT) && signoff run signoff/d2d_lane.toml --early $(abspath $(LANE_CHECK_ODB)) --out build/signoff_early_lane

# A script of one's own in the flow's environment, e.g. make lane-run LANE_SCRIPT=build/d2d_lane/report.tcl
lane-run:
	$(LANE_ORFS) run RUN_SCRIPT=$(abspath $(LANE_SCRIPT))

# Worst functional setup at SS by class of paths, e.g. make lane-path-classes CLASS_SPEED=16g
CLASS_SPEED ?= 18g
LANE_CLASS_ODB ?= $(LANE_RESULTS)/3_place.odb
lane-path-classes:
	$(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/scripts/path_classes.tcl CLASS_LEVEL=d2d_lane CLASS_SPEED=$(CLASS_SPEED) \
	  CLASS_ODB=$(abspath $(LANE_CLASS_ODB)) CLASS_REPORT=$(abspath $(LANE_WORK))/path_classes_$(CLASS_SPEED).csv
