# FUNCTIONAL ECO 1
# Release 1.0's partition, changed by the patch in eco/eco1.patch: overflows cross to the core clock as a
# Gray count. The patch applies to a copy of the RTL, testbench, tests and constraints, the patched RTL is
# synthesized as the partition was, and its cones are copied into the released routed partition
# (eco/lane_eco.tcl). The top's database stays as released, and its GDS merges the new partition.
ECO1_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO1_SOURCE = $(ECO1_ROOT)/build/eco1/src
ECO1_SYNTH_WORK = $(ECO1_ROOT)/build/eco1/synth
ECO1_SYNTH = $(ECO1_SYNTH_WORK)/results/asap7/d2d_lane/base/1_2_yosys.v
ECO1_LANE_RESULTS = $(LANE_WORK)/results/asap7/d2d_lane/eco1
ECO1_LANE_VIEWS = $(LANE_WORK)/views_eco1
ECO1_RX_RESULTS = $(RX_WORK)/results/asap7/d2d_rx/eco1
ECO1_RX_VIEWS = $(RX_WORK)/views_eco1

.PHONY: eco1 eco1-source eco1-synth eco1-lane eco1-lane-run eco1-lane-views eco1-lane-views-run eco1-rx eco1-rx-run
.PHONY: eco1-rx-views eco1-test eco1-unit-test

eco1: eco1-source
	$(MAKE) eco1-synth
	$(MAKE) eco1-lane
	$(MAKE) eco1-lane-views
	$(MAKE) eco1-rx
	$(MAKE) eco1-rx-views

# PATCHED SOURCES
eco1-source:
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	cp -r $(addprefix $(ECO1_ROOT)/,rtl tb tests model constraints) $(ECO1_SOURCE)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SOURCE) < $(ECO1_ROOT)/eco/eco1.patch

# SYNTHESIS
# The partition's own synthesis on the patched RTL. Its netlist is the ECO's files.synth for sign-off.
ECO1_LANE_RTL = d2d_pkg.sv d2d_lane.sv d2d_lane_rx.sv d2d_lane_fifo.sv d2d_lane_deskew.sv d2d_lane_status.sv \
  d2d_clock_gate.sv d2d_clock_mux.sv d2d_sync.sv d2d_pulse_sync.sv d2d_event_sync.sv d2d_reset_sync.sv
ECO1_SYNTH_INPUTS = $(addprefix $(ECO1_SOURCE)/rtl/,$(ECO1_LANE_RTL)) $(ECO1_ROOT)/flow/d2d_lane/config.mk

eco1-synth:
	$(call by_content,$(ECO1_SYNTH_WORK)/inputs.sha1,$(ECO1_SYNTH_INPUTS),$(ECO1_SYNTH),\
	  $(MAKE) lane-synth LANE_WORK=$(ECO1_SYNTH_WORK) \
	  LANE_ORFS_ARGS="VERILOG_FILES='$(addprefix $(ECO1_SOURCE)/rtl/,$(ECO1_LANE_RTL))'")

# PARTITION
# The edits are derived from the released and the patched synthesized netlists by eco/eco_cones.py: the
# cones of the changed register inputs, and those of the unchanged ones whose parity trees the patched
# synthesis built otherwise. The hold margin is the partition flow's, and the neighbourhood is what the
# router needed to reach every pin beside a new cell.
ECO1_LIBERTY = $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SS_*.lib*))
ECO1_SETTINGS = ECO_PREFIX=eco1 ECO_HOLD_MARGIN=14 ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ECO_NEIGHBOUR_UM=0.6
ECO1_LANE_INPUTS = $(addprefix $(LANE_RESULTS)/,6_final.odb 6_final.spef 6_final.sdc 1_2_yosys.v) $(ECO1_SYNTH) \
  $(addprefix $(ECO1_ROOT)/eco/,eco_cones.py lane_eco.tcl eco1_renames.json) \
  $(ECO1_SOURCE)/constraints/d2d_lane.flow.sdc $(ECO1_SOURCE)/constraints/d2d_lane.func.sdc $(ECO1_ROOT)/flow/eco1.mk

eco1-lane:
	$(call by_content,$(ECO1_LANE_RESULTS)/inputs.sha1,$(ECO1_LANE_INPUTS),$(ECO1_LANE_RESULTS)/6_final.gds,\
	  $(MAKE) eco1-lane-run)

