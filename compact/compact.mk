# release 1.6: release 1.5's function laid out again on a compact outline,
# signed off as the level lane_aggregator_compact
COMPACT_DIR := compact
COMPACT_BUILD := build/compact
COMPACT_SRC := $(COMPACT_BUILD)/src
COMPACT_SYNTH_NETLIST := $(COMPACT_BUILD)/synth/lane_aggregator.v

# release 1.5's patches after release 1.2's two, then the register path mends
# and their bench, and the bench's transfer process, in this order, on a copy
# in the level's own build folder, built and synthesized by release 1.2's rules
COMPACT_PATCHES := $(METAL_PATCHES) $(ECO_DIR)/register_path_rtl.patch $(ECO_DIR)/register_path_bench.patch \
  $(ECO_DIR)/bench_build.patch

# the release's functional constraints with those of the core reset handshake
COMPACT_SDC := $(COMPACT_BUILD)/constraints/lane_aggregator_func.sdc
COMPACT_SDC_PARTS := constraints/lane_aggregator_func.sdc constraints/reset_flag_func.sdc

COMPACT_ECO_VARS = ECO_BUILD=$(COMPACT_BUILD) ECO_PATCHES="$(COMPACT_PATCHES)" SYNTH_SDC=$(COMPACT_SDC)
COMPACT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_SRC)/design.json"))["files"]))')

# the inner make builds the same files by release 1.2's rules, so it reads
# none of the level's rules
ifneq ($(ECO_BUILD),$(COMPACT_BUILD))
.PHONY: compact-src compact-synth compact-sim
compact-src: $(COMPACT_SRC)/design.json
compact-synth: $(COMPACT_SYNTH_NETLIST)

$(eval $(call content_stamp,$(COMPACT_BUILD)/stamps/sdc.sha,$(COMPACT_SDC_PARTS)))
$(COMPACT_SDC): $(COMPACT_BUILD)/stamps/sdc.sha
	mkdir -p $(@D)
	cat $(COMPACT_SDC_PARTS) > $@

$(COMPACT_SRC)/design.json: FORCE
	$(MAKE) --no-print-directory eco-src $(COMPACT_ECO_VARS)

$(COMPACT_SYNTH_NETLIST): $(COMPACT_SRC)/design.json $(COMPACT_SDC) FORCE
	$(MAKE) --no-print-directory eco-synth $(COMPACT_ECO_VARS)

compact-sim: $(COMPACT_SRC)/design.json
	$(MAKE) --no-print-directory eco-sim $(COMPACT_ECO_VARS)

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
  FLOW_NETLIST=$(COMPACT_SYNTH_NETLIST) FLOW_SDC=$(COMPACT_SDC)

.PHONY: compact-floorplan compact-place
compact-floorplan compact-place: compact-%: $(COMPACT_SYNTH_NETLIST) $(COMPACT_FLOW_SRC)/settings.tcl
	$(MAKE) --no-print-directory $* $(COMPACT_FLOW_VARS)

# the inner make builds the placed block by the release's rule
ifneq ($(FLOW_BUILD),$(COMPACT_FLOW_BUILD))
$(COMPACT_FLOW_BUILD)/place.odb: $(COMPACT_SYNTH_NETLIST) $(COMPACT_FLOW_SRC)/settings.tcl FORCE
	$(MAKE) --no-print-directory place $(COMPACT_FLOW_VARS)
endif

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
  FLOW_NETLIST=$(COMPACT_SYNTH_NETLIST) FLOW_SDC=$(COMPACT_SDC)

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
COMPACT_SPARE_VARS = FLOW_DIR=$(COMPACT_FLOW_SRC) FLOW_NETLIST=$(COMPACT_SYNTH_NETLIST) FLOW_SDC=$(COMPACT_SDC)
SPARE_SCRIPTS := $(addprefix $(SPARE_DIR)/,settings.tcl registers.tcl)

$(eval $(call content_stamp,$(COMPACT_SPARES)/stamps/reach.sha,$(COMPACT_TRIAL)/route.odb $(FLOW_COMMON) \
  $(SPARE_DIR)/reach.tcl $(SPARE_DIR)/settings.tcl $(COMPACT_SDC)))
