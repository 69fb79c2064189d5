# TOP FLOW
FLOW_HOME ?= /opt/orfs/flow
RX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
# Runs repeat exactly only at a fixed thread count: the recorded top was built at 8, its ECO at 4.
RX_NUM_CORES = 8
RX_ECO_NUM_CORES = 4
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
  NUM_CORES=$(RX_NUM_CORES) \
  OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta) \
  YOSYS_EXE=$(shell command -v yosys) \
  DONT_USE_CELLS='$(RX_PLATFORM_DONT_USE) DFFHQx4_ASAP7*' \
  $(RX_ORFS_ARGS)

.PHONY: rx-synth rx-floorplan rx-place rx-cts rx-route rx-final rx-path-classes rx-run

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

# The stages to GDS, when the content of the flow's inputs or of the partition's views has changed
RX_FLOW_INPUTS = $(sort $(wildcard $(RX_ROOT)/rtl/*.sv)) \
  $(filter-out %/eco.tcl %/power_sources.tcl,$(sort $(wildcard $(RX_ROOT)/flow/d2d_rx/*))) \
  $(addprefix $(RX_ROOT)/constraints/,speed_18g.sdc d2d_rx.func.sdc d2d_rx.flow.sdc) \
  $(addprefix $(RX_ROOT)/flow/scripts/,scan_swap.tcl scan_stitch.tcl scan_rules.tcl post_cts.tcl spares.tcl) \
  $(addprefix $(LANE_VIEWS)/,d2d_lane.lef d2d_lane_slow.lib d2d_lane_fast.lib) $(LANE_RESULTS)/6_final.gds

rx-final:
	$(call by_content,$(RX_RESULTS)/inputs.sha1,$(RX_FLOW_INPUTS),$(RX_RESULTS)/6_final.gds,$(RX_ORFS) finish)

# ECO
# The routed top's last slew miss and the mesh credit input's hold window, repaired on its routed database
# as a flow variant of its own (flow/d2d_rx/eco.tcl). Its final database, GDS, netlist and parasitics are
# the top's final layout. The stage is redone when the content of its inputs changes (a SPEF's date aside).
RX_ECO_RESULTS = $(RX_WORK)/results/asap7/d2d_rx/eco
RX_ECO_INPUTS = $(RX_RESULTS)/6_final.odb $(RX_RESULTS)/6_final.sdc $(RX_RESULTS)/6_final.spef \
  $(RX_ROOT)/flow/d2d_rx/eco.tcl $(RX_ROOT)/flow/d2d_rx/config.mk

.PHONY: rx-eco
rx-eco:
	test -s $(RX_RESULTS)/6_final.odb
	mkdir -p $(RX_ECO_RESULTS)
	for f in $(RX_ECO_INPUTS); do case $$f in *.spef) grep -v '^\*DATE' $$f | sha1sum;; *) sha1sum < $$f;; esac; done \
	  > $(RX_ECO_RESULTS)/inputs.new
	if cmp -s $(RX_ECO_RESULTS)/inputs.new $(RX_ECO_RESULTS)/inputs.sha1 && test -s $(RX_ECO_RESULTS)/6_final.gds; then \
	  echo "ECO up to date with its inputs"; else \
	  rm -f $(RX_ECO_RESULTS)/inputs.sha1 $(RX_ECO_RESULTS)/inputs.sha1.commit && \
	  $(BUILD_COMMIT) > $(RX_ECO_RESULTS)/inputs.sha1.commit.new && \
	  cp $(RX_RESULTS)/6_final.odb $(RX_ECO_RESULTS)/5_eco_in.odb && \
	  cp $(RX_RESULTS)/6_final.sdc $(RX_ECO_RESULTS)/5_eco_in.sdc && \
	  cp $(RX_RESULTS)/6_final.spef $(RX_ECO_RESULTS)/5_eco_in.spef && \
	  $(RX_ORFS) NUM_CORES=$(RX_ECO_NUM_CORES) FLOW_VARIANT=eco run RUN_SCRIPT=$(RX_ROOT)/flow/d2d_rx/eco.tcl && \
	  $(RX_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report && \
	  $(RX_ORFS) FLOW_VARIANT=eco do-gds && \
	  mv $(RX_ECO_RESULTS)/inputs.new $(RX_ECO_RESULTS)/inputs.sha1 && \
	  mv $(RX_ECO_RESULTS)/inputs.sha1.commit.new $(RX_ECO_RESULTS)/inputs.sha1.commit; fi

# ABSTRACT
# LEF and one Liberty view a corner of the finished top for the chiplet, written like the partition's,
# one corner a session, from the ECO stage's layout.
RX_VIEWS = $(RX_WORK)/views
RX_VIEW = $(RX_ORFS) run RUN_SCRIPT=$(RX_ROOT)/flow/scripts/write_views.tcl \
  VIEW_ODB=$(RX_ECO_RESULTS)/6_final.odb VIEW_SPEF=$(RX_ECO_RESULTS)/6_final.spef \
  VIEW_SDC=constraints/d2d_rx.views.sdc VIEW_OUT=$(RX_VIEWS)

RX_VIEW_INPUTS = $(addprefix $(RX_ECO_RESULTS)/,6_final.odb 6_final.spef) $(RX_ROOT)/flow/scripts/write_views.tcl \
  $(addprefix $(RX_ROOT)/constraints/,d2d_rx.views.sdc d2d_rx.flow.sdc d2d_rx.func.sdc speed_18g.sdc) \
  $(addprefix $(LANE_VIEWS)/,d2d_lane_slow.lib d2d_lane_typical.lib d2d_lane_fast.lib)

# Each Liberty view carries a note in its library group's comment, which write_timing_model leaves empty.
RX_VIEW_NOTE = SRAM timing rests on the typical-only model that the kit gives for fakeregfile_64x64, derated \
  by 10 % at every corner: arcs through the SRAMs are estimates. No driving cell on the inputs: the chiplet adds its own driver.

.PHONY: rx-abstract rx-views
rx-abstract:
	$(call by_content,$(RX_WORK)/views.sha1,$(RX_VIEW_INPUTS),$(RX_VIEWS)/d2d_rx_fast.lib,$(MAKE) rx-views)

rx-views:
	test -s $(RX_ECO_RESULTS)/6_final.odb
	rm -rf $(RX_VIEWS)
	$(RX_VIEW) VIEW_CORNER=slow VIEW_LIBS='$$(SLOW_LIB_FILES)' VIEW_LEF=1
	$(RX_VIEW) VIEW_CORNER=typical VIEW_LIBS='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIB) $$(LANE_VIEWS)/d2d_lane_typical.lib'
	$(RX_VIEW) VIEW_CORNER=fast VIEW_LIBS='$$(FAST_LIB_FILES)'
	test -s $(RX_VIEWS)/d2d_rx.lef
	test -s $(RX_VIEWS)/d2d_rx_slow.lib
	test -s $(RX_VIEWS)/d2d_rx_typical.lib
	test -s $(RX_VIEWS)/d2d_rx_fast.lib
	for corner in slow typical fast; do \
	  sed -i '0,/^  comment *: "";$$/s//  comment                        : "$(RX_VIEW_NOTE)";/' $(RX_VIEWS)/d2d_rx_$$corner.lib && \
	  grep -q '^  comment *: "SRAM timing rests' $(RX_VIEWS)/d2d_rx_$$corner.lib || { echo "no note in d2d_rx_$$corner.lib"; exit 1; }; done

# OUTLINE TRIAL
# The top with RX_TRIAL_ROWS more rows above the partition row, from the synthesized netlist through the clock
# tree, as a flow variant of its own that the release does not build. The clock trunk and the rest of the
# floorplan are placed from the outline, so the variant shows how they follow it.
RX_TRIAL_ROWS ?= 15
RX_TRIAL_RESULTS = $(RX_WORK)/results/asap7/d2d_rx/tall
RX_TRIAL = $(RX_ORFS) FLOW_VARIANT=tall RX_EXTRA_ROWS=$(RX_TRIAL_ROWS)

.PHONY: rx-trial-tall
rx-trial-tall:
	test -s $(RX_RESULTS)/1_synth.odb
	mkdir -p $(RX_TRIAL_RESULTS)
	cp $(RX_RESULTS)/1_synth.odb $(RX_RESULTS)/1_synth.sdc $(RX_TRIAL_RESULTS)/
	$(RX_TRIAL) do-floorplan
	$(RX_TRIAL) do-place
	$(RX_TRIAL) do-cts
	$(MAKE) rx-trial-clocks RX_TRIAL_ODB=$(RX_TRIAL_RESULTS)/4_cts.odb

# Clock insertion and skew after the tree, flat with the routed partition and the top's placement estimate.
# RX_TRIAL_ODB may name the release outline's 4_cts.odb too, for the same figures to compare with.
RX_TRIAL_ODB ?= $(RX_RESULTS)/4_cts.odb
RX_TRIAL_FLAT = $(dir $(RX_TRIAL_ODB))flat

.PHONY: rx-trial-clocks
rx-trial-clocks:
	cd $(RX_ROOT) && VIEW_ODB=$(RX_TRIAL_ODB) VIEW_OUT=$(RX_TRIAL_FLAT) openroad -no_init -exit -threads 3 scripts/flat_views.tcl
	cd $(RX_ROOT) && status=0 && for corner in ss ff; do \
	  FLAT_TOP_NETLIST=$(RX_TRIAL_FLAT)/netlist.v FLAT_TOP_SPEF=$(RX_TRIAL_FLAT)/parasitics.spef \
	  FLAT_LANE_NETLIST=$(LANE_RESULTS)/6_final.v FLAT_LANE_SPEF=$(LANE_RESULTS)/6_final.spef CLOCK_CORNER=$$corner \
	  sta -no_init -exit -threads 3 scripts/clock_report.tcl > $(RX_TRIAL_FLAT)/clocks_$$corner.rpt || status=1; \
	  cat $(RX_TRIAL_FLAT)/clocks_$$corner.rpt; done; exit $$status

# Restart from one stage, e.g. make rx-redo-place after a change to a placement hook
rx-redo-%:
	$(RX_ORFS) clean_$* $*

# HAND-OFF
# Pin orders from the floorplan, and the supply bumps' feed points on the placed grid
RX_HANDOFF = $(RX_WORK)/handoff
RX_BUMP_PITCH ?= 40
RX_BUMP_PAD ?= 16

.PHONY: rx-pin-order rx-power-sources

rx-pin-order:
	test -s $(RX_RESULTS)/2_floorplan.odb
	cd $(RX_ROOT) && PIN_ORDER_ODB=$(RX_RESULTS)/2_floorplan.odb PIN_ORDER_OUT=$(RX_HANDOFF)/d2d_rx_phy_pins.csv \
	  PIN_ORDER_PORTS='phy* rclk* lane*_rst_n' openroad -exit -no_init flow/scripts/pin_order.tcl
	cd $(RX_ROOT) && PIN_ORDER_ODB=$(RX_RESULTS)/2_floorplan.odb PIN_ORDER_OUT=$(RX_HANDOFF)/d2d_rx_mesh_pins.csv \
	  PIN_ORDER_PORTS='mesh_*' openroad -exit -no_init flow/scripts/pin_order.tcl

rx-power-sources: rx-floorplan
	cd $(RX_ROOT) && RX_ODB=$(RX_RESULTS)/2_floorplan.odb RX_HANDOFF=$(RX_HANDOFF) RX_BUMP_PITCH=$(RX_BUMP_PITCH) RX_BUMP_PAD=$(RX_BUMP_PAD) \
	  RX_SUPPLY=0.7 openroad -exit -no_init flow/d2d_rx/power_sources.tcl

# IR drop with the bump array moved north by half a pitch, on a copy of the power configuration
RX_IR_TRIAL = $(RX_WORK)/ir_trial
RX_BUMP_TRIAL_SHIFT ?= 20
.PHONY: rx-ir-trial
rx-ir-trial:
	test -s $(RX_RESULTS)/2_floorplan.odb
	cd $(RX_ROOT) && RX_ODB=$(RX_RESULTS)/2_floorplan.odb RX_HANDOFF=$(RX_IR_TRIAL) RX_BUMP_PITCH=$(RX_BUMP_PITCH) RX_BUMP_PAD=$(RX_BUMP_PAD) \
	  RX_BUMP_SHIFT_Y=$(RX_BUMP_TRIAL_SHIFT) RX_SUPPLY=0.7 openroad -exit -no_init flow/d2d_rx/power_sources.tcl
	sed -e 's|signoff/d2d_rx.power.toml|$(RX_IR_TRIAL)/power_sources.toml|' $(RX_ROOT)/signoff/d2d_rx.toml > $(RX_IR_TRIAL)/d2d_rx.toml
	cd $(RX_ROOT) && signoff run $(RX_IR_TRIAL)/d2d_rx.toml --only ir --out $(RX_IR_TRIAL)/signoff

# Worst functional setup at SS by class of paths, e.g. make rx-path-classes CLASS_SPEED=16g
RX_CLASS_ODB ?= $(RX_RESULTS)/3_place.odb
rx-path-classes:
	$(RX_ORFS) run RUN_SCRIPT=$(RX_ROOT)/scripts/path_classes.tcl CLASS_LEVEL=d2d_rx CLASS_SPEED=$(CLASS_SPEED) \
	  CLASS_ODB=$(abspath $(RX_CLASS_ODB)) CLASS_REPORT=$(abspath $(RX_WORK))/path_classes_$(CLASS_SPEED).csv

# A script of one's own in the flow's environment, e.g. make rx-run RX_SCRIPT=scripts/spare_reach_cost.tcl
rx-run:
	$(RX_ORFS) run RUN_SCRIPT=$(abspath $(RX_SCRIPT))