# The flow's run target pipes its log through tee, so a failed session shows only as a missing database.
eco1-lane-run:
	rm -rf $(ECO1_LANE_RESULTS)/6_* && mkdir -p $(ECO1_LANE_RESULTS)
	cp $(LANE_RESULTS)/6_final.odb $(ECO1_LANE_RESULTS)/5_eco_in.odb
	cp $(LANE_RESULTS)/6_final.spef $(ECO1_LANE_RESULTS)/5_eco_in.spef
	cp $(LANE_RESULTS)/6_final.sdc $(ECO1_LANE_RESULTS)/5_eco_in.sdc
	$(PYTHON) $(ECO1_ROOT)/eco/eco_cones.py --released $(LANE_RESULTS)/1_2_yosys.v --patched $(ECO1_SYNTH) \
	  --liberty $(ECO1_LIBERTY) --renames $(ECO1_ROOT)/eco/eco1_renames.json --prefix eco1 \
	  --tcl $(ECO1_LANE_RESULTS)/eco_edits.tcl --report $(ECO1_LANE_RESULTS)/eco_edits.json
	$(LANE_ORFS) FLOW_VARIANT=eco1 $(ECO1_SETTINGS) ECO_EDITS=$(ECO1_LANE_RESULTS)/eco_edits.tcl \
	  ECO_SOURCE=$(ECO1_SOURCE) run RUN_SCRIPT=$(ECO1_ROOT)/eco/lane_eco.tcl
	test -s $(ECO1_LANE_RESULTS)/6_1_fill.odb
	$(LANE_ORFS) FLOW_VARIANT=eco1 do-6_final.sdc do-6_report
	$(LANE_ORFS) FLOW_VARIANT=eco1 do-gds
	test -s $(ECO1_LANE_RESULTS)/6_final.gds

