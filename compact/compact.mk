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

# routed trial without spares: the same placement, clock tree and routing, for
# the registers' slacks and the reach of a detour through a spare
COMPACT_TRIAL := $(COMPACT_BUILD)/trial
COMPACT_TRIAL_VARS = FLOW_DIR=$(COMPACT_FLOW_SRC) CHECKS_DIR=checks FLOW_BUILD=$(COMPACT_TRIAL) \
  FLOW_NETLIST=$(COMPACT_SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC)

# the inner make takes the copied placement as it stands and reads none of
# the rules below
ifneq ($(FLOW_BUILD),$(COMPACT_TRIAL))
$(eval $(call content_stamp,$(COMPACT_BUILD)/stamps/trial_start.sha,$(COMPACT_FLOW_BUILD)/place.odb))
$(COMPACT_TRIAL)/place.odb: $(COMPACT_BUILD)/stamps/trial_start.sha
	mkdir -p $(COMPACT_TRIAL)
	cp $(COMPACT_FLOW_BUILD)/place.odb $(COMPACT_FLOW_BUILD)/place.def $(COMPACT_TRIAL)/

.PHONY: compact-trial-groute compact-trial-route
compact-trial-groute compact-trial-route: compact-trial-%: $(COMPACT_TRIAL)/place.odb $(COMPACT_FLOW_SRC)/settings.tcl
	$(MAKE) --no-print-directory $* $(COMPACT_TRIAL_VARS) -o $(COMPACT_TRIAL)/place.odb

$(COMPACT_TRIAL)/route.odb: $(COMPACT_TRIAL)/place.odb $(COMPACT_FLOW_SRC)/settings.tcl FORCE
	$(MAKE) --no-print-directory route $(COMPACT_TRIAL_VARS) -o $(COMPACT_TRIAL)/place.odb
endif

$(COMPACT_TRIAL)/route.spef: $(COMPACT_TRIAL)/route.odb

# reach trial on the routed trial: the delay that a detour through a spare
# adds, by distance; and each register's least setup slack at SS there
COMPACT_SPARES := $(COMPACT_BUILD)/spares
COMPACT_SPARE_VARS = FLOW_DIR=$(COMPACT_FLOW_SRC) FLOW_NETLIST=$(COMPACT_SYNTH_NETLIST)
SPARE_SCRIPTS := $(addprefix $(SPARE_DIR)/,settings.tcl registers.tcl)

$(eval $(call content_stamp,$(COMPACT_SPARES)/stamps/reach.sha,$(COMPACT_TRIAL)/route.odb $(FLOW_COMMON) \
  $(SPARE_DIR)/reach.tcl $(SPARE_DIR)/settings.tcl))
$(COMPACT_SPARES)/reports/reach.txt: $(COMPACT_SPARES)/stamps/reach.sha
	@mkdir -p $(COMPACT_SPARES)/logs $(COMPACT_SPARES)/reports
	SPARE_START_DB=$(COMPACT_TRIAL)/route.odb FLOW_BUILD=$(COMPACT_SPARES) FLOW_NETLIST=$(COMPACT_SYNTH_NETLIST) \
	  $(PNR) $(SPARE_DIR)/reach.tcl > $(COMPACT_SPARES)/logs/reach.log 2>&1 \
	  || { tail -n 40 $(COMPACT_SPARES)/logs/reach.log; exit 1; }
	cat $@

$(eval $(call content_stamp,$(COMPACT_SPARES)/stamps/slacks.sha,$(COMPACT_TRIAL)/route.odb $(COMPACT_TRIAL)/route.spef \
  $(COMPACT_FLOW_SRC)/settings.tcl $(SPARE_SCRIPTS) $(SPARE_DIR)/slacks.tcl))
$(COMPACT_SPARES)/trial/reports/register_slacks.txt: $(COMPACT_SPARES)/stamps/slacks.sha
	@mkdir -p $(COMPACT_SPARES)/trial/logs
	$(COMPACT_SPARE_VARS) SPARE_ROUTED_DB=$(COMPACT_TRIAL)/route.odb SPARE_ROUTED_SPEF=$(COMPACT_TRIAL)/route.spef \
	FLOW_BUILD=$(COMPACT_SPARES)/trial $(PNR) $(SPARE_DIR)/slacks.tcl > $(COMPACT_SPARES)/trial/logs/slacks.log 2>&1 \
	  || { tail -n 40 $(COMPACT_SPARES)/trial/logs/slacks.log; exit 1; }

