# release 1.6: release 1.5's function laid out again on a compact outline,
# signed off as the level lane_aggregator_compact
COMPACT_DIR := compact
COMPACT_BUILD := build/compact
COMPACT_SRC := $(COMPACT_BUILD)/src
COMPACT_SYNTH_NETLIST := $(COMPACT_BUILD)/synth/lane_aggregator.v

# release 1.5's patches, after release 1.2's two and in this order, on a copy
# in the level's own build folder, built and synthesized by release 1.2's rules
COMPACT_PATCHES := $(METAL_PATCHES)
COMPACT_ECO_VARS = ECO_BUILD=$(COMPACT_BUILD) ECO_PATCHES="$(COMPACT_PATCHES)"
COMPACT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_SRC)/design.json"))["files"]))')

# the inner make builds the same files by release 1.2's rules, so it reads
# none of the rules below
ifneq ($(ECO_BUILD),$(COMPACT_BUILD))
.PHONY: compact-src compact-synth compact-sim
compact-src: $(COMPACT_SRC)/design.json
compact-synth: $(COMPACT_SYNTH_NETLIST)

$(COMPACT_SRC)/design.json: FORCE
	$(MAKE) --no-print-directory eco-src $(COMPACT_ECO_VARS)

$(COMPACT_SYNTH_NETLIST): $(COMPACT_SRC)/design.json FORCE
	$(MAKE) --no-print-directory eco-synth $(COMPACT_ECO_VARS)

compact-sim: $(COMPACT_SRC)/design.json
	$(MAKE) --no-print-directory eco-sim $(COMPACT_ECO_VARS)
endif

# the release's flow scripts, with the level's settings after the release's
COMPACT_SETTINGS := $(COMPACT_DIR)/settings.tcl
COMPACT_FLOW_SRC := $(COMPACT_BUILD)/flow_src
COMPACT_FLOW_FILES := $(sort $(filter-out $(FAST_SETTINGS),$(wildcard flow/*.tcl flow/*.py)))

$(eval $(call content_stamp,$(COMPACT_BUILD)/stamps/flow_src.sha,$(COMPACT_FLOW_FILES) $(COMPACT_SETTINGS)))
$(COMPACT_FLOW_SRC)/settings.tcl: $(COMPACT_BUILD)/stamps/flow_src.sha
	rm -rf $(COMPACT_FLOW_SRC)
	mkdir -p $(COMPACT_FLOW_SRC)
	cp $(COMPACT_FLOW_FILES) $(COMPACT_FLOW_SRC)/
	cat $(COMPACT_SETTINGS) >> $(COMPACT_FLOW_SRC)/settings.tcl

# floorplan, scan and placement in the level's folder
COMPACT_FLOW_BUILD := $(COMPACT_BUILD)/flow
COMPACT_FLOW_VARS = FLOW_DIR=$(COMPACT_FLOW_SRC) CHECKS_DIR=checks FLOW_BUILD=$(COMPACT_FLOW_BUILD) \
  FLOW_NETLIST=$(COMPACT_SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC)

.PHONY: compact-floorplan compact-place
compact-floorplan compact-place: compact-%: $(COMPACT_SYNTH_NETLIST) $(COMPACT_FLOW_SRC)/settings.tcl
	$(MAKE) --no-print-directory $* $(COMPACT_FLOW_VARS)

# standard cell density by region: the column, the strips and the channels
COMPACT_REGIONS_DEF ?= $(COMPACT_FLOW_BUILD)/place.def

.PHONY: compact-regions
compact-regions: $(COMPACT_DIR)/regions.tcl
	@test -f $(COMPACT_REGIONS_DEF) || { echo "no layout at $(COMPACT_REGIONS_DEF)"; exit 1; }
	REGIONS_DEF=$(COMPACT_REGIONS_DEF) $(PNR) $(COMPACT_DIR)/regions.tcl > $(COMPACT_BUILD)/regions.log 2>&1 || { tail -n 20 $(COMPACT_BUILD)/regions.log; exit 1; }
	sed -n '/^region /,$$p' $(COMPACT_BUILD)/regions.log
