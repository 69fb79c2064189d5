# TOP FLOW
FLOW_HOME ?= /opt/orfs/flow
RX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NUM_CORES ?= 4
RX_WORK ?= $(RX_ROOT)/build/d2d_rx
RX_CONFIG ?= $(RX_ROOT)/flow/d2d_rx/config.mk
RX_RESULTS = $(RX_WORK)/results/asap7/d2d_rx/base
RX_PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# Yosys maps every flop to DFFHQx4, which has no scan twin, so it is barred here. The platform
# assigns DONT_USE_CELLS after the design's configuration, so only the command line reaches it.
# The flow's own makefile runs serially, because its floorplan SDC rule has no recipe and races
# the step that writes the file under a parallel make.
RX_ORFS = cd $(RX_ROOT) && $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(RX_CONFIG) \
  WORK_HOME=$(RX_WORK) \
  NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta) \
  YOSYS_EXE=$(shell command -v yosys) \
  DONT_USE_CELLS='$(RX_PLATFORM_DONT_USE) DFFHQx4_ASAP7*' \
  $(RX_ORFS_ARGS)

.PHONY: rx-synth rx-floorplan rx-place rx-cts rx-route rx-final

rx-synth:
	$(RX_ORFS) synth

rx-floorplan:
	$(RX_ORFS) floorplan

rx-place:
	$(RX_ORFS) place

rx-cts:
	$(RX_ORFS) cts

rx-route:
	$(RX_ORFS) route

rx-final:
	$(RX_ORFS) finish

# ECO
# The routed top's last slew and hold misses, repaired on its routed database as a flow variant of its own
# (flow/d2d_rx/eco.tcl). Not part of make's chain: its first round on the fourth routed top added slew and
# capacitance misses on its own new nets (runs/top-route.rst), so the top's final layout is the flow's.
RX_ECO_RESULTS = $(RX_WORK)/results/asap7/d2d_rx/eco

.PHONY: rx-eco
rx-eco:
	test -s $(RX_RESULTS)/6_final.odb
	mkdir -p $(RX_ECO_RESULTS)
	cp $(RX_RESULTS)/6_final.odb $(RX_ECO_RESULTS)/5_eco_in.odb
	cp $(RX_RESULTS)/6_final.sdc $(RX_ECO_RESULTS)/5_eco_in.sdc
	cp $(RX_RESULTS)/6_final.spef $(RX_ECO_RESULTS)/5_eco_in.spef
	$(RX_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(RX_ROOT)/flow/d2d_rx/eco.tcl
	$(RX_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(RX_ORFS) FLOW_VARIANT=eco do-gds

# Restart from one stage, e.g. make rx-redo-place after a change to a placement hook
rx-redo-%:
	$(RX_ORFS) clean_$* $*

# HAND-OFF
# Pin orders from the floorplan, and the supply bumps' feed points on the placed grid
RX_HANDOFF = $(RX_WORK)/handoff
RX_BUMP_PITCH ?= 40
RX_BUMP_PAD ?= 16

.PHONY: rx-pin-order rx-power-sources

rx-pin-order: rx-floorplan
	cd $(RX_ROOT) && PIN_ORDER_ODB=$(RX_RESULTS)/2_floorplan.odb PIN_ORDER_OUT=$(RX_HANDOFF)/d2d_rx_phy_pins.csv \
	  PIN_ORDER_PORTS='phy* rclk* lane*_rst_n' openroad -exit -no_init flow/scripts/pin_order.tcl
	cd $(RX_ROOT) && PIN_ORDER_ODB=$(RX_RESULTS)/2_floorplan.odb PIN_ORDER_OUT=$(RX_HANDOFF)/d2d_rx_mesh_pins.csv \
	  PIN_ORDER_PORTS='mesh_*' openroad -exit -no_init flow/scripts/pin_order.tcl

rx-power-sources: rx-floorplan
	cd $(RX_ROOT) && RX_ODB=$(RX_RESULTS)/2_floorplan.odb RX_HANDOFF=$(RX_HANDOFF) RX_BUMP_PITCH=$(RX_BUMP_PITCH) RX_BUMP_PAD=$(RX_BUMP_PAD) \
	  RX_SUPPLY=0.7 openroad -exit -no_init flow/d2d_rx/power_sources.tcl
