# release 1.3: release 1.2 closed at 1.25 GHz as the level lane_aggregator_fast
FAST_DIR := fast
FAST_BUILD ?= build/fast
FAST_SDC := constraints/lane_aggregator_fast_func.sdc
FAST_SETTINGS := flow/settings_fast.tcl
FAST_PERIOD_NS := 0.800

# the grade's own patches, applied after release 1.2's in name order
FAST_RTL_PATCHES := $(sort $(wildcard $(FAST_DIR)/rtl_*.patch))
FAST_FLOW_PATCHES := $(sort $(wildcard $(FAST_DIR)/flow_*.patch))

# copy of the design, bench and model, by the rules of release 1.2 in the
# grade's folder
FAST_SRC := $(FAST_BUILD)/src
FAST_SOURCE_MAKE = $(MAKE) --no-print-directory ECO_BUILD=$(FAST_BUILD) ECO_PATCHES="$(ECO_PATCHES) $(FAST_RTL_PATCHES)"

.PHONY: fast-src
fast-src: $(FAST_BUILD)/design.json

# the inner make builds the copy by release 1.2's rule
ifneq ($(ECO_SRC),$(FAST_SRC))
$(FAST_SRC)/design.json: FORCE
	$(FAST_SOURCE_MAKE) eco-src
endif

# the grade's design file gives core_clk its period, which the sign-off
# command also hands to every bench run, and names the grade's constraints
$(eval $(call content_stamp,$(FAST_BUILD)/stamps/design.sha,$(FAST_SRC)/design.json,$(FAST_PERIOD_NS) $(FAST_SDC)))
$(FAST_BUILD)/design.json: $(FAST_BUILD)/stamps/design.sha
	python3 -c 'import json, sys; \
	  d = json.load(open(sys.argv[1])); clock = d["clocks"][0]; \
	  assert clock["port"] == "core_clk", clock; \
	  clock["period_ns"] = clock["target_ns"] = float(sys.argv[3]); \
	  d["flow"]["sdc"] = [sys.argv[4]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(FAST_SRC)/design.json $@ $(FAST_PERIOD_NS) $(FAST_SDC)

# synthesis for 0.800 ns
FAST_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_SRC)/design.json"))["files"]))')
FAST_SYNTH_DIR := $(FAST_BUILD)/synthesis
FAST_NETLIST := $(FAST_SYNTH_DIR)/lane_aggregator.v
FAST_SYNTH_VARS = SYNTH_DIR=$(FAST_SYNTH_DIR) SYNTH_RTL="$(FAST_RTL)" SYNTH_SDC=$(FAST_SDC)

.PHONY: fast-synth
fast-synth: $(FAST_NETLIST)

# the inner make builds the netlist by the release's rule
ifneq ($(SYNTH_NETLIST),$(FAST_NETLIST))
$(FAST_NETLIST): $(FAST_SRC)/design.json FORCE
	$(MAKE) --no-print-directory synth $(FAST_SYNTH_VARS)
endif

