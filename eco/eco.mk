# release 1.2: the FILL_MAX change as an ECO on the release 1.1 layout
ECO_DIR := eco
ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
# release 1.2's own patches, by name and in this order, so that a patch of a
# later release in eco/ stays out of it and out of the grade
ECO_PATCHES := $(ECO_DIR)/bench.patch $(ECO_DIR)/rtl.patch
ECO_SOURCES := $(sort $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
  $(wildcard tb/*.sv tb/*.v) tb/bench.f design.json)

# patched copy of the design, the bench and the model
# the copy's design file names the copied sources, so that the sign-off
# command and the simulator read them in place of the frozen ones
$(eval $(call content_stamp,$(ECO_BUILD)/stamps/src.sha,$(ECO_PATCHES) $(ECO_SOURCES)))
$(ECO_SRC)/design.json: $(ECO_BUILD)/stamps/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch --quiet --forward --batch --reject-file=- -p1 -d $(ECO_SRC) < $$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	python3 -c 'import json, sys; \
	  d = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	  d["files"] = [prefix + f for f in d["files"]]; \
	  d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(ECO_SRC)
	sed -E 's#^(rtl|tb|model)/#$(ECO_SRC)/\1/#' tb/bench.f > $(ECO_SRC)/bench.f

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

# synthesis of the patched copy, with the release's script and settings
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/lane_aggregator.v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# the inner make builds the same file by the release's rule
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/design.json FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$(ECO_RTL)"
endif

# the ECO on the release 1.1 routed database
ECO_FLOW := $(ECO_BUILD)/flow
ECO_CHANGED := u_control_registers.response_*
ECO_START := build/flow
ECO_START_DB := $(ECO_START)/eco.odb
ECO_START_SPEF := $(ECO_START)/eco.spef
ECO_START_NETLIST := $(ECO_START)/eco.v
ECO_START_CHAINS := $(ECO_START)/reports/scan_chains.txt

# the start database's netlist, parasitics and chain report are written by the
# release's stages up to it
$(ECO_START_NETLIST) $(ECO_START_SPEF) $(ECO_START_CHAINS) $(ECO_START)/eco.def: $(ECO_START_DB)

$(eval $(call content_stamp,$(ECO_FLOW)/stamps/cones.sha,$(ECO_SYNTH_NETLIST) $(ECO_START_NETLIST) $(ECO_DIR)/cones.py,$(ECO_CHANGED)))
$(ECO_FLOW)/cones.tcl: $(ECO_FLOW)/stamps/cones.sha
	python3 $(ECO_DIR)/cones.py $(ECO_SYNTH_NETLIST) $(ECO_START_NETLIST) $@ \
	  $(foreach pattern,$(ECO_CHANGED),--changed '$(pattern)')

$(eval $(call content_stamp,$(ECO_FLOW)/stamps/fill_max.sha,$(ECO_FLOW)/cones.tcl $(ECO_START_DB) $(ECO_START_SPEF) \
  $(ECO_START_CHAINS) $(FLOW_COMMON) $(ECO_DIR)/fill_max.tcl))
$(ECO_FLOW)/fill_max.odb: $(ECO_FLOW)/stamps/fill_max.sha
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	ECO_START_DB=$(ECO_START_DB) ECO_START_SPEF=$(ECO_START_SPEF) ECO_START_CHAINS=$(ECO_START_CHAINS) \
	ECO_CONES=$(ECO_FLOW)/cones.tcl FLOW_BUILD=$(ECO_FLOW) \
	  $(PNR) $(ECO_DIR)/fill_max.tcl > $(ECO_FLOW)/logs/eco.log 2>&1 \
	  || { tail -n 40 $(ECO_FLOW)/logs/eco.log; exit 1; }
	cat $(ECO_FLOW)/reports/eco_slacks.txt

# layout after the ECO, with its netlist and parasitics
ECO_LAYOUT := $(ECO_BUILD)/layout

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT)/lane_aggregator.gds

$(ECO_LAYOUT)/lane_aggregator.def: $(ECO_FLOW)/fill_max.odb
	mkdir -p $(ECO_LAYOUT)
	cp $(ECO_FLOW)/fill_max.def $@
	cp $(ECO_FLOW)/fill_max.v $(ECO_LAYOUT)/lane_aggregator.v
	cp $(ECO_FLOW)/fill_max.spef $(ECO_LAYOUT)/lane_aggregator.spef
	cp $(ECO_FLOW)/reports/scan_chains.txt $(ECO_LAYOUT)/scan_chains.txt

$(ECO_LAYOUT)/lane_aggregator.v $(ECO_LAYOUT)/lane_aggregator.spef $(ECO_LAYOUT)/scan_chains.txt: \
  $(ECO_LAYOUT)/lane_aggregator.def

$(ECO_LAYOUT)/lane_aggregator.gds: $(ECO_LAYOUT)/lane_aggregator.def $(FLOW_DIR)/gds.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py -rd def_file=$< -rd gds_file=$@ \
	  > $(ECO_FLOW)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_FLOW)/logs/gds.log; exit 1; }

# hand-off views of the ECO layout, by the release's rules in a folder of their own
ECO_VIEWS := $(ECO_BUILD)/views
ECO_VIEW_SETTINGS = VIEW_DIR=$(ECO_VIEWS) VIEW_DEF=$(ECO_LAYOUT)/lane_aggregator.def \
  VIEW_SPEF=$(ECO_LAYOUT)/lane_aggregator.spef HANDOFF_DIR=$(ECO_FLOW)/handoff FLOW_BUILD=$(ECO_FLOW)

.PHONY: eco-views
eco-views: $(ECO_LAYOUT)/lane_aggregator.gds
	$(MAKE) --no-print-directory $(ECO_VIEW_SETTINGS) \
	  $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/lane_aggregator_$(corner).lib) \
	  $(foreach mode,$(VIEW_MODES),$(ECO_VIEWS)/lane_aggregator_$(mode).sdc)
	cp $(ECO_LAYOUT)/lane_aggregator.v $(ECO_LAYOUT)/lane_aggregator.spef $(ECO_LAYOUT)/lane_aggregator.gds $(ECO_VIEWS)/

# the new register on the layout: scan flops on a chain, behind their gates
ECO_CHECKS := $(ECO_BUILD)/checks

.PHONY: eco-check-fill-max eco-check-fill-max-bad
eco-check-fill-max: $(ECO_LAYOUT)/lane_aggregator.v $(ECO_LAYOUT)/scan_chains.txt $(ECO_DIR)/fill_max_check.py
	python3 $(ECO_DIR)/fill_max_check.py $(ECO_LAYOUT)/lane_aggregator.v $(ECO_LAYOUT)/scan_chains.txt

# the check must fail on a netlist whose lane 0 field bit 5 takes the gate's own,
# ungated clock
eco-check-fill-max-bad: $(ECO_LAYOUT)/lane_aggregator.v $(ECO_LAYOUT)/scan_chains.txt $(ECO_DIR)/fill_max_check.py
	mkdir -p $(ECO_CHECKS)/fill_max_bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  gate = re.search(r"u_icg\s+\(([^;]*);", text[text.index("g_fill[0].u_clock_gate.u_icg"):]).group(1); \
	  clock = re.search(r"\.CLK\(([^)]*)\)", gate).group(1); \
	  flop = text.index("g_fill[0].field[5]$$"); \
	  end = text.index(";", flop); \
	  sys.stdout.write(text[:flop] + re.sub(r"\.CLK\([^)]*\)", ".CLK(" + clock + ")", text[flop:end]) + text[end:])' \
	  $(ECO_LAYOUT)/lane_aggregator.v > $(ECO_CHECKS)/fill_max_bad/lane_aggregator.v
	! cmp -s $(ECO_LAYOUT)/lane_aggregator.v $(ECO_CHECKS)/fill_max_bad/lane_aggregator.v
	! python3 $(ECO_DIR)/fill_max_check.py $(ECO_CHECKS)/fill_max_bad/lane_aggregator.v $(ECO_LAYOUT)/scan_chains.txt \
	  > $(ECO_CHECKS)/fill_max_bad/check.log
	grep '^FAIL .*g_fill\[0\]\.field\[5\].*is not the gated clock of field 0' $(ECO_CHECKS)/fill_max_bad/check.log
	@echo "fill max bad input: PASS, the check failed on it"

# the project's own checks on the ECO's netlist and layout
ECO_OWN = CHECK_BUILD=$(ECO_CHECKS)/final
ECO_RTL_FILES = $(ECO_RTL)

.PHONY: eco-signoff-own
eco-signoff-own: eco-check-fill-max eco-check-fill-max-bad
	$(MAKE) --no-print-directory check-targets $(ECO_OWN) TARGETS_DEF=$(ECO_LAYOUT)/lane_aggregator.def \
	  TARGETS_SPEF=$(ECO_LAYOUT)/lane_aggregator.spef \
	  TARGETS_NETLISTS="$(ECO_SYNTH_NETLIST) $(ECO_LAYOUT)/lane_aggregator.v" READ_PATH_LOGS=$(ECO_BUILD)/sim/workload.log
	$(MAKE) --no-print-directory check-views check-handoff-sdc $(ECO_OWN) VIEWS_DIR=$(ECO_VIEWS) \
	  VIEWS_DEF=$(ECO_LAYOUT)/lane_aggregator.def
	$(MAKE) --no-print-directory check-xprop $(ECO_OWN) XPROP_NETLIST=$(ECO_LAYOUT)/lane_aggregator.v \
	  CHECK_RTL="$(ECO_RTL_FILES)"
	$(MAKE) --no-print-directory check-scan $(ECO_OWN) SCAN_DEF=$(ECO_LAYOUT)/lane_aggregator.def \
	  SCAN_REPORT=$(ECO_LAYOUT)/scan_chains.txt
	$(MAKE) --no-print-directory check-resets $(ECO_OWN) RESET_NETLIST=$(ECO_LAYOUT)/lane_aggregator.v

# sign-off of the ECO, after release 1.1's layout has been built
ECO_SIGNOFF_FLAGS ?=

.PHONY: eco-signoff
eco-signoff: eco-views eco-sim
	signoff run signoff/lane_aggregator_eco.toml $(ECO_SIGNOFF_FLAGS) --out build/signoff/lane_aggregator_eco
	$(MAKE) --no-print-directory eco-signoff-own

# both releases from one command: release 1.1 built and signed off, then release 1.2
.PHONY: releases
releases:
	$(MAKE) --no-print-directory signoff
	$(MAKE) --no-print-directory eco-signoff

# the README's picture, of the ECO layout (release 1.2), by the release's rule
.PHONY: eco-doc-picture
eco-doc-picture: $(ECO_LAYOUT)/lane_aggregator.def
	rm -f doc/layout.png
	$(MAKE) --no-print-directory doc/layout.png DOC_PICTURE_DEF=$(ECO_LAYOUT)/lane_aggregator.def FLOW_BUILD=$(ECO_FLOW)

# the 10 um windows that the ECO touched, against those that the DRC of sign-off
# runs on the ECO's GDS drew (ECO_DRC_RUNS: their drc folders). It fails while a
# touched window has not been drawn.
ECO_DRC_RUNS ?= $(sort $(wildcard build/signoff/lane_aggregator_eco/drc build/signoff/drc_eco_*/drc))

.PHONY: eco-drc-windows
eco-drc-windows: $(ECO_LAYOUT)/lane_aggregator.def $(ECO_START)/eco.def
	@mkdir -p $(ECO_FLOW)/reports
	$${PYTHON_EXE:-python3} $(ECO_DIR)/drc_windows.py --start $(ECO_START)/eco.def --eco $< \
	  --report $(ECO_FLOW)/reports/eco.txt $(ECO_DRC_RUNS) | tee $(ECO_FLOW)/reports/drc_windows.txt

include $(ECO_DIR)/bench.mk