$(COMPACT_SPARES)/reports/reach.txt: $(COMPACT_SPARES)/stamps/reach.sha
	@mkdir -p $(COMPACT_SPARES)/logs $(COMPACT_SPARES)/reports
	SPARE_START_DB=$(COMPACT_TRIAL)/route.odb FLOW_BUILD=$(COMPACT_SPARES) FLOW_NETLIST=$(COMPACT_SYNTH_NETLIST) FLOW_SDC=$(COMPACT_SDC) \
	  $(PNR) $(SPARE_DIR)/reach.tcl > $(COMPACT_SPARES)/logs/reach.log 2>&1 \
	  || { tail -n 40 $(COMPACT_SPARES)/logs/reach.log; exit 1; }
	cat $@

$(eval $(call content_stamp,$(COMPACT_SPARES)/stamps/slacks.sha,$(COMPACT_TRIAL)/route.odb $(COMPACT_TRIAL)/route.spef \
  $(COMPACT_FLOW_SRC)/settings.tcl $(SPARE_SCRIPTS) $(SPARE_DIR)/slacks.tcl $(COMPACT_SDC)))
$(COMPACT_SPARES)/trial/reports/register_slacks.txt: $(COMPACT_SPARES)/stamps/slacks.sha
	@mkdir -p $(COMPACT_SPARES)/trial/logs
	$(COMPACT_SPARE_VARS) SPARE_ROUTED_DB=$(COMPACT_TRIAL)/route.odb SPARE_ROUTED_SPEF=$(COMPACT_TRIAL)/route.spef \
	FLOW_BUILD=$(COMPACT_SPARES)/trial $(PNR) $(SPARE_DIR)/slacks.tcl > $(COMPACT_SPARES)/trial/logs/slacks.log 2>&1 \
	  || { tail -n 40 $(COMPACT_SPARES)/trial/logs/slacks.log; exit 1; }

# the spare stage before the tree, on the placed block
$(eval $(call content_stamp,$(COMPACT_SPARES)/stamps/spares.sha,$(COMPACT_FLOW_BUILD)/place.odb \
  $(COMPACT_SPARES)/reports/reach.txt $(COMPACT_SPARES)/trial/reports/register_slacks.txt \
  $(COMPACT_FLOW_SRC)/settings.tcl $(SPARE_SCRIPTS) $(SPARE_DIR)/spares.tcl $(SPARE_DIR)/before_tree.tcl $(COMPACT_SDC)))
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
  FLOW_NETLIST=$(COMPACT_SYNTH_NETLIST) FLOW_SDC=$(COMPACT_SDC) LAYOUT_DIR=$(COMPACT_LAYOUT) VIEW_DIR=$(COMPACT_VIEWS) \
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

$(COMPACT_LAYOUT)/lane_aggregator.def $(COMPACT_LAYOUT)/lane_aggregator.gds: $(COMPACT_FINAL)/place.odb \
  $(COMPACT_FLOW_SRC)/settings.tcl FORCE
	$(MAKE) --no-print-directory $@ $(COMPACT_FINAL_VARS) -o $(COMPACT_FINAL)/place.odb
endif

$(COMPACT_LAYOUT)/lane_aggregator.v $(COMPACT_LAYOUT)/lane_aggregator.spef: $(COMPACT_LAYOUT)/lane_aggregator.def

# the chains were stitched at placement, and no spare flop joins one
$(COMPACT_LAYOUT)/scan_chains.txt: $(COMPACT_LAYOUT)/lane_aggregator.def
	cp $(COMPACT_FLOW_BUILD)/reports/scan_chains.txt $@

# each register's reach again, from the final routed timing
$(eval $(call content_stamp,$(COMPACT_SPARES)/stamps/final_reach.sha,$(COMPACT_LAYOUT)/lane_aggregator.def \
  $(COMPACT_LAYOUT)/lane_aggregator.spef $(COMPACT_SPARES)/reports/reach.txt $(SPARE_SCRIPTS) $(SPARE_DIR)/slacks.tcl $(COMPACT_SDC)))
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

# spare check of the final layout, whose spares went in before the tree,
# against each register's reach from the final routed timing
COMPACT_SPARE_CHECK = $${PYTHON_EXE:-python3} $(SPARE_DIR)/spare_check.py --before-tree \
  --def $(COMPACT_LAYOUT)/lane_aggregator.def --chains $(COMPACT_LAYOUT)/scan_chains.txt \
  --reach $(COMPACT_SPARES)/final/reports/register_reach.txt