# PARTITION VIEWS
# Written like release 1.0's, one corner a session, with the patched constraints. The LEF must come out as
# release 1.0's, since the top's database is kept.
ECO1_LANE_VIEW = $(LANE_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(ECO1_ROOT)/flow/scripts/write_views.tcl \
  VIEW_ODB=$(ECO1_LANE_RESULTS)/6_final.odb VIEW_SPEF=$(ECO1_LANE_RESULTS)/6_final.spef \
  VIEW_SDC=$(ECO1_SOURCE)/constraints/d2d_lane.flow.sdc VIEW_OUT=$(ECO1_LANE_VIEWS)
ECO1_LANE_VIEW_INPUTS = $(addprefix $(ECO1_LANE_RESULTS)/,6_final.odb 6_final.spef 6_final.gds) \
  $(ECO1_ROOT)/flow/scripts/write_views.tcl $(ECO1_SOURCE)/constraints/d2d_lane.flow.sdc \
  $(ECO1_SOURCE)/constraints/d2d_lane.func.sdc $(LANE_VIEWS)/d2d_lane.lef

eco1-lane-views:
	$(call by_content,$(LANE_WORK)/views_eco1.sha1,$(ECO1_LANE_VIEW_INPUTS),$(ECO1_LANE_VIEWS)/d2d_lane_fast.lib,\
	  $(MAKE) eco1-lane-views-run)

eco1-lane-views-run:
	rm -rf $(ECO1_LANE_VIEWS)
	$(ECO1_LANE_VIEW) VIEW_CORNER=slow VIEW_LIBS='$$(SLOW_LIB_FILES)' VIEW_LEF=1
	$(ECO1_LANE_VIEW) VIEW_CORNER=typical VIEW_LIBS='$$(TC_NLDM_LIB_FILES)'
	$(ECO1_LANE_VIEW) VIEW_CORNER=fast VIEW_LIBS='$$(FAST_LIB_FILES)'
	cp $(ECO1_LANE_RESULTS)/6_final.gds $(ECO1_LANE_VIEWS)/d2d_lane.gds
	for view in slow typical fast; do test -s $(ECO1_LANE_VIEWS)/d2d_lane_$$view.lib; done
	cmp $(ECO1_LANE_VIEWS)/d2d_lane.lef $(LANE_VIEWS)/d2d_lane.lef || \
	  { echo "the ECO changed the partition's LEF, which the top's database was built on"; exit 1; }

# TOP
# Release 1.0's routed top, copied as it is, with a GDS that merges the new partition.
ECO1_RX_COPIED = 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc
ECO1_RX_INPUTS = $(addprefix $(RX_ECO_RESULTS)/,$(ECO1_RX_COPIED)) $(ECO1_LANE_VIEWS)/d2d_lane.gds

eco1-rx:
	$(call by_content,$(ECO1_RX_RESULTS)/inputs.sha1,$(ECO1_RX_INPUTS),$(ECO1_RX_RESULTS)/6_final.gds,$(MAKE) eco1-rx-run)

eco1-rx-run:
	mkdir -p $(ECO1_RX_RESULTS) $(RX_WORK)/logs/asap7/d2d_rx/eco1 && rm -f $(ECO1_RX_RESULTS)/6_*
	cp $(addprefix $(RX_ECO_RESULTS)/,$(ECO1_RX_COPIED)) $(ECO1_RX_RESULTS)/
	$(RX_ORFS) FLOW_VARIANT=eco1 LANE_GDS=$(ECO1_LANE_VIEWS)/d2d_lane.gds do-gds
	test -s $(ECO1_RX_RESULTS)/6_final.gds

# TOP VIEWS
# The top's Liberty at each corner over the partition's new views, and its LEF, which must not change.
ECO1_RX_VIEW_INPUTS = $(addprefix $(ECO1_RX_RESULTS)/,6_final.odb 6_final.spef) $(ECO1_ROOT)/flow/scripts/write_views.tcl \
  $(addprefix $(ECO1_ROOT)/constraints/,d2d_rx.views.sdc d2d_rx.flow.sdc d2d_rx.func.sdc) \
  $(addprefix $(ECO1_LANE_VIEWS)/,d2d_lane_slow.lib d2d_lane_typical.lib d2d_lane_fast.lib)

eco1-rx-views:
	$(call by_content,$(RX_WORK)/views_eco1.sha1,$(ECO1_RX_VIEW_INPUTS),$(ECO1_RX_VIEWS)/d2d_rx_fast.lib,\
	  $(MAKE) rx-views RX_VIEWS=$(ECO1_RX_VIEWS) RX_ECO_RESULTS=$(ECO1_RX_RESULTS) LANE_VIEWS=$(ECO1_LANE_VIEWS) && \
	  cmp $(ECO1_RX_VIEWS)/d2d_rx.lef $(RX_VIEWS)/d2d_rx.lef)

# TESTS
# The unit tests of the patched copy, and the crossing testbench, which must pass on the patched RTL and
# fail on the released RTL.
eco1-unit-test: eco1-source
	cd $(ECO1_SOURCE) && $(PYTHON) -m pytest -q tests/test_unit_*.py

eco1-test: eco1-unit-test
	$(PYTHON) -m pytest -q eco/tests/test_overflow_crossing.py

# PROJECT CHECKS ON THE ECO'S LAYOUTS
# Flat timing of both levels in both modes at SS and FF, the clock report, the Gray buses with the overflow
# count, scan shift through every chain, and four-state simulation of the patched RTL.
ECO1_CHECKS_OUT = $(ECO1_ROOT)/build/checks_eco1
ECO1_CHECK_ARGS = CHECKS_OUT=$(ECO1_CHECKS_OUT) CHECK_LANE_RESULTS=$(ECO1_LANE_RESULTS) CHECK_RX_ECO=$(ECO1_RX_RESULTS)
ECO1_FLAT_LANE = FLAT_LANE_NETLIST=$(ECO1_LANE_RESULTS)/6_final.v FLAT_LANE_SPEF=$(ECO1_LANE_RESULTS)/6_final.spef
ECO1_GRAY_BUSES = {overflow_count rclk core_clk u_overflow_sync.u_count_sync.first_stage* 2}

.PHONY: checks-eco1 check-eco1-four-state
checks-eco1: check-eco1-four-state
	$(ECO1_FLAT_LANE) GRAY_EXTRA_BUSES='$(ECO1_GRAY_BUSES)' $(MAKE) --no-print-directory $(ECO1_CHECK_ARGS) \
	  check-scan check-scan-block check-gray check-clocks check-clocks-flat check-flat

check-eco1-four-state:
	cd $(ECO1_ROOT) && FOUR_STATE_OUT=$(ECO1_CHECKS_OUT)/four_state scripts/four_state.sh \
	  $(ECO1_SOURCE)/rtl/d2d_pkg.sv $$(ls $(ECO1_SOURCE)/rtl/*.sv | grep -v d2d_pkg.sv) tb/models/*.sv