# the spare stage before the tree, on the placed block
$(eval $(call content_stamp,$(COMPACT_SPARES)/stamps/spares.sha,$(COMPACT_FLOW_BUILD)/place.odb \
  $(COMPACT_SPARES)/reports/reach.txt $(COMPACT_SPARES)/trial/reports/register_slacks.txt \
  $(COMPACT_FLOW_SRC)/settings.tcl $(SPARE_SCRIPTS) $(SPARE_DIR)/spares.tcl $(SPARE_DIR)/before_tree.tcl))
$(COMPACT_SPARES)/spares.odb: $(COMPACT_SPARES)/stamps/spares.sha
	@mkdir -p $(COMPACT_SPARES)/logs
	$(COMPACT_SPARE_VARS) SPARE_START_DB=$(COMPACT_FLOW_BUILD)/place.odb SPARE_REACH=$(COMPACT_SPARES)/reports/reach.txt \
	SPARE_SLACKS=$(COMPACT_SPARES)/trial/reports/register_slacks.txt FLOW_BUILD=$(COMPACT_SPARES) \
	  $(PNR) $(SPARE_DIR)/spares.tcl > $(COMPACT_SPARES)/logs/spares.log 2>&1 \
	  || { tail -n 40 $(COMPACT_SPARES)/logs/spares.log; exit 1; }
	sed -n '/^cells added/,/^cells removed/p' $(COMPACT_SPARES)/reports/spares.txt

.PHONY: compact-spares
compact-spares: $(COMPACT_SPARES)/spares.odb

# clock tree, routing and the release's ECO stage on the block with spares
COMPACT_FINAL := $(COMPACT_BUILD)/final
COMPACT_LAYOUT := $(COMPACT_BUILD)/layout
COMPACT_VIEWS := $(COMPACT_BUILD)/views
COMPACT_FINAL_VARS = FLOW_DIR=$(COMPACT_FLOW_SRC) CHECKS_DIR=checks FLOW_BUILD=$(COMPACT_FINAL) \
  FLOW_NETLIST=$(COMPACT_SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) LAYOUT_DIR=$(COMPACT_LAYOUT) VIEW_DIR=$(COMPACT_VIEWS) \
  HANDOFF_DIR=$(COMPACT_FINAL)/handoff

COMPACT_STAGES := cts groute route eco layout views

ifneq ($(FLOW_BUILD),$(COMPACT_FINAL))
$(eval $(call content_stamp,$(COMPACT_BUILD)/stamps/final_start.sha,$(COMPACT_SPARES)/spares.odb))
$(COMPACT_FINAL)/place.odb: $(COMPACT_BUILD)/stamps/final_start.sha
	mkdir -p $(COMPACT_FINAL)
	cp $(COMPACT_SPARES)/spares.odb $@
	cp $(COMPACT_SPARES)/spares.def $(COMPACT_FINAL)/place.def

.PHONY: $(COMPACT_STAGES:%=compact-%)
$(COMPACT_STAGES:%=compact-%): compact-%: $(COMPACT_FINAL)/place.odb $(COMPACT_FLOW_SRC)/settings.tcl
	$(MAKE) --no-print-directory $* $(COMPACT_FINAL_VARS) -o $(COMPACT_FINAL)/place.odb

$(COMPACT_LAYOUT)/lane_aggregator.def: $(COMPACT_FINAL)/place.odb $(COMPACT_FLOW_SRC)/settings.tcl FORCE
	$(MAKE) --no-print-directory $@ $(COMPACT_FINAL_VARS) -o $(COMPACT_FINAL)/place.odb
endif

$(COMPACT_LAYOUT)/lane_aggregator.v $(COMPACT_LAYOUT)/lane_aggregator.spef: $(COMPACT_LAYOUT)/lane_aggregator.def

# the chains were stitched at placement, and no spare flop joins one
$(COMPACT_LAYOUT)/scan_chains.txt: $(COMPACT_LAYOUT)/lane_aggregator.def
	cp $(COMPACT_FLOW_BUILD)/reports/scan_chains.txt $@

# each register's reach again, from the final routed timing
$(eval $(call content_stamp,$(COMPACT_SPARES)/stamps/final_reach.sha,$(COMPACT_LAYOUT)/lane_aggregator.def \
  $(COMPACT_LAYOUT)/lane_aggregator.spef $(COMPACT_SPARES)/reports/reach.txt $(SPARE_SCRIPTS) $(SPARE_DIR)/slacks.tcl))
$(COMPACT_SPARES)/final/reports/register_reach.txt: $(COMPACT_SPARES)/stamps/final_reach.sha
	@mkdir -p $(COMPACT_SPARES)/final/logs
	$(COMPACT_SPARE_VARS) SPARE_ROUTED_DB=$(COMPACT_FINAL)/eco.odb SPARE_ROUTED_SPEF=$(COMPACT_LAYOUT)/lane_aggregator.spef \
	SPARE_REACH=$(COMPACT_SPARES)/reports/reach.txt FLOW_BUILD=$(COMPACT_SPARES)/final \
	  $(PNR) $(SPARE_DIR)/slacks.tcl > $(COMPACT_SPARES)/final/logs/slacks.log 2>&1 \
	  || { tail -n 40 $(COMPACT_SPARES)/final/logs/slacks.log; exit 1; }

