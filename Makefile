SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SIGNOFF_CONFIG := signoff/lane_aggregator.toml

# a stage reruns when the content of its inputs changes, not their dates:
# each stamp is rewritten only when the hash of what it lists differs. A
# stamp lives in the build folder of its stage, so that builds in other
# folders leave it alone.
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$({ cat $(2); echo '$(3)'; } | sha256sum | cut -d' ' -f1); \
	  old=$$$$(cat $$@ 2>/dev/null || true); \
	  if [ "$$$$new" != "$$$$old" ]; then echo $$$$new > $$@; fi
endef

.PHONY: FORCE help
FORCE:

help:
	@echo "make test       the checks that CI runs (about 20 minutes)"
	@echo "make sim        every bench run in the simulator"
	@echo "make synth      synthesis"
	@echo "make place      floorplan, power grid, scan and global placement"
	@echo "make signoff    every stage to GDS, then the sign-off command and own checks"
	@echo "make model      the protocol models (outside CI)"

include tools/tools.mk
include flow/flow.mk
include murphi/model.mk
include checks/checks.mk

# bench runs in the simulator
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_DIR := build/sim

.PHONY: sim
sim: $(BENCH_RUNS:%=$(SIM_DIR)/%.log)

$(SIM_DIR)/%.log: $(SYNTH_RTL) tb/bench.f tb/lane_aggregator_tb.sv tb/macro_write_check.sv model/lane_aggregator_model.sv
	mkdir -p $(SIM_DIR)
	$(call simulate,tb/bench.f,lane_aggregator_tb) +test=$* > $@.part 2>&1 || { tail -n 20 $@.part; exit 1; }
	grep -q '^BENCH PASS' $@.part || { tail -n 20 $@.part; exit 1; }
	mv $@.part $@

# continuous integration
CI_DIR := build/signoff/ci
PLACED_NETLIST := $(FLOW_BUILD)/place.v

.PHONY: test ci-function ci-sim ci-layout ci-equiv ci-early ci-resets
test: ci-function ci-sim ci-layout eco-ci-sim fast-ci spare-ci metal-ci compact-ci

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# the simulator's bench adds the macro write check, which the sign-off
# command's bench cannot hold because it looks inside the design. The bad
# copies of the RTL must each fail the bench.
ci-sim: sim sim-bad-write-enable sim-bad-write-enable-signoff-bench sim-bad-lane-restart \
  sim-bad-restart-word

ci-layout: place floorplan-check ci-equiv ci-early ci-resets

$(PLACED_NETLIST): $(FLOW_BUILD)/place.odb flow/write_netlist.tcl
	NETLIST_DEF=$(FLOW_BUILD)/place.def NETLIST_OUT=$@ $(PNR) flow/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }

ci-equiv: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_NAME=place

ci-resets: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory check-resets RESET_NETLIST=$(PLACED_NETLIST) CHECK_BUILD=$(CI_DIR)/checks

ci-early: $(FLOW_BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.def --out $(CI_DIR)/early

# sign-off of the whole design from a clean build
.PHONY: signoff signoff-own
signoff: layout views
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/lane_aggregator
	$(MAKE) --no-print-directory signoff-own

# the scan, reset-from-unknown and reset checks read the final routed netlist
FINAL_DEF := build/layout/lane_aggregator.def
FINAL_NETLIST := build/layout/lane_aggregator.v

signoff-own: check-targets check-views check-handoff-sdc
	$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(FINAL_NETLIST) CHECK_BUILD=build/checks/final
	$(MAKE) --no-print-directory check-scan SCAN_DEF=$(FINAL_DEF) CHECK_BUILD=build/checks/final
	$(MAKE) --no-print-directory check-resets RESET_NETLIST=$(FINAL_NETLIST) CHECK_BUILD=build/checks/final

# the read path check reads the workload run's log
check-targets: $(SIM_DIR)/workload.log

# reports for the documents
include flow/gating.mk
include tb/bench.mk
include flow/reports.mk
include eco/eco.mk
include fast/fast.mk
include spare/spare.mk
include metal/metal.mk
include compact/compact.mk