.PHONY: compact-spare-check compact-spare-check-bad
compact-spare-check: $(COMPACT_LAYOUT)/scan_chains.txt $(COMPACT_SPARES)/final/reports/register_reach.txt \
  $(SPARE_DIR)/spare_check.py
	$(COMPACT_SPARE_CHECK) --netlist $(COMPACT_LAYOUT)/lane_aggregator.v

# the check must fail on a netlist in which a group flop's clock pin is moved
# onto a cluster flop's leaf of core_clk, which its group's gate does not reach
compact-spare-check-bad: $(COMPACT_LAYOUT)/scan_chains.txt $(COMPACT_SPARES)/final/reports/register_reach.txt \
  $(SPARE_DIR)/spare_check.py
	mkdir -p $(COMPACT_CHECKS)/spare_bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  leaf = re.search(r"\.CLK\(([^)]+)\)", text[text.index("spare_c00_flop ("):]).group(1); \
	  start = text.index("spare_g0_flop_00 ("); end = text.index(";", start); \
	  sys.stdout.write(text[:start] + re.sub(r"\.CLK\([^)]*\)", ".CLK(" + leaf + ")", text[start:end], count=1) + text[end:])' \
	  $(COMPACT_LAYOUT)/lane_aggregator.v > $(COMPACT_CHECKS)/spare_bad/lane_aggregator.v
	! cmp -s $(COMPACT_LAYOUT)/lane_aggregator.v $(COMPACT_CHECKS)/spare_bad/lane_aggregator.v
	! $(COMPACT_SPARE_CHECK) --netlist $(COMPACT_CHECKS)/spare_bad/lane_aggregator.v \
	  > $(COMPACT_CHECKS)/spare_bad/check.log
	grep '^FAIL spare_g0_flop_00/CLK ' $(COMPACT_CHECKS)/spare_bad/check.log
	@echo "spare check bad input: PASS, the check failed on it"

# the layout's netlist against the patched RTL in the equivalence tool; the
# release flow keeps its own netlist, since the inner make's synthesis folder
# would otherwise become the flow's input
COMPACT_SYNTH_VARS = SYNTH_DIR=$(COMPACT_BUILD)/synth SYNTH_RTL="$(COMPACT_RTL)" SYNTH_SDC=$(COMPACT_SDC) FLOW_NETLIST=$(FLOW_NETLIST)

.PHONY: compact-equiv
compact-equiv: $(COMPACT_LAYOUT)/lane_aggregator.v
	$(MAKE) --no-print-directory equiv $(COMPACT_SYNTH_VARS) EQUIV_NETLIST=$(COMPACT_LAYOUT)/lane_aggregator.v \
	  EQUIV_NAME=layout

# the project's own checks on the final netlist and layout
COMPACT_OWN = CHECK_BUILD=$(COMPACT_CHECKS)/final FLOW_SDC=$(COMPACT_SDC) TARGETS_SDC=$(COMPACT_SDC) RESET_SDC=$(COMPACT_SDC)

.PHONY: compact-signoff-own
compact-signoff-own: compact-check-scan compact-floorplan-check-bad compact-spare-check compact-spare-check-bad \
  compact-equiv compact-sim
	$(MAKE) --no-print-directory check-targets $(COMPACT_OWN) TARGETS_DEF=$(COMPACT_LAYOUT)/lane_aggregator.def \
	  TARGETS_SPEF=$(COMPACT_LAYOUT)/lane_aggregator.spef \
	  TARGETS_NETLISTS="$(COMPACT_SYNTH_NETLIST) $(COMPACT_LAYOUT)/lane_aggregator.v" \
	  READ_PATH_LOGS=$(COMPACT_BUILD)/sim/workload.log
	$(MAKE) --no-print-directory check-views check-handoff-sdc $(COMPACT_OWN) VIEWS_DIR=$(COMPACT_VIEWS) \
	  VIEWS_DEF=$(COMPACT_LAYOUT)/lane_aggregator.def
	$(MAKE) --no-print-directory check-xprop $(COMPACT_OWN) XPROP_NETLIST=$(COMPACT_LAYOUT)/lane_aggregator.v \
	  CHECK_RTL="$(COMPACT_RTL)"
	$(MAKE) --no-print-directory check-scan $(COMPACT_OWN) SCAN_DEF=$(COMPACT_LAYOUT)/lane_aggregator.def \
	  SCAN_REPORT=$(COMPACT_LAYOUT)/scan_chains.txt
	$(MAKE) --no-print-directory check-resets $(COMPACT_OWN) RESET_NETLIST=$(COMPACT_LAYOUT)/lane_aggregator.v