# the release's checks, reading the level's settings
COMPACT_CHECK_SRC := $(COMPACT_BUILD)/check_src
COMPACT_CHECKS_DIR := $(COMPACT_CHECK_SRC)/checks
COMPACT_CHECKS := $(COMPACT_BUILD)/checks

$(eval $(call content_stamp,$(COMPACT_BUILD)/stamps/check_src.sha,$(wildcard checks/*.tcl) $(COMPACT_FLOW_SRC)/settings.tcl))
$(COMPACT_CHECKS_DIR)/floorplan_check.tcl: $(COMPACT_BUILD)/stamps/check_src.sha
	rm -rf $(COMPACT_CHECK_SRC)
	mkdir -p $(COMPACT_CHECKS_DIR) $(COMPACT_CHECK_SRC)/flow
	cp $(wildcard checks/*.tcl) $(COMPACT_CHECKS_DIR)/
	cp $(COMPACT_FLOW_SRC)/*.tcl $(COMPACT_CHECK_SRC)/flow/

# the floorplan and scan check: starting utilization, outline, pins, macros,
# keep-outs, taps, layers and chains
define compact_floorplan_check
	@mkdir -p $(COMPACT_CHECKS)
	CHECK_DEF=$(1) CHECK_STAGE=$(2) $(PNR) $(COMPACT_CHECKS_DIR)/floorplan_check.tcl > $(COMPACT_CHECKS)/floorplan_$(2).log 2>&1 \
	  || { grep -E '^(FAIL|floorplan check)' $(COMPACT_CHECKS)/floorplan_$(2).log; exit 1; }
	grep -E '^core |^floorplan check' $(COMPACT_CHECKS)/floorplan_$(2).log
endef

.PHONY: compact-floorplan-check compact-floorplan-check-bad compact-check-scan
compact-floorplan-check: compact-place $(COMPACT_CHECKS_DIR)/floorplan_check.tcl
	$(call compact_floorplan_check,$(COMPACT_FLOW_BUILD)/floorplan.def,floorplan)
	$(call compact_floorplan_check,$(COMPACT_FLOW_BUILD)/place.def,place)

compact-check-scan: $(COMPACT_LAYOUT)/lane_aggregator.def $(COMPACT_CHECKS_DIR)/floorplan_check.tcl
	$(call compact_floorplan_check,$<,final)

# the check must fail on a floorplan with two more rows on top, whose
# starting utilization falls to 69.9%
compact-floorplan-check-bad: compact-place $(COMPACT_CHECKS_DIR)/floorplan_check.tcl
	mkdir -p $(COMPACT_CHECKS)/floorplan_bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  rows = re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$$", text, re.M); \
	  site, x0 = rows[0][0], min(int(r[1]) for r in rows); \
	  x1 = max(int(r[1]) + int(r[4]) * int(r[5]) for r in rows); step = int(rows[0][5]); \
	  top = max(int(r[2]) for r in rows); flip = {"N": "FS", "FS": "N"}; \
	  orient = [r[3] for r in rows if int(r[2]) == top][0]; \
	  extra = "".join("ROW ROW_EXTRA_%d %s %d %d %s DO %d BY 1 STEP %d 0 ;\n" % (k, site, x0, top + 270 * k, \
	    orient if k % 2 == 0 else flip[orient], (x1 - x0) // step, step) for k in (1, 2)); \
	  text = re.sub(r"^(DIEAREA \( 0 0 \) \( \d+ )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 540), text, count=1, flags=re.M); \
	  last = text.rindex("\nROW "); end = text.index("\n", last + 1) + 1; \
	  sys.stdout.write(text[:end] + extra + text[end:])' \
	  $(COMPACT_FLOW_BUILD)/floorplan.def > $(COMPACT_CHECKS)/floorplan_bad/floorplan.def
	! CHECK_DEF=$(COMPACT_CHECKS)/floorplan_bad/floorplan.def CHECK_STAGE=floorplan \
	  $(PNR) $(COMPACT_CHECKS_DIR)/floorplan_check.tcl > $(COMPACT_CHECKS)/floorplan_bad/check.log 2>&1
	grep -E '^FAIL.*utilization 69\.[0-9]+% at the floorplan, under 70\.0%' $(COMPACT_CHECKS)/floorplan_bad/check.log
	@echo "floorplan check bad input: PASS, the check failed on it"