# the release's flow scripts, with the grade's settings after the release's
# and the grade's flow patches
FAST_FLOW_SRC := $(FAST_BUILD)/flow_src
FAST_FLOW_FILES := $(sort $(filter-out $(FAST_SETTINGS),$(wildcard flow/*.tcl flow/*.py)))

$(eval $(call content_stamp,$(FAST_BUILD)/stamps/flow_src.sha,$(FAST_FLOW_FILES) $(FAST_SETTINGS) $(FAST_FLOW_PATCHES)))
$(FAST_FLOW_SRC)/settings.tcl: $(FAST_BUILD)/stamps/flow_src.sha
	rm -rf $(FAST_FLOW_SRC)
	mkdir -p $(FAST_FLOW_SRC)/flow
	cp $(FAST_FLOW_FILES) $(FAST_FLOW_SRC)/flow/
	cat $(FAST_SETTINGS) >> $(FAST_FLOW_SRC)/flow/settings.tcl
	for patch in $(FAST_FLOW_PATCHES); do \
	  patch --quiet --forward --batch --reject-file=- -p1 -d $(FAST_FLOW_SRC) < $$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	mv $(FAST_FLOW_SRC)/flow/* $(FAST_FLOW_SRC)/
	rmdir $(FAST_FLOW_SRC)/flow

# the release's stages on the grade's netlist and constraints, in the grade's folder
FAST_FLOW_BUILD := $(FAST_BUILD)/flow
FAST_LAYOUT := $(FAST_BUILD)/final
FAST_VIEWS := $(FAST_BUILD)/views
FAST_FLOW_VARS = FLOW_DIR=$(FAST_FLOW_SRC) CHECKS_DIR=checks FLOW_BUILD=$(FAST_FLOW_BUILD) \
  FLOW_NETLIST=$(FAST_NETLIST) FLOW_SDC=$(FAST_SDC) LAYOUT_DIR=$(FAST_LAYOUT) VIEW_DIR=$(FAST_VIEWS) \
  HANDOFF_DIR=$(FAST_FLOW_BUILD)/handoff
FAST_STAGES := floorplan place cts groute route eco layout views

.PHONY: $(FAST_STAGES:%=fast-%)
$(FAST_STAGES:%=fast-%): fast-%: $(FAST_BUILD)/design.json $(FAST_NETLIST) $(FAST_FLOW_SRC)/settings.tcl
	$(MAKE) --no-print-directory $* $(FAST_FLOW_VARS)

# release 1.2's routed layout timed with the grade's constraints, as it stands
FAST_SIZE_DIR := $(FAST_BUILD)/size

.PHONY: fast-size
fast-size: $(ECO_FLOW)/fill_max.odb $(FAST_SDC) $(FAST_DIR)/size.tcl
	@mkdir -p $(FAST_SIZE_DIR)
	SIZE_DB=$(ECO_FLOW)/fill_max.odb SIZE_SPEF=$(ECO_FLOW)/fill_max.spef SIZE_REPORT=$(FAST_SIZE_DIR)/size.txt \
	FLOW_BUILD=$(FAST_SIZE_DIR) FLOW_NETLIST=$(ECO_FLOW)/fill_max.v FLOW_SDC=$(FAST_SDC) \
	  $(PNR) $(FAST_DIR)/size.tcl > $(FAST_SIZE_DIR)/size.log 2>&1 || { tail -n 20 $(FAST_SIZE_DIR)/size.log; exit 1; }
	sed -n "1,/^slip loop, avail to avail$$/p" $(FAST_SIZE_DIR)/size.txt

# bench runs of the grade's copy in the simulator, at the grade's period as
# the sign-off command runs them
FAST_SIM_DIR := $(FAST_BUILD)/sim
FAST_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("$(FAST_BUILD)/design.json"))["bench"]["plusargs"]))')

.PHONY: fast-sim fast-sim-runs
fast-sim: $(FAST_BUILD)/design.json
	$(MAKE) --no-print-directory fast-sim-runs FAST_SIM_RUNS="$(FAST_BENCH_RUNS)"

fast-sim-runs: $(FAST_SIM_RUNS:%=$(FAST_SIM_DIR)/%.log)

$(FAST_SIM_DIR)/%.log: $(FAST_BUILD)/design.json
	mkdir -p $(FAST_SIM_DIR)
	$(call simulate,$(FAST_SRC)/bench.f,lane_aggregator_tb) +test=$* +period_ns=$(FAST_PERIOD_NS) \
	  > $@.part 2>&1 || { tail -n 20 $@.part; exit 1; }
	grep -q '^BENCH PASS' $@.part || { tail -n 20 $@.part; exit 1; }
	mv $@.part $@

# continuous integration: the grade through global placement
FAST_CI_DIR := build/signoff/ci/fast
FAST_PLACED_NETLIST := $(FAST_FLOW_BUILD)/place.v

.PHONY: fast-ci fast-ci-design fast-ci-early fast-ci-equiv fast-ci-resets fast-floorplan-check fast-check-slvt-place
fast-ci: fast-ci-design fast-place fast-floorplan-check fast-check-slvt-place fast-ci-equiv fast-ci-resets fast-ci-early

# the grade's design file against its limits: core_clk at 0.800 ns
fast-ci-design: $(FAST_BUILD)/design.json
	signoff run signoff/lane_aggregator_fast.toml --only lock,design --out $(FAST_CI_DIR)/design

fast-floorplan-check: fast-place
	$(MAKE) --no-print-directory floorplan-check $(FAST_FLOW_VARS)

# the inner make writes the netlist by the release's rule
ifneq ($(PLACED_NETLIST),$(FAST_PLACED_NETLIST))
$(FAST_PLACED_NETLIST): fast-place
	$(MAKE) --no-print-directory $@ $(FAST_FLOW_VARS)
endif

# the project's target check at placement: SLVT share, macros and slip loops
fast-check-slvt-place: fast-place $(FAST_SIM_DIR)/workload.log
	$(MAKE) --no-print-directory check-targets CHECK_BUILD=$(FAST_BUILD)/checks/place \
	  TARGETS_DEF=$(FAST_FLOW_BUILD)/place.def TARGETS_SPEF= TARGETS_SDC=$(FAST_SDC) \
	  TARGETS_NETLISTS=$(FAST_NETLIST) READ_PATH_LOGS=$(FAST_SIM_DIR)/workload.log

# the layout's repair takes SLVT cells, whose libraries the equivalence check
# reads beside those of synthesis, ahead of the macros'
FAST_EQUIV_LIBERTY := $(FAST_BUILD)/liberty.txt

$(FAST_EQUIV_LIBERTY): $(FAST_NETLIST)
	{ grep -v fakeram $(FAST_SYNTH_DIR)/liberty.txt; \
	  grep '_LVT_' $(FAST_SYNTH_DIR)/liberty.txt | sed 's/_LVT_/_SLVT_/'; \
	  grep fakeram $(FAST_SYNTH_DIR)/liberty.txt; } > $@
	for library in $$(cat $@); do test -f $$library || { echo "no library $$library"; exit 1; }; done

fast-ci-equiv: $(FAST_PLACED_NETLIST) $(FAST_EQUIV_LIBERTY)
	$(MAKE) --no-print-directory equiv $(FAST_SYNTH_VARS) EQUIV_NETLIST=$(FAST_PLACED_NETLIST) EQUIV_NAME=place \
	  EQUIV_LIBERTY=$(FAST_EQUIV_LIBERTY)

fast-ci-resets: $(FAST_PLACED_NETLIST)
	$(MAKE) --no-print-directory check-resets RESET_NETLIST=$(FAST_PLACED_NETLIST) RESET_SDC=$(FAST_SDC) \
	  CHECK_BUILD=$(FAST_CI_DIR)/checks

fast-ci-early: fast-place $(FAST_BUILD)/design.json
	signoff run signoff/lane_aggregator_fast.toml --early $(FAST_FLOW_BUILD)/place.def --out $(FAST_CI_DIR)/early

# sign-off of the grade, and the project's own checks on its final netlist and layout
FAST_FINAL_DEF := $(FAST_LAYOUT)/lane_aggregator.def
FAST_FINAL_NETLIST := $(FAST_LAYOUT)/lane_aggregator.v
FAST_CHECKS := $(FAST_BUILD)/checks/final
FAST_SIGNOFF_FLAGS ?=

.PHONY: fast-signoff fast-signoff-own
# the frozen check compares the grade with release 1.2's layout
fast-signoff: fast-views fast-sim $(ECO_LAYOUT)/lane_aggregator.def
	signoff run signoff/lane_aggregator_fast.toml $(FAST_SIGNOFF_FLAGS) --out build/signoff/lane_aggregator_fast
	$(MAKE) --no-print-directory fast-signoff-own

fast-signoff-own: $(FAST_SIM_DIR)/workload.log fast-check-macros fast-check-macros-bad
	$(MAKE) --no-print-directory check-targets CHECK_BUILD=$(FAST_CHECKS) TARGETS_DEF=$(FAST_FINAL_DEF) \
	  TARGETS_SPEF=$(FAST_LAYOUT)/lane_aggregator.spef TARGETS_SDC=$(FAST_SDC) \
	  TARGETS_NETLISTS="$(FAST_NETLIST) $(FAST_FINAL_NETLIST)" READ_PATH_LOGS=$(FAST_SIM_DIR)/workload.log
	$(MAKE) --no-print-directory check-views check-handoff-sdc CHECK_BUILD=$(FAST_CHECKS) VIEWS_DIR=$(FAST_VIEWS) \
	  VIEWS_DEF=$(FAST_FINAL_DEF) VIEWS_OWN_SDC=$(FAST_SDC)
	$(MAKE) --no-print-directory check-xprop CHECK_BUILD=$(FAST_CHECKS) XPROP_NETLIST=$(FAST_FINAL_NETLIST) \
	  CHECK_RTL="$(FAST_RTL)"
	$(MAKE) --no-print-directory check-scan CHECK_BUILD=$(FAST_CHECKS) SCAN_DEF=$(FAST_FINAL_DEF) \
	  SCAN_REPORT=$(FAST_FLOW_BUILD)/reports/scan_chains.txt
	$(MAKE) --no-print-directory check-resets CHECK_BUILD=$(FAST_CHECKS) RESET_NETLIST=$(FAST_FINAL_NETLIST) \
	  RESET_SDC=$(FAST_SDC)

# the grade's macros in release 1.2's places, names, masters and orientations
FAST_MACRO_CHECK = python3 $(FAST_DIR)/macro_places.py --reference $(ECO_LAYOUT)/lane_aggregator.def

.PHONY: fast-check-macros fast-check-macros-bad
fast-check-macros: $(FAST_FINAL_DEF) $(ECO_LAYOUT)/lane_aggregator.def
	$(FAST_MACRO_CHECK) --def $(FAST_FINAL_DEF)

# the check must fail on a copy whose lane 0 bank 0 payload macro is one
# row higher
fast-check-macros-bad: $(FAST_FINAL_DEF) $(ECO_LAYOUT)/lane_aggregator.def
	mkdir -p $(FAST_CHECKS)/macros_bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"(u_bank0_lo\.u_macro fakeram_256x64 \+ FIXED \( \d+ )(\d+)", \
	    lambda m: m.group(1) + str(int(m.group(2)) + 270), text, count=1), end="")' \
	  $(FAST_FINAL_DEF) > $(FAST_CHECKS)/macros_bad/lane_aggregator.def
	! cmp -s $(FAST_FINAL_DEF) $(FAST_CHECKS)/macros_bad/lane_aggregator.def
	! $(FAST_MACRO_CHECK) --def $(FAST_CHECKS)/macros_bad/lane_aggregator.def > $(FAST_CHECKS)/macros_bad/check.log
	grep '^FAIL .*u_bank0_lo.u_macro is ' $(FAST_CHECKS)/macros_bad/check.log
	@echo "macro places bad input: PASS, the check failed on it"

# DRC of the grade's GDS under further draws of the sign-off command's
# windows, with the seeds taken in order from 1
FAST_DRC_SEEDS ?= 1 2 3 4 5 6
FAST_DRC_CORES ?= 6
FAST_DRC_RUNS = $(sort $(wildcard build/signoff/lane_aggregator_fast/drc build/signoff/fast_drc_*/drc))

.PHONY: fast-drc-seeds fast-drc-windows
fast-drc-seeds: $(FAST_LAYOUT)/lane_aggregator.gds $(FAST_BUILD)/design.json
	for seed in $(FAST_DRC_SEEDS); do \
	  signoff run signoff/lane_aggregator_fast.toml --only drc --seed $$seed -j $(FAST_DRC_CORES) \
	    --out build/signoff/fast_drc_$$seed || exit 1; \
	done

# the windows that those runs and the grade's sign-off run drew, against the
# die. It fails while a window has not been drawn.
fast-drc-windows: $(FAST_FINAL_DEF) fast/drc_windows.py
	$${PYTHON_EXE:-python3} fast/drc_windows.py --def $(FAST_FINAL_DEF) --out $(FAST_BUILD)/drc_windows.json \
	  $(FAST_DRC_RUNS) | tee $(FAST_BUILD)/drc_windows.txt

# a picture of the grade's layout for its run record, drawn as the README's
FAST_PICTURE := runs/13_layout_fast.png

.PHONY: fast-picture
fast-picture: $(FAST_FINAL_DEF) $(FLOW_DIR)/picture.tcl
	FLOW_PICTURE_DEF=$(FAST_FINAL_DEF) FLOW_PICTURE=$(FAST_PICTURE) FLOW_BUILD=$(FAST_FLOW_BUILD) \
	FLOW_PICTURE_WIDTH=$(FLOW_PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui $(FLOW_DIR)/picture.tcl > $(FAST_FLOW_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(FAST_FLOW_BUILD)/logs/picture.log; exit 1; }