# sign-off of release 1.6, with release 1.5's bench runs
COMPACT_SIGNOFF_FLAGS ?=

.PHONY: compact-signoff
compact-signoff: compact-views compact-sim $(COMPACT_SYNTH_NETLIST)
	mkdir -p $(COMPACT_CHECKS)
	signoff run signoff/lane_aggregator_compact.toml $(COMPACT_SIGNOFF_FLAGS) --out build/signoff/lane_aggregator_compact
	$(MAKE) --no-print-directory compact-signoff-own

# DRC of the GDS under further draws of the sign-off command's windows, with
# the seeds taken in order from 1, and the windows drawn against the die
COMPACT_DRC_SEEDS ?= 1 2 3 4 5 6
COMPACT_DRC_CORES ?= 3
COMPACT_DRC_RUNS = $(sort $(wildcard build/signoff/lane_aggregator_compact/drc build/signoff/compact_drc_*/drc))

.PHONY: compact-drc-seeds compact-drc-windows
compact-drc-seeds: $(COMPACT_DRC_SEEDS:%=compact-drc-seed-%)

compact-drc-seed-%: $(COMPACT_LAYOUT)/lane_aggregator.gds $(COMPACT_SRC)/design.json
	signoff run signoff/lane_aggregator_compact.toml --only drc --seed $* -j $(COMPACT_DRC_CORES) \
	  --out build/signoff/compact_drc_$*

compact-drc-windows: $(COMPACT_LAYOUT)/lane_aggregator.def fast/drc_windows.py
	$${PYTHON_EXE:-python3} fast/drc_windows.py --def $< --out $(COMPACT_BUILD)/drc_windows.json \
	  $(COMPACT_DRC_RUNS) | tee $(COMPACT_BUILD)/drc_windows.txt

# the register path steps of the bench must fail on a copy without the
# register path's RTL change (release 1.6's RTL), and the core reset run on a
# copy whose slice raises a request at the first clear read of the flag
COMPACT_UNMENDED := $(COMPACT_BUILD)/unmended
COMPACT_UNMENDED_PATCHES := $(filter-out $(ECO_DIR)/register_path_rtl.patch,$(COMPACT_PATCHES))
COMPACT_SLICE_FAULT := tests/cases/slice_one_clear_read.patch
COMPACT_RESET_ERROR := ^ERROR run core_reset .* after a write of 0x[0-9a-f]+ [0-9.]+ ns into a [0-9.]+ ns core reset
COMPACT_INJECT_ERROR := ^ERROR run registers_parity .*register 0x00c: expected 0x0000010[0-2], got 0x0000000
COMPACT_SLICE_ERROR := ^ERROR run core_reset .* between core resets at

# run, log, pattern of the error line that the run must give
define compact_bad_run
	status=0; \
	$(call simulate,$(1),lane_aggregator_tb) +test=$(2) > $(3) 2>&1 || status=$$?; \
	if grep -q '^BENCH PASS' $(3) || [ $$status -eq 0 ]; then echo "$(2) passed on $(1)"; exit 1; fi; \
	grep -q '^BENCH FAIL' $(3) || { tail -n 20 $(3); echo "$(2) did not end in BENCH FAIL"; exit 1; }; \
	grep -m 1 -E '$(4)' $(3) || { grep -m 3 '^ERROR' $(3); echo "$(2) failed, but not on the expected step"; exit 1; }
endef

.PHONY: compact-sim-unmended compact-sim-bad-slice
compact-sim-unmended: $(COMPACT_SRC)/design.json
	$(MAKE) --no-print-directory eco-src ECO_BUILD=$(COMPACT_UNMENDED) ECO_PATCHES="$(COMPACT_UNMENDED_PATCHES)"
	mkdir -p $(COMPACT_UNMENDED)/sim
	$(call compact_bad_run,$(COMPACT_UNMENDED)/src/bench.f,core_reset,$(COMPACT_UNMENDED)/sim/core_reset.log,$(COMPACT_RESET_ERROR))
	$(call compact_bad_run,$(COMPACT_UNMENDED)/src/bench.f,registers_parity,$(COMPACT_UNMENDED)/sim/registers_parity.log,$(COMPACT_INJECT_ERROR))
	@echo "release 1.6's RTL: core_reset and registers_parity failed on their register path steps"

