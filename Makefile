SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
# The flow's home, for the flow and for the project's scripts, which read it from the environment
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# CONTENT STAMPS
# A fresh checkout dates every file anew, after which the flow's own makefile would start again from
# synthesis. Each level's flow and views therefore run only when the content of their inputs changes.
# A SPEF's date line, and the ECO stage's settings in the top's configuration, are left out.
# A stage that runs records beside its stamp (STAMP.commit) the commit of the checkout that built it, marked
# -dirty when the working tree had uncommitted changes; a stage that is up to date keeps its earlier record.
# Arguments: stamp, input files, result that must exist, command.
BUILD_COMMIT = echo "$$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty)"
define by_content
	mkdir -p $(dir $(1))
	for f in $(2); do test -f $$f || { echo "missing input $$f"; exit 1; }; case $$f in *.odb|*.gds) sha1sum < $$f;; \
	  *) sed -e '/^\*DATE/d' -e '/^export ECO_/d' $$f | sha1sum;; esac; done > $(1).new
	if cmp -s $(1).new $(1) && test -s $(3); then echo "$(3) is up to date with its inputs"; rm $(1).new; \
	  else rm -f $(1) $(1).commit && $(BUILD_COMMIT) > $(1).commit.new && $(4) && mv $(1).new $(1) && mv $(1).commit.new $(1).commit; fi
endef

