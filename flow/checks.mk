# PROJECT CHECKS
# Targets that signoff does not measure. Each database defaults to the latest stage that exists in the levels'
# work folders (LANE_WORK, RX_WORK), and any of them can be named on the command line, e.g. make check-gray
# CHECK_LANE_ODB=build/.../4_cts.odb. Reports go to BUILD's checks folder.
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_OUT = $(abspath $(BUILD))/checks
CHECK_LANE_RESULTS = $(LANE_RESULTS)
CHECK_RX_RESULTS = $(RX_RESULTS)
CHECK_RX_ECO = $(RX_ECO_RESULTS)
CHECK_STAGES = 6_final 5_3_fillcell 5_2_route 5_1_grt 4_cts 3_place

latest_odb = $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),$(1)/$(stage).odb)) $(1)/6_final.odb)
final_spef = $(if $(findstring 6_final.odb,$(1)),$(wildcard $(dir $(1))6_final.spef))

CHECK_LANE_ODB = $(call latest_odb,$(CHECK_LANE_RESULTS))
# The top's final layout is the ECO stage's once it exists.
CHECK_RX_ODB = $(firstword $(wildcard $(CHECK_RX_ECO)/6_final.odb) $(call latest_odb,$(CHECK_RX_RESULTS)))
FLAT_FINAL = FLAT_TOP_NETLIST=$(dir $(CHECK_RX_ODB))6_final.v FLAT_TOP_SPEF=$(dir $(CHECK_RX_ODB))6_final.spef \
  FLAT_LANE_NETLIST=$(dir $(CHECK_LANE_ODB))6_final.v FLAT_LANE_SPEF=$(dir $(CHECK_LANE_ODB))6_final.spef
CHECK_LANE_SPEF = $(call final_spef,$(CHECK_LANE_ODB))
CHECK_CORNERS = ss ff
CHECK_OPENROAD = openroad -no_init -exit -threads 3
CHECK_STA = sta -no_init -exit -threads 3

# SPEED GRADES
# The checks that depend on the period run at each grade of CHECK_GRADES, with the grade's speed file
# (constraints/speed_GRADE.sdc) read first. Each of them has a target per grade as well, e.g. make check-flat-18g,
# and make check-flat CHECK_GRADES=18g runs that grade alone. The others run once.
CHECK_GRADES = 16g 18g
graded = $(foreach grade,$(CHECK_GRADES),$(1)-$(grade))
GRADED_CHECKS = check-gray check-flat check-flat-estimated check-gray-bad check-flat-bad check-flat-shift-bad

# An empty list would leave the graded checks nothing to run, and they would pass.
check-grades:
	@test -n "$(strip $(CHECK_GRADES))" || { echo "CHECK FAIL: CHECK_GRADES names no speed grade"; exit 1; }

.PHONY: checks checks-bad check-four-state check-four-state-bad check-release-latency check-release-latency-bad check-scan check-scan-block check-scan-bad
.PHONY: check-gray check-gray-bad check-clocks check-clocks-flat check-clocks-bad check-grades check-grade-bad
.PHONY: check-floorplan-metrics check-floorplan-metrics-bad check-flat check-flat-estimated check-flat-bad check-flat-shift-bad
.PHONY: gray-bad-database flat-estimated-views flat-bad-views flat-shift-bad-constraints check-spares check-spares-bad spare-settings
.PHONY: $(foreach check,$(GRADED_CHECKS),$(call graded,$(check)))

checks: check-four-state check-release-latency check-scan check-scan-block check-gray check-clocks check-clocks-flat check-floorplan-metrics check-flat \
  check-spares

checks-bad: check-four-state-bad check-release-latency-bad check-scan-bad check-gray-bad check-clocks-bad check-floorplan-metrics-bad check-flat-bad \
  check-flat-shift-bad check-grade-bad check-spares-bad