compact-sim-bad-slice: $(COMPACT_SRC)/design.json $(COMPACT_SLICE_FAULT)
	mkdir -p $(COMPACT_BUILD)/sim_bad_slice
	cp $(COMPACT_SRC)/rtl/register_slice.sv $(COMPACT_BUILD)/sim_bad_slice/register_slice.sv
	patch --quiet --forward --reject-file=- $(COMPACT_BUILD)/sim_bad_slice/register_slice.sv $(COMPACT_SLICE_FAULT)
	sed -e 's|^$(COMPACT_SRC)/rtl/register_slice\.sv$$|$(COMPACT_BUILD)/sim_bad_slice/register_slice.sv|' \
	  $(COMPACT_SRC)/bench.f > $(COMPACT_BUILD)/sim_bad_slice/bench.f
	grep -qx '$(COMPACT_BUILD)/sim_bad_slice/register_slice.sv' $(COMPACT_BUILD)/sim_bad_slice/bench.f \
	  || { echo "$(COMPACT_SRC)/bench.f does not list rtl/register_slice.sv"; exit 1; }
	$(call compact_bad_run,$(COMPACT_BUILD)/sim_bad_slice/bench.f,core_reset,$(COMPACT_BUILD)/sim_bad_slice/core_reset.log,$(COMPACT_SLICE_ERROR))
	@echo "$(COMPACT_SLICE_FAULT): core_reset failed on its double core reset step"

# continuous integration: the level's design file, bench, coverage and
# mutants, its synthesis and flow through global placement, the floorplan and
# scan check, the early sign-off on the placed layout, and the bench in the
# simulator with the register path's bad inputs
COMPACT_CI_DIR := build/signoff/ci/compact

.PHONY: compact-ci compact-ci-design compact-ci-early compact-ci-sim
compact-ci: compact-ci-design compact-ci-sim compact-floorplan-check compact-floorplan-check-bad compact-ci-early

compact-ci-sim: compact-sim compact-sim-unmended compact-sim-bad-slice

compact-ci-design: $(COMPACT_SRC)/design.json
	signoff run signoff/lane_aggregator_compact.toml --only lock,design,bench,coverage,mutants --out $(COMPACT_CI_DIR)/design

compact-ci-early: compact-place
	signoff run signoff/lane_aggregator_compact.toml --early $(COMPACT_FLOW_BUILD)/place.def --out $(COMPACT_CI_DIR)/early

# pictures for the run records: the routed block drawn as the README's, and
# maps of placement density and estimated congestion
COMPACT_PICTURE := doc/layout_compact.png
COMPACT_MAPS_DEF ?= $(COMPACT_FLOW_BUILD)/place.def
COMPACT_MAPS ?= runs/19_place

.PHONY: compact-picture compact-maps
compact-picture: $(COMPACT_LAYOUT)/lane_aggregator.def $(COMPACT_FLOW_SRC)/picture.tcl
	FLOW_PICTURE_DEF=$< FLOW_PICTURE=$(COMPACT_PICTURE) FLOW_BUILD=$(COMPACT_FINAL) \
	FLOW_PICTURE_WIDTH=$(FLOW_PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui $(COMPACT_FLOW_SRC)/picture.tcl > $(COMPACT_FINAL)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(COMPACT_FINAL)/logs/picture.log; exit 1; }

# the map images are cut to a 48-colour palette to keep them small
compact-maps: $(COMPACT_DIR)/maps.tcl
	@test -f $(COMPACT_MAPS_DEF) || { echo "no layout at $(COMPACT_MAPS_DEF)"; exit 1; }
	mkdir -p $(COMPACT_BUILD)/maps
	MAPS_DEF=$(COMPACT_MAPS_DEF) MAPS_OUT=$(COMPACT_BUILD)/maps/map QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui $(COMPACT_DIR)/maps.tcl > $(COMPACT_BUILD)/maps/maps.log 2>&1 \
	  || { tail -n 20 $(COMPACT_BUILD)/maps/maps.log; exit 1; }
	for map in density rudy; do convert $(COMPACT_BUILD)/maps/map_$$map.png -colors 48 $(COMPACT_MAPS)_$$map.png; done
endif
