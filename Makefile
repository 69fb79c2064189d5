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
# Arguments: stamp, input files, result that must exist, command.
define by_content
	mkdir -p $(dir $(1))
	for f in $(2); do test -f $$f || { echo "missing input $$f"; exit 1; }; case $$f in *.odb|*.gds) sha1sum < $$f;; \
	  *) sed -e '/^\*DATE/d' -e '/^export ECO_/d' $$f | sha1sum;; esac; done > $(1).new
	if cmp -s $(1).new $(1) && test -s $(3); then echo "$(3) is up to date with its inputs"; rm $(1).new; \
	  else rm -f $(1) && $(4) && mv $(1).new $(1); fi
endef

# FLOW TARGETS
-include flow/*.mk

.PHONY: all handoff-views ci unit-test lane-check-floorplan-bad ci-lane-function ci-rx-function ci-lane-layout ci-rx-early test model model-test signoff handoff clean

all: handoff

# CI
# Function checks of both levels, the partition flow through placement with its floorplan check and
# early sign-off, and the top's early sign-off on its synthesized netlist.
ci:
	$(MAKE) model-test
	$(MAKE) unit-test
	$(MAKE) -j 3 ci-lane-function ci-rx-function ci-lane-layout
	$(MAKE) ci-rx-early

ci-lane-function:
	$(SIGNOFF) run signoff/d2d_lane.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_lane

ci-rx-function:
	$(SIGNOFF) run signoff/d2d_rx.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_rx

# From an empty build the flow's own chain stops at the floorplan's constraints, so the stages are
# called one by one.
ci-lane-layout:
	$(MAKE) lane-synth
	$(MAKE) lane-floorplan
	$(MAKE) lane-place
	$(MAKE) lane-check-floorplan
	$(MAKE) lane-check-floorplan-bad
	$(MAKE) lane-early

# The floorplan check must refuse a copy of the placed partition with one PHY pin on the wrong edge.
lane-check-floorplan-bad:
	mkdir -p $(BUILD)/check_bad
	IN_ODB=$(abspath $(BUILD))/d2d_lane/results/asap7/d2d_lane/base/3_place.odb OUT_ODB=$(abspath $(BUILD))/check_bad/moved_pin.odb \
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
handoff:
	$(MAKE) lane-final
	$(MAKE) lane-abstract LANE_VIEW_ODB=$(LANE_RESULTS)/6_final.odb
	$(MAKE) lane-pin-order
	$(MAKE) rx-final
	$(MAKE) rx-eco
	$(MAKE) rx-abstract
	$(MAKE) rx-pin-order
	$(MAKE) handoff-views

# The views for chip integration, gathered in one folder
HANDOFF = $(BUILD)/handoff
handoff-views:
	mkdir -p $(HANDOFF)/d2d_rx $(HANDOFF)/d2d_lane
	cp $(RX_ECO_RESULTS)/6_final.gds $(HANDOFF)/d2d_rx/d2d_rx.gds
	cp $(RX_ECO_RESULTS)/6_final.v $(HANDOFF)/d2d_rx/d2d_rx.v
	cp $(RX_ECO_RESULTS)/6_final.spef $(HANDOFF)/d2d_rx/d2d_rx.spef
	cp $(RX_VIEWS)/d2d_rx.lef $(RX_VIEWS)/d2d_rx_*.lib $(HANDOFF)/d2d_rx/
	cp constraints/d2d_rx.func.sdc constraints/d2d_rx.shift.sdc $(HANDOFF)/d2d_rx/
	cp $(RX_WORK)/handoff/*.csv $(HANDOFF)/d2d_rx/
	cp $(LANE_WORK)/views/d2d_lane.lef $(LANE_WORK)/views/d2d_lane_*.lib $(LANE_WORK)/views/d2d_lane.gds $(HANDOFF)/d2d_lane/
	cp $(LANE_RESULTS)/6_final.v $(HANDOFF)/d2d_lane/d2d_lane.v
	cp $(LANE_RESULTS)/6_final.spef $(HANDOFF)/d2d_lane/d2d_lane.spef
	cp constraints/d2d_lane.func.sdc constraints/d2d_lane.shift.sdc $(HANDOFF)/d2d_lane/
	cp $(LANE_WORK)/handoff/*.csv $(HANDOFF)/d2d_lane/

signoff: handoff
	$(SIGNOFF) run signoff/d2d_lane.toml
	$(SIGNOFF) run signoff/d2d_rx.toml
	$(MAKE) checks

clean:
	rm -rf $(BUILD)/*