# FLOW TARGETS
-include flow/*.mk

.PHONY: all release handoff-views ci unit-test lane-check-floorplan-bad ci-lane-function ci-rx-function ci-lane-function-18g ci-rx-function-18g ci-lane-layout ci-rx-early test model model-test signoff handoff clean

all: handoff

# CI
# Function checks of both levels at both speed grades, the partition flow through placement with its
# floorplan check and early sign-off, and the top's early sign-off on its synthesized netlist.
ci:
	$(MAKE) model-test
	$(MAKE) unit-test
	$(MAKE) -j 5 ci-lane-function ci-rx-function ci-lane-function-18g ci-rx-function-18g ci-lane-layout
	$(MAKE) ci-rx-early

ci-lane-function:
	$(SIGNOFF) run signoff/d2d_lane.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_lane

ci-rx-function:
	$(SIGNOFF) run signoff/d2d_rx.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_rx

# The 18 Gb/s grade runs the same testbench at its own periods. Mutants and coverage do not depend on the
# period, so the 16 Gb/s runs above serve both grades.
ci-lane-function-18g:
	$(SIGNOFF) run signoff/d2d_lane_18g.toml --only lock,design,bench --out $(BUILD)/signoff/ci_lane_18g

ci-rx-function-18g:
	$(SIGNOFF) run signoff/d2d_rx_18g.toml --only lock,design,bench --out $(BUILD)/signoff/ci_rx_18g

# From an empty build the flow's own chain stops at the floorplan's constraints, so the stages are
# called one by one. The flow runs through the clock tree, after which the scan chains are stitched.
ci-lane-layout:
	$(MAKE) lane-synth
	$(MAKE) lane-floorplan
	$(MAKE) lane-place
	$(MAKE) lane-cts
	$(MAKE) lane-check-floorplan
	$(MAKE) lane-check-floorplan-bad
	$(MAKE) lane-early

# The floorplan check must refuse a copy of the partition with one PHY pin on the wrong edge.
lane-check-floorplan-bad:
	mkdir -p $(BUILD)/check_bad
	IN_ODB=$(abspath $(LANE_CHECK_ODB)) OUT_ODB=$(abspath $(BUILD))/check_bad/moved_pin.odb \
	  openroad -exit -no_init tests/cases/floorplan/move_pin.tcl > $(BUILD)/check_bad/move_pin.log
	if $(MAKE) lane-check-floorplan LANE_CHECK_ODB=$(BUILD)/check_bad/moved_pin.odb > $(BUILD)/check_bad/check.log 2>&1; then \
	  echo "floorplan check passed a pin on the wrong edge"; exit 1; fi
	grep -q "phy_word\[5\]" $(BUILD)/check_bad/check.log

# The top is synthesized against partition views written from the placed partition, which CI has built.
ci-rx-early:
	test -s $(LANE_WORK)/views/d2d_lane_slow.lib || $(MAKE) lane-abstract LANE_VIEW_ODB=$(LANE_RESULTS)/3_place.odb
	$(MAKE) rx-synth
	$(SIGNOFF) run signoff/d2d_rx.toml --early $(RX_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff_early_rx

test: ci

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# The lane status counters run to saturation here, since the top's runs are far shorter than the
# 65,535 cycles of the latency timer.
unit-test:
	$(PYTHON) -m pytest -q tests/test_unit_*.py

# PROTOCOL MODELS
model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/murphi

# HAND-OFF AND SIGN-OFF
# Both need the routed levels, which the flow targets build in order.
release:
	$(MAKE) lane-final
	$(MAKE) lane-abstract LANE_VIEW_ODB=$(LANE_RESULTS)/6_final.odb
	$(MAKE) rx-final
	$(MAKE) rx-eco
	$(MAKE) rx-abstract

handoff: release
	$(MAKE) handoff-sdc
	$(MAKE) pin-order-check
	$(MAKE) handoff-views

# The views for chip integration, gathered in one folder with a manifest (manifest.csv) of each file's level,
# corner or mode, stage and the commit that built that stage, read from the record beside the stage's stamp.
# A stage built before those records has none, and the manifest then fails unless HANDOFF_COMMIT_UNKNOWN=1,
# which writes "unknown" for it.
HANDOFF = $(BUILD)/handoff
HANDOFF_COMMIT_UNKNOWN ?= 0
handoff-views:
	$(PYTHON) flow/scripts/handoff_manifest.py --handoff $(HANDOFF) --pins $(PIN_ORDER_DIR) \
	  --lane-results $(LANE_RESULTS) --lane-work $(LANE_WORK) --rx-results $(RX_RESULTS) --rx-eco $(RX_ECO_RESULTS) \
	  --rx-work $(RX_WORK) $(if $(filter 1,$(HANDOFF_COMMIT_UNKNOWN)),--commit-unknown)

# STANDALONE SDC
# Each level's constraints of each mode at each speed grade (LEVEL.MODE.GRADE.sdc), read on its routed database (the
# ECO stage's for the top) after the grade's speed file, as sign-off reads them, and written into the hand-off without
# project paths or the sign-off helper, then checked against the project's own constraints at SS and FF
# (flow/scripts/handoff_sdc.py). Every grade that has a speed file is handed off. Redone when their inputs change.
HANDOFF_GRADES = $(patsubst constraints/speed_%.sdc,%,$(sort $(wildcard constraints/speed_*.sdc)))
HANDOFF_SPEED_SDC = $(foreach grade,$(HANDOFF_GRADES),constraints/speed_$(grade).sdc)
HANDOFF_SDC_SCRIPTS = $(addprefix flow/scripts/,handoff_sdc.py handoff_sdc.tcl handoff_sdc_check.tcl) /opt/signoff/sdc.tcl
LANE_SDC_INPUTS = $(addprefix $(LANE_RESULTS)/,6_final.odb 6_final.spef 6_final.v) \
  constraints/d2d_lane.func.sdc constraints/d2d_lane.shift.sdc $(HANDOFF_SPEED_SDC) $(HANDOFF_SDC_SCRIPTS)
RX_SDC_INPUTS = $(addprefix $(RX_ECO_RESULTS)/,6_final.odb 6_final.spef 6_final.v) \
  $(addprefix $(LANE_VIEWS)/,d2d_lane.lef d2d_lane_slow.lib d2d_lane_typical.lib d2d_lane_fast.lib) \
  constraints/d2d_rx.func.sdc constraints/d2d_rx.shift.sdc $(HANDOFF_SPEED_SDC) $(HANDOFF_SDC_SCRIPTS)
HANDOFF_SDC_JOBS ?= 6

.PHONY: handoff-sdc lane-handoff-sdc rx-handoff-sdc
handoff-sdc: lane-handoff-sdc rx-handoff-sdc

lane-handoff-sdc:
	$(call by_content,$(LANE_WORK)/handoff_sdc.sha1,$(LANE_SDC_INPUTS),$(HANDOFF)/d2d_lane/d2d_lane.sdc_check.txt,\
	  $(PYTHON) flow/scripts/handoff_sdc.py --level d2d_lane --odb $(LANE_RESULTS)/6_final.odb --spef $(LANE_RESULTS)/6_final.spef \
	  --netlist $(LANE_RESULTS)/6_final.v --grades $(HANDOFF_GRADES) --out $(HANDOFF)/d2d_lane --work $(LANE_WORK)/handoff_sdc \
	  --jobs $(HANDOFF_SDC_JOBS))

rx-handoff-sdc:
	$(call by_content,$(RX_WORK)/handoff_sdc.sha1,$(RX_SDC_INPUTS),$(HANDOFF)/d2d_rx/d2d_rx.sdc_check.txt,\
	  $(PYTHON) flow/scripts/handoff_sdc.py --level d2d_rx --odb $(RX_ECO_RESULTS)/6_final.odb --spef $(RX_ECO_RESULTS)/6_final.spef \
	  --netlist $(RX_ECO_RESULTS)/6_final.v --lane-views $(LANE_VIEWS) --grades $(HANDOFF_GRADES) --out $(HANDOFF)/d2d_rx \
	  --work $(RX_WORK)/handoff_sdc --jobs $(HANDOFF_SDC_JOBS))

# PIN ORDERS
# Committed under doc/pins, from the routed databases: each PHY's 81 pins on the top's south edge under its
# partition, the mesh stop's 579 pins and the two clock pins on the top's north edge, and the partition's own 81
# PHY pins. The pins are fixed by the floorplan scripts. make pin-order writes the files; make pin-order-check
# writes them again into the build and fails when the committed ones differ.
PIN_ORDER_DIR ?= doc/pins
PIN_ORDER_CHECK = $(BUILD)/pin_order_check
LANES = 0 1 2 3 4 5 6 7
define pin_orders
	mkdir -p $(1)
	PIN_ORDER_ODB=$(RX_ECO_RESULTS)/6_final.odb PIN_ORDER_SOURCE=build/d2d_rx/results/asap7/d2d_rx/eco/6_final.odb \
	  PIN_ORDER_TARGET='make pin-order' PIN_ORDER_TABLES="$(foreach n,$(LANES),{out $(1)/d2d_rx_phy$(n).csv \
	  ports {phy$(n)_valid phy$(n)_word*} count 81 edge south under u_lane$(n) \
	  title {PHY $(n): phy$(n)_valid and phy$(n)_word[79:0] on the south edge of d2d_rx under partition u_lane$(n)}}) \
	  {out $(1)/d2d_rx_mesh.csv ports {mesh_valid mesh_line* mesh_credit*} count 579 edge north \
	  title {mesh stop: mesh_valid, mesh_line[575:0] and mesh_credit[1:0] on the north edge of d2d_rx}} \
	  {out $(1)/d2d_rx_clocks.csv ports {core_clk scan_clk} count 2 edge north \
	  title {clock pins: scan_clk and core_clk side by side at the centre of the north edge of d2d_rx}}" \
	  openroad -exit -no_init flow/scripts/pin_order.tcl
	PIN_ORDER_ODB=$(LANE_RESULTS)/6_final.odb PIN_ORDER_SOURCE=build/d2d_lane/results/asap7/d2d_lane/base/6_final.odb \
	  PIN_ORDER_TARGET='make pin-order' PIN_ORDER_TABLES="{out $(1)/d2d_lane_phy.csv ports {phy_valid phy_word*} count 81 \
	  edge south title {the partition's PHY pins: phy_valid and phy_word[79:0] on the south edge of d2d_lane}}" \
	  openroad -exit -no_init flow/scripts/pin_order.tcl
endef

.PHONY: pin-order pin-order-check pin-order-check-bad
pin-order:
	$(call pin_orders,$(PIN_ORDER_DIR))

pin-order-check:
	rm -rf $(PIN_ORDER_CHECK)
	$(call pin_orders,$(PIN_ORDER_CHECK))
	@if ! diff -r $(PIN_ORDER_DIR) $(PIN_ORDER_CHECK) > $(PIN_ORDER_CHECK).diff; then head -20 $(PIN_ORDER_CHECK).diff; \
	  echo "PIN ORDER CHECK FAIL: $(PIN_ORDER_DIR) differs from the pin orders of the routed databases (see $(PIN_ORDER_CHECK).diff; make pin-order writes them)"; \
	  exit 1; fi
	@echo "PIN ORDER CHECK PASS: $(PIN_ORDER_DIR) is as the routed databases give it"

# The check must fail on a copy of the committed files in which one PHY pin has moved by one track.
PIN_ORDER_BAD = $(BUILD)/pin_order_bad
pin-order-check-bad:
	rm -rf $(PIN_ORDER_BAD) && mkdir -p $(PIN_ORDER_BAD) && cp -r $(PIN_ORDER_DIR) $(PIN_ORDER_BAD)/pins
	awk -F, -v OFS=, '$$1 == "phy3_word" && $$2 == 17 { $$5 = sprintf("%.3f", $$5 + 0.144) } { print }' \
	  $(PIN_ORDER_DIR)/d2d_rx_phy3.csv > $(PIN_ORDER_BAD)/pins/d2d_rx_phy3.csv
	! cmp -s $(PIN_ORDER_DIR)/d2d_rx_phy3.csv $(PIN_ORDER_BAD)/pins/d2d_rx_phy3.csv
	$(call expect_failure,$(PIN_ORDER_BAD)/result.log,PIN ORDER CHECK FAIL,\
	  $(MAKE) --no-print-directory pin-order-check PIN_ORDER_DIR=$(PIN_ORDER_BAD)/pins PIN_ORDER_CHECK=$(PIN_ORDER_BAD)/regenerated)
	grep 'phy3_word,17,' $(PIN_ORDER_BAD)/result.log

# Each level is signed off at both speed grades on the one layout, the two grades side by side.
SIGNOFF_CONFIGS = d2d_lane d2d_lane_18g d2d_rx d2d_rx_18g
.PHONY: $(addprefix signoff-,$(SIGNOFF_CONFIGS))
$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml

signoff: handoff
	$(MAKE) -j 2 signoff-d2d_lane signoff-d2d_lane_18g
	$(MAKE) -j 2 signoff-d2d_rx signoff-d2d_rx_18g
	$(MAKE) checks

clean:
	rm -rf $(BUILD)/*