# BAD INPUTS
# Each check is seen to fail on a bad input: the target passes only when the check fails with the
# message that the fault must cause. Arguments: log, message, command.
define expect_failure
	@if $(3) >$(1) 2>&1; then cat $(1); echo "BAD INPUT PASSED: the check did not fail"; exit 1; fi
	@grep -q -- '$(2)' $(1) || { tail -20 $(1); echo "BAD INPUT FAILED FOR ANOTHER REASON, expected: $(2)"; exit 1; }
	@grep -- '$(2)' $(1)
	@echo "BAD INPUT FAILED AS EXPECTED, see $(1)"
endef

# FOUR-STATE SIMULATION
check-four-state:
	cd $(CHECKS_ROOT) && FOUR_STATE_OUT=$(CHECKS_OUT)/four_state scripts/four_state.sh

# The expected tag loses its reset, so txb_tag stays unknown after the reset.
FOUR_STATE_BAD = $(CHECKS_OUT)/four_state_bad
check-four-state-bad:
	mkdir -p $(FOUR_STATE_BAD)
	sed "/expected_tag <= '0;/d" $(CHECKS_ROOT)/rtl/d2d_protocol.sv >$(FOUR_STATE_BAD)/d2d_protocol.sv
	! cmp -s $(CHECKS_ROOT)/rtl/d2d_protocol.sv $(FOUR_STATE_BAD)/d2d_protocol.sv
	$(call expect_failure,$(FOUR_STATE_BAD)/result.log,txb_tag=xxxxxxxx,cd $(CHECKS_ROOT) && FOUR_STATE_OUT=$(FOUR_STATE_BAD) \
	  scripts/four_state.sh rtl/d2d_pkg.sv $$(ls rtl/*.sv | grep -v 'd2d_pkg.sv\|d2d_protocol.sv') \
	  $(FOUR_STATE_BAD)/d2d_protocol.sv tb/models/*.sv)

# RELEASE TO MESH PORT
check-release-latency:
	cd $(CHECKS_ROOT) && RELEASE_LATENCY_OUT=$(CHECKS_OUT)/release_latency scripts/release_latency.sh

# A mesh stop that grants two credits holds lines in the buffer, so they reach the port late.
RELEASE_LATENCY_BAD = $(CHECKS_OUT)/release_latency_bad
check-release-latency-bad:
	mkdir -p $(RELEASE_LATENCY_BAD)
	$(call expect_failure,$(RELEASE_LATENCY_BAD)/result.log,RELEASE LATENCY ERROR at core edge [0-9]*: sequence [0-9]* took,\
	  cd $(CHECKS_ROOT) && RELEASE_LATENCY_OUT=$(RELEASE_LATENCY_BAD) RELEASE_LATENCY_CREDITS=2 scripts/release_latency.sh)

# SCAN SHIFT
check-scan:
	cd $(CHECKS_ROOT) && SCAN_SHIFT_OUT=$(CHECKS_OUT)/scan scripts/scan_shift.sh $(CHECK_LANE_ODB)

# All 20 chains of the block, through the eight partition instances. Icarus takes about 25 minutes.
check-scan-block:
	cd $(CHECKS_ROOT) && SCAN_SHIFT_OUT=$(CHECKS_OUT)/scan_block SCAN_SHIFT_TIMEOUT=5400 \
	  scripts/scan_shift.sh $(CHECK_RX_ODB) $(CHECK_LANE_ODB)

# One scan register's scan enable is left open.
SCAN_BAD = $(CHECKS_OUT)/scan_bad
check-scan-bad:
	mkdir -p $(SCAN_BAD)
	cd $(CHECKS_ROOT) && GOOD_ODB=$(CHECK_LANE_ODB) BAD_ODB=$(SCAN_BAD)/d2d_lane.odb \
	  $(CHECK_OPENROAD) tests/cases/checks/scan_enable_open.tcl
	$(call expect_failure,$(SCAN_BAD)/result.log,SCAN FAIL: 1 of 2 chains,cd $(CHECKS_ROOT) && \
	  SCAN_SHIFT_OUT=$(SCAN_BAD) scripts/scan_shift.sh $(SCAN_BAD)/d2d_lane.odb)

# GRAY POINTER BUSES
# Delay under the grade's crossing bound and skew within 200 ps, one report a grade and corner, e.g. gray_18g_ss.rpt.
check-gray: check-grades $(call graded,check-gray)

$(call graded,check-gray): check-gray-%:
	mkdir -p $(CHECKS_OUT)
	cd $(CHECKS_ROOT) && status=0 && for corner in $(CHECK_CORNERS); do rm -f $(CHECKS_OUT)/gray_$*_$$corner.rpt; \
	  GRAY_ODB=$(CHECK_LANE_ODB) GRAY_SPEF=$(CHECK_LANE_SPEF) GRAY_CORNER=$$corner GRAY_SPEED_SDC=constraints/speed_$*.sdc \
	  $(CHECK_OPENROAD) scripts/gray_skew.tcl >$(CHECKS_OUT)/gray_$*_$$corner.rpt 2>&1 || status=1; \
	  cat $(CHECKS_OUT)/gray_$*_$$corner.rpt; done; exit $$status

# Eight delay cells in front of one first stage, refused at each grade.
GRAY_BAD = $(CHECKS_OUT)/gray_bad
check-gray-bad: check-grades $(call graded,check-gray-bad)

gray-bad-database:
	mkdir -p $(GRAY_BAD)
	cd $(CHECKS_ROOT) && GOOD_ODB=$(CHECK_LANE_ODB) BAD_ODB=$(GRAY_BAD)/d2d_lane.odb \
	  $(CHECK_OPENROAD) tests/cases/checks/gray_slow_bit.tcl

$(call graded,check-gray-bad): check-gray-bad-%: gray-bad-database
	$(call expect_failure,$(GRAY_BAD)/result_$*.log,GRAY FAIL: write_pointer skew .* at grade $*,cd $(CHECKS_ROOT) && \
	  GRAY_ODB=$(GRAY_BAD)/d2d_lane.odb GRAY_SPEED_SDC=constraints/speed_$*.sdc $(CHECK_OPENROAD) scripts/gray_skew.tcl)

# CLOCK INSERTION AND SKEW
# The partition alone from its clock tree on, and the whole block flat once both levels have final views.
check-clocks:
	cd $(CHECKS_ROOT) && status=0 && for corner in $(CHECK_CORNERS); do \
	  CLOCK_ODB=$(CHECK_LANE_ODB) CLOCK_SPEF=$(CHECK_LANE_SPEF) CLOCK_CORNER=$$corner \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl || status=1; done; exit $$status

check-clocks-flat:
	cd $(CHECKS_ROOT) && status=0 && for corner in $(CHECK_CORNERS); do \
	  $(FLAT_FINAL) CLOCK_CORNER=$$corner $(CHECK_STA) scripts/clock_report.tcl || status=1; done; exit $$status

# Four delay cells in front of one register's clock pin.
CLOCK_BAD = $(CHECKS_OUT)/clock_bad
check-clocks-bad:
	mkdir -p $(CLOCK_BAD)
	cd $(CHECKS_ROOT) && GOOD_ODB=$(CHECK_LANE_ODB) BAD_ODB=$(CLOCK_BAD)/d2d_lane.odb \
	  $(CHECK_OPENROAD) tests/cases/checks/clock_late_register.tcl
	$(call expect_failure,$(CLOCK_BAD)/result.log,CLOCK FAIL: rclk skew,cd $(CHECKS_ROOT) && \
	  CLOCK_ODB=$(CLOCK_BAD)/d2d_lane.odb $(CHECK_OPENROAD) scripts/clock_report.tcl)

# FLOORPLAN METRICS
check-floorplan-metrics:
	cd $(CHECKS_ROOT) && METRICS_TOP_ODB=$(CHECK_RX_ODB) METRICS_LANE_ODB=$(CHECK_LANE_ODB) \
	  $(CHECK_OPENROAD) scripts/floorplan_metrics.tcl

# Partition u_lane4 moved 9 um east.
METRICS_BAD = $(CHECKS_OUT)/floorplan_metrics_bad
check-floorplan-metrics-bad:
	mkdir -p $(METRICS_BAD)
	cd $(CHECKS_ROOT) && GOOD_ODB=$(CHECK_RX_ODB) BAD_ODB=$(METRICS_BAD)/d2d_rx.odb \
	  $(CHECK_OPENROAD) tests/cases/checks/channel_wide.tcl
	$(call expect_failure,$(METRICS_BAD)/result.log,channel from u_lane3 to u_lane4 is,cd $(CHECKS_ROOT) && \
	  METRICS_TOP_ODB=$(METRICS_BAD)/d2d_rx.odb METRICS_LANE_ODB=$(CHECK_LANE_ODB) \
	  $(CHECK_OPENROAD) scripts/floorplan_metrics.tcl)

# FLAT TIMING
# One grade, mode and corner a session, on each level's final netlist and parasitics. Each session writes its
# figures and worst paths to a report named by all three, e.g. flat_18g_func_ss.rpt.
CHECK_MODES = func shift
check-flat: check-grades $(call graded,check-flat)

$(call graded,check-flat): check-flat-%:
	mkdir -p $(CHECKS_OUT)
	cd $(CHECKS_ROOT) && status=0 && for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  rm -f $(CHECKS_OUT)/flat_$*_$${mode}_$$corner.rpt; \
	  $(FLAT_FINAL) FLAT_SPEED_SDC=constraints/speed_$*.sdc FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	  FLAT_REPORT=$(CHECKS_OUT)/flat_$*_$${mode}_$$corner.rpt \
	  $(CHECK_STA) scripts/flat_timing.tcl || status=1; done; done; exit $$status

# Before the final views exist: netlists and estimated parasitics of the latest databases, with ideal clocks
# while the top has no clock tree.
FLAT_ESTIMATED = $(CHECKS_OUT)/flat_estimated
FLAT_IDEAL = $(if $(filter 3_place.odb,$(notdir $(CHECK_RX_ODB))),1,0)
check-flat-estimated: check-grades $(call graded,check-flat-estimated)

flat-estimated-views:
	cd $(CHECKS_ROOT) && VIEW_ODB=$(CHECK_LANE_ODB) VIEW_OUT=$(FLAT_ESTIMATED)/d2d_lane $(CHECK_OPENROAD) scripts/flat_views.tcl
	cd $(CHECKS_ROOT) && VIEW_ODB=$(CHECK_RX_ODB) VIEW_OUT=$(FLAT_ESTIMATED)/d2d_rx $(CHECK_OPENROAD) scripts/flat_views.tcl

$(call graded,check-flat-estimated): check-flat-estimated-%: flat-estimated-views
	cd $(CHECKS_ROOT) && status=0 && for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  rm -f $(FLAT_ESTIMATED)/flat_$*_$${mode}_$$corner.rpt; \
	  FLAT_TOP_NETLIST=$(FLAT_ESTIMATED)/d2d_rx/netlist.v FLAT_TOP_SPEF=$(FLAT_ESTIMATED)/d2d_rx/parasitics.spef \
	  FLAT_LANE_NETLIST=$(FLAT_ESTIMATED)/d2d_lane/netlist.v FLAT_LANE_SPEF=$(FLAT_ESTIMATED)/d2d_lane/parasitics.spef \
	  FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL) FLAT_SPEED_SDC=constraints/speed_$*.sdc FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	  FLAT_REPORT=$(FLAT_ESTIMATED)/flat_$*_$${mode}_$$corner.rpt \
	  $(CHECK_STA) scripts/flat_timing.tcl || status=1; done; done; exit $$status

# Eight delay cells in front of one Gray bit's first stage in the partition, well past the crossing bound of
# each grade.
FLAT_BAD = $(CHECKS_OUT)/flat_bad
check-flat-bad: check-grades $(call graded,check-flat-bad)

flat-bad-views:
	mkdir -p $(FLAT_BAD)
	cd $(CHECKS_ROOT) && GOOD_ODB=$(CHECK_LANE_ODB) BAD_ODB=$(FLAT_BAD)/d2d_lane.odb \
	  $(CHECK_OPENROAD) tests/cases/checks/gray_slow_bit.tcl
	cd $(CHECKS_ROOT) && VIEW_ODB=$(FLAT_BAD)/d2d_lane.odb VIEW_OUT=$(FLAT_BAD)/d2d_lane $(CHECK_OPENROAD) scripts/flat_views.tcl
	cd $(CHECKS_ROOT) && VIEW_ODB=$(CHECK_RX_ODB) VIEW_OUT=$(FLAT_BAD)/d2d_rx $(CHECK_OPENROAD) scripts/flat_views.tcl

$(call graded,check-flat-bad): check-flat-bad-%: flat-bad-views
	$(call expect_failure,$(FLAT_BAD)/result_$*.log,Worst setup path ends at u_lane./u_fifo.u_write_pointer_sync.first_stage\[0\],cd $(CHECKS_ROOT) && \
	  FLAT_TOP_NETLIST=$(FLAT_BAD)/d2d_rx/netlist.v FLAT_TOP_SPEF=$(FLAT_BAD)/d2d_rx/parasitics.spef \
	  FLAT_LANE_NETLIST=$(FLAT_BAD)/d2d_lane/netlist.v FLAT_LANE_SPEF=$(FLAT_BAD)/d2d_lane/parasitics.spef \
	  FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL) FLAT_SPEED_SDC=constraints/speed_$*.sdc FLAT_MODE=func FLAT_CORNER=ss \
	  $(CHECK_STA) scripts/flat_timing.tcl)

# The shift constraints without scan_en held at 1: the rule that leaves out the scan flops' D checks in the
# shift mode must refuse to apply. With the clock gates' test enables held at 1 as well, the registers behind
# them lose scan_clk, and the check must find their scan inputs untimed. Both are read after each grade's speed
# file, since the shift constraints bound the resets by its crossing bound.
check-flat-shift-bad: check-grades $(call graded,check-flat-shift-bad)

flat-shift-bad-constraints:
	mkdir -p $(FLAT_BAD)
	sed '/set_case_analysis 1 \[get_ports scan_en\]/d' $(CHECKS_ROOT)/constraints/d2d_rx.shift.sdc >$(FLAT_BAD)/shift_enable_free.sdc
	! cmp -s $(CHECKS_ROOT)/constraints/d2d_rx.shift.sdc $(FLAT_BAD)/shift_enable_free.sdc
	cp $(CHECKS_ROOT)/constraints/d2d_rx.shift.sdc $(FLAT_BAD)/shift_gates_held.sdc
	echo 'set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]' \
	  >>$(FLAT_BAD)/shift_gates_held.sdc

$(call graded,check-flat-shift-bad): check-flat-shift-bad-%: flat-shift-bad-constraints
	$(call expect_failure,$(FLAT_BAD)/shift_result_$*.log,no scan flop has SE at 1 in the shift mode,cd $(CHECKS_ROOT) && \
	  $(FLAT_FINAL) FLAT_SPEED_SDC=constraints/speed_$*.sdc FLAT_SDC=$(FLAT_BAD)/shift_enable_free.sdc FLAT_MODE=shift FLAT_CORNER=ff \
	  $(CHECK_STA) scripts/flat_timing.tcl)
	$(call expect_failure,$(FLAT_BAD)/shift_gates_result_$*.log,scan inputs are timed in the shift mode,cd $(CHECKS_ROOT) && \
	  $(FLAT_FINAL) FLAT_SPEED_SDC=constraints/speed_$*.sdc FLAT_SDC=$(FLAT_BAD)/shift_gates_held.sdc FLAT_MODE=shift FLAT_CORNER=ff \
	  $(CHECK_STA) scripts/flat_timing.tcl)

# SPEED FILE
# A speed file without its crossing bound. The graded checks must refuse it before they load a design.
GRADE_BAD = $(CHECKS_OUT)/grade_bad
check-grade-bad:
	mkdir -p $(GRADE_BAD)
	sed '/crossing_bound/d' $(CHECKS_ROOT)/constraints/speed_18g.sdc >$(GRADE_BAD)/speed_18g.sdc
	! cmp -s $(CHECKS_ROOT)/constraints/speed_18g.sdc $(GRADE_BAD)/speed_18g.sdc
	$(call expect_failure,$(GRADE_BAD)/gray.log,GRAY FAIL: $(GRADE_BAD)/speed_18g.sdc sets no ::crossing_bound,cd $(CHECKS_ROOT) && \
	  GRAY_ODB=$(CHECK_LANE_ODB) GRAY_SPEED_SDC=$(GRADE_BAD)/speed_18g.sdc $(CHECK_OPENROAD) scripts/gray_skew.tcl)
	$(call expect_failure,$(GRADE_BAD)/flat.log,FLAT FAIL: $(GRADE_BAD)/speed_18g.sdc sets no ::crossing_bound,cd $(CHECKS_ROOT) && \
	  $(FLAT_FINAL) FLAT_SPEED_SDC=$(GRADE_BAD)/speed_18g.sdc FLAT_MODE=func FLAT_CORNER=ss $(CHECK_STA) scripts/flat_timing.tcl)

# SPARE CELLS
# Census and reach of each level's spare groups, with the groups' contents and reach from the level's flow
# settings and the number of groups from the specification.
SPARE_GROUPS_LANE = 18
SPARE_GROUPS_RX = 22
LANE_SETTINGS = $(LANE_WORK)/objects/asap7/d2d_lane/base/vars.tcl
RX_SETTINGS = $(RX_WORK)/objects/asap7/d2d_rx/base/vars.tcl
spare-settings:
	$(LANE_ORFS) vars >/dev/null
	$(RX_ORFS) vars >/dev/null

check-spares: spare-settings
	mkdir -p $(CHECKS_OUT)
	cd $(CHECKS_ROOT) && status=0 && \
	  { SPARE_ODB=$(CHECK_LANE_ODB) SPARE_SETTINGS=$(LANE_SETTINGS) SPARE_GROUPS=$(SPARE_GROUPS_LANE) \
	  $(CHECK_OPENROAD) scripts/spare_check.tcl >$(CHECKS_OUT)/spares_d2d_lane.rpt 2>&1 || status=1; } && \
	  { SPARE_ODB=$(CHECK_RX_ODB) SPARE_SETTINGS=$(RX_SETTINGS) SPARE_GROUPS=$(SPARE_GROUPS_RX) \
	  $(CHECK_OPENROAD) scripts/spare_check.tcl >$(CHECKS_OUT)/spares_d2d_rx.rpt 2>&1 || status=1; } && \
	  cat $(CHECKS_OUT)/spares_d2d_lane.rpt $(CHECKS_OUT)/spares_d2d_rx.rpt && exit $$status

# One NAND of a partition's group taken away, and one inverter's output loaded by the other.
SPARE_BAD = $(CHECKS_OUT)/spares_bad
check-spares-bad: spare-settings
	mkdir -p $(SPARE_BAD)
	cd $(CHECKS_ROOT) && GOOD_ODB=$(CHECK_LANE_ODB) BAD_ODB=$(SPARE_BAD)/d2d_lane.odb \
	  $(CHECK_OPENROAD) tests/cases/checks/spare_used.tcl
	$(call expect_failure,$(SPARE_BAD)/result.log,SPARE FAIL: spare_g03 holds 1 of 2 NAND2x1_ASAP7_75t_L,cd $(CHECKS_ROOT) && \
	  SPARE_ODB=$(SPARE_BAD)/d2d_lane.odb SPARE_SETTINGS=$(LANE_SETTINGS) SPARE_GROUPS=$(SPARE_GROUPS_LANE) \
	  $(CHECK_OPENROAD) scripts/spare_check.tcl)
	grep -q 'SPARE FAIL: output spare_g05_4_invx1/Y is loaded' $(SPARE_BAD)/result.log
