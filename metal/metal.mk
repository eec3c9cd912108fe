# release 1.5: LOCK_LOST, made in metal alone on release 1.4's routed database
METAL_DIR := metal
METAL_BUILD := build/metal
METAL_SRC := $(METAL_BUILD)/src
METAL_START := $(METAL_BUILD)/start
METAL_FLOW := $(METAL_BUILD)/flow
METAL_LAYOUT := $(METAL_BUILD)/layout
METAL_VIEWS := $(METAL_BUILD)/views
METAL_CHECKS := $(METAL_BUILD)/checks
METAL_SYNTH_NETLIST := $(METAL_BUILD)/synth/lane_aggregator.v

# release 1.5's patches, after release 1.2's two and in this order, on a copy in
# the level's own build folder. Release 1.2's rules build the copy, its
# synthesis and its bench runs with the folder and the list given here.
METAL_PATCHES := $(ECO_PATCHES) $(ECO_DIR)/lock_lost_rtl.patch $(ECO_DIR)/lock_lost_bench.patch
METAL_ECO_VARS = ECO_BUILD=$(METAL_BUILD) ECO_PATCHES="$(METAL_PATCHES)"
METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_SRC)/design.json"))["files"]))')

# the inner make builds the same files by release 1.2's rules, so it reads
# none of the rules below
ifneq ($(ECO_BUILD),$(METAL_BUILD))
.PHONY: metal-src metal-synth metal-sim metal-sim-runs
metal-src: $(METAL_SRC)/design.json
metal-synth: $(METAL_SYNTH_NETLIST)

$(METAL_SRC)/design.json: FORCE
	$(MAKE) --no-print-directory eco-src $(METAL_ECO_VARS)

$(METAL_SYNTH_NETLIST): $(METAL_SRC)/design.json FORCE
	$(MAKE) --no-print-directory eco-synth $(METAL_ECO_VARS)

metal-sim: $(METAL_SRC)/design.json
	$(MAKE) --no-print-directory eco-sim $(METAL_ECO_VARS)

metal-sim-runs: $(METAL_SRC)/design.json
	$(MAKE) --no-print-directory eco-sim-runs $(METAL_ECO_VARS) ECO_SIM_RUNS="$(METAL_SIM_RUNS)"

# the runs that end in LOCK_LOST steps, on copies of the patched design with
# one fault each. Every such run must fail on the dropped set and on the clear
# by any write.
METAL_NEW_RUNS := two_lanes lock_thresholds marker_faults core_reset apb_reset
METAL_SET_FAULT := tests/cases/lock_lost_set_dropped.patch
METAL_CLEAR_FAULT := tests/cases/lock_lost_clear_any_write.patch

define metal_bad_runs
	mkdir -p $(METAL_BUILD)/sim_$(1)
	cp $(METAL_SRC)/rtl/control_registers.sv $(METAL_BUILD)/sim_$(1)/control_registers.sv
	patch --quiet --forward --reject-file=- $(METAL_BUILD)/sim_$(1)/control_registers.sv $(2)
	sed -e 's|^$(METAL_SRC)/rtl/control_registers\.sv$$|$(METAL_BUILD)/sim_$(1)/control_registers.sv|' \
	  $(METAL_SRC)/bench.f > $(METAL_BUILD)/sim_$(1)/bench.f
	grep -qx '$(METAL_BUILD)/sim_$(1)/control_registers.sv' $(METAL_BUILD)/sim_$(1)/bench.f \
	  || { echo "$(METAL_SRC)/bench.f does not list rtl/control_registers.sv"; exit 1; }
	for run in $(3); do \
	  status=0; \
	  $(call simulate,$(METAL_BUILD)/sim_$(1)/bench.f,lane_aggregator_tb) +test=$$run \
	    > $(METAL_BUILD)/sim_$(1)/$$run.log 2>&1 || status=$$?; \
	  if grep -q '^BENCH PASS' $(METAL_BUILD)/sim_$(1)/$$run.log || [ $$status -eq 0 ]; then \
	    echo "$$run passed with $(2) applied"; exit 1; \
	  fi; \
	  grep -q '^BENCH FAIL' $(METAL_BUILD)/sim_$(1)/$$run.log \
	    || { tail -n 20 $(METAL_BUILD)/sim_$(1)/$$run.log; echo "$$run did not end in BENCH FAIL"; exit 1; }; \
	  grep -m 1 '^ERROR .*0x010' $(METAL_BUILD)/sim_$(1)/$$run.log \
	    || { grep -m 3 '^ERROR' $(METAL_BUILD)/sim_$(1)/$$run.log; echo "$$run failed, but on no STATUS read"; exit 1; }; \
	done
	@echo "$(2): every run listed failed on a STATUS read"
endef

.PHONY: metal-sim-bad metal-sim-bad-set metal-sim-bad-clear
metal-sim-bad: metal-sim-bad-set metal-sim-bad-clear

metal-sim-bad-set: $(METAL_SRC)/design.json $(METAL_SET_FAULT)
	$(call metal_bad_runs,bad_set,$(METAL_SET_FAULT),$(METAL_NEW_RUNS))

metal-sim-bad-clear: $(METAL_SRC)/design.json $(METAL_CLEAR_FAULT)
	$(call metal_bad_runs,bad_clear,$(METAL_CLEAR_FAULT),$(METAL_NEW_RUNS))

# mutants of the new logic, each on a copy of the patched design. A mutant is
# killed when a run ends in BENCH FAIL; one that every run passes survives and
# fails the target.
METAL_MUTANTS := tests/cases/lock_lost_mutants.tsv
METAL_MUTANT_RUNS := $(METAL_NEW_RUNS) workload registers_parity

.PHONY: metal-mutants
metal-mutants: $(METAL_SRC)/design.json $(METAL_MUTANTS) $(METAL_DIR)/mutate.py
	rm -rf $(METAL_BUILD)/mutants
	mkdir -p $(METAL_BUILD)/mutants
	survivors=0; \
	for name in $$(python3 $(METAL_DIR)/mutate.py $(METAL_MUTANTS)); do \
	  dir=$(METAL_BUILD)/mutants/$$name; \
	  mkdir -p $$dir; \
	  python3 $(METAL_DIR)/mutate.py $(METAL_MUTANTS) $$name $(METAL_SRC)/rtl/control_registers.sv \
	    $$dir/control_registers.sv || exit 1; \
	  sed -e "s|^$(METAL_SRC)/rtl/control_registers\.sv\$$|$$dir/control_registers.sv|" $(METAL_SRC)/bench.f > $$dir/bench.f; \
	  grep -qx "$$dir/control_registers.sv" $$dir/bench.f || { echo "$$dir/bench.f lists no mutated copy"; exit 1; }; \
	  killer=; \
	  for run in $(METAL_MUTANT_RUNS); do \
	    $(call simulate,$$dir/bench.f,lane_aggregator_tb) +test=$$run > $$dir/$$run.log 2>&1 || true; \
	    if grep -q '^BENCH FAIL' $$dir/$$run.log; then killer=$$run; break; fi; \
	    grep -q '^BENCH PASS' $$dir/$$run.log || { tail -n 20 $$dir/$$run.log; echo "$$name: $$run did not run"; exit 1; }; \
	  done; \
	  if [ -n "$$killer" ]; then \
	    echo "killed   $$name, by $$killer: $$(grep -m 1 '^ERROR' $$dir/$$killer.log)"; \
	  else \
	    echo "SURVIVED $$name"; \
	    survivors=$$((survivors + 1)); \
	  fi; \
	done; \
	[ $$survivors -eq 0 ] || { echo "$$survivors mutants of the new logic survived"; exit 1; }
	@echo "mutants of the new logic: every one killed"

# a copy of release 1.4's final database and chain report, as make spare-layout
# builds them
$(eval $(call content_stamp,$(METAL_BUILD)/stamps/start.sha,$(SPARE_FLOW)/spares.odb $(SPARE_LAYOUT)/scan_chains.txt))
$(METAL_START)/lane_aggregator.odb: $(METAL_BUILD)/stamps/start.sha
	mkdir -p $(METAL_START)
	cp $(SPARE_FLOW)/spares.odb $@
	cp $(SPARE_LAYOUT)/scan_chains.txt $(METAL_START)/scan_chains.txt

# the change: spares joined, scan stitched, touched nets routed again
$(eval $(call content_stamp,$(METAL_FLOW)/stamps/lock_lost.sha,$(METAL_START)/lane_aggregator.odb $(FLOW_COMMON) \
  $(METAL_DIR)/lock_lost.tcl $(METAL_DIR)/settings.tcl))
$(METAL_FLOW)/lock_lost.odb: $(METAL_FLOW)/stamps/lock_lost.sha
	@mkdir -p $(METAL_FLOW)/logs $(METAL_FLOW)/reports
	METAL_START_DB=$(METAL_START)/lane_aggregator.odb METAL_START_CHAINS=$(METAL_START)/scan_chains.txt \
	FLOW_BUILD=$(METAL_FLOW) \
	  $(PNR) $(METAL_DIR)/lock_lost.tcl > $(METAL_FLOW)/logs/lock_lost.log 2>&1 \
	  || { tail -n 40 $(METAL_FLOW)/logs/lock_lost.log; exit 1; }
	sed -n '/^spares used/,/^response inputs/p' $(METAL_FLOW)/reports/lock_lost.txt
	tail -n 1 $(METAL_FLOW)/reports/lock_lost.txt
	cat $(METAL_FLOW)/reports/metal_slacks.txt

# layout with its netlist, parasitics and chain report
.PHONY: metal-layout
metal-layout: $(METAL_LAYOUT)/lane_aggregator.gds

$(METAL_LAYOUT)/lane_aggregator.def: $(METAL_FLOW)/lock_lost.odb
	mkdir -p $(METAL_LAYOUT)
	cp $(METAL_FLOW)/lock_lost.def $@
	cp $(METAL_FLOW)/lock_lost.v $(METAL_LAYOUT)/lane_aggregator.v
	cp $(METAL_FLOW)/lock_lost.spef $(METAL_LAYOUT)/lane_aggregator.spef
	cp $(METAL_FLOW)/reports/scan_chains.txt $(METAL_LAYOUT)/scan_chains.txt

$(METAL_LAYOUT)/lane_aggregator.v $(METAL_LAYOUT)/lane_aggregator.spef $(METAL_LAYOUT)/scan_chains.txt: \
  $(METAL_LAYOUT)/lane_aggregator.def

$(METAL_LAYOUT)/lane_aggregator.gds: $(METAL_LAYOUT)/lane_aggregator.def $(FLOW_DIR)/gds.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py -rd def_file=$< -rd gds_file=$@ \
	  > $(METAL_FLOW)/logs/gds.log 2>&1 || { tail -n 20 $(METAL_FLOW)/logs/gds.log; exit 1; }

# hand-off views, by the release's rules in a folder of their own
METAL_VIEW_SETTINGS = VIEW_DIR=$(METAL_VIEWS) VIEW_DEF=$(METAL_LAYOUT)/lane_aggregator.def \
  VIEW_SPEF=$(METAL_LAYOUT)/lane_aggregator.spef HANDOFF_DIR=$(METAL_FLOW)/handoff FLOW_BUILD=$(METAL_FLOW)

.PHONY: metal-views
metal-views: $(METAL_LAYOUT)/lane_aggregator.gds
	$(MAKE) --no-print-directory $(METAL_VIEW_SETTINGS) \
	  $(foreach corner,$(VIEW_CORNERS),$(METAL_VIEWS)/lane_aggregator_$(corner).lib) \
	  $(foreach mode,$(VIEW_MODES),$(METAL_VIEWS)/lane_aggregator_$(mode).sdc)
	cp $(METAL_LAYOUT)/lane_aggregator.v $(METAL_LAYOUT)/lane_aggregator.spef $(METAL_LAYOUT)/lane_aggregator.gds \
	  $(METAL_VIEWS)/

# the spare check, with the spares that the change used taken out of the tie
# and open-output rules and put on a chain
METAL_SPARE_CHECK = $${PYTHON_EXE:-python3} $(SPARE_DIR)/spare_check.py --def $(METAL_LAYOUT)/lane_aggregator.def \
  --chains $(METAL_LAYOUT)/scan_chains.txt --reach $(SPARE_FLOW)/reports/spare_reach.txt \
  --used $(METAL_FLOW)/reports/lock_lost.txt

.PHONY: metal-check-spares metal-check-spares-bad metal-check-scan metal-check-scan-bad metal-equiv
metal-check-spares: $(METAL_LAYOUT)/lane_aggregator.def $(SPARE_DIR)/spare_check.py
	$(METAL_SPARE_CHECK) --netlist $(METAL_LAYOUT)/lane_aggregator.v

# the check must still fail on a netlist in which an unused spare NAND2 takes a
# live net in place of its tie
metal-check-spares-bad: $(METAL_LAYOUT)/lane_aggregator.def $(SPARE_DIR)/spare_check.py
	mkdir -p $(METAL_CHECKS)/spares_bad
	! grep -q ' spare_c03_nand2_0 ' $(METAL_FLOW)/reports/lock_lost.txt
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  start = text.index("spare_c03_nand2_0 ("); end = text.index(";", start); \
	  live = re.search(r"\.D\(([^)]+)\)", text[text.index("u_controller.aligned"):]).group(1); \
	  sys.stdout.write(text[:start] + re.sub(r"\.A\([^)]*\)", ".A(" + live + ")", text[start:end], count=1) + text[end:])' \
	  $(METAL_LAYOUT)/lane_aggregator.v > $(METAL_CHECKS)/spares_bad/lane_aggregator.v
	! cmp -s $(METAL_LAYOUT)/lane_aggregator.v $(METAL_CHECKS)/spares_bad/lane_aggregator.v
	! $(METAL_SPARE_CHECK) --netlist $(METAL_CHECKS)/spares_bad/lane_aggregator.v > $(METAL_CHECKS)/spares_bad/check.log
	grep '^FAIL spare_c03_nand2_0/A ' $(METAL_CHECKS)/spares_bad/check.log
	@echo "spare check bad input: PASS, the check failed on it"

# the floorplan and scan check on the final layout: no chain may mix clocks
metal-check-scan: $(METAL_LAYOUT)/lane_aggregator.def
	mkdir -p $(METAL_CHECKS)
	CHECK_DEF=$< CHECK_STAGE=final $(PNR) $(CHECKS_DIR)/floorplan_check.tcl > $(METAL_CHECKS)/floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|floorplan check)' $(METAL_CHECKS)/floorplan.log; exit 1; }
	grep -E '^core |^floorplan check' $(METAL_CHECKS)/floorplan.log

# the check must fail on a copy whose first new flop is clocked from a leaf
# of apb_pclk, so that its chain mixes the clocks
metal-check-scan-bad: $(METAL_LAYOUT)/lane_aggregator.def
	mkdir -p $(METAL_CHECKS)/scan_bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  flop = re.search(r"^  (spare_g\d+_flop_\d+) into chain", open(sys.argv[2]).read(), re.M).group(1); \
	  pin = "( " + flop + " CLK )"; \
	  nets = text.index("\nNETS"); \
	  assert text.count(pin) == 1, pin; \
	  text = text.replace(pin, ""); \
	  leaf = re.compile(r"^\s*- (clknet_leaf_\d+_apb_pclk) ", re.M).search(text, nets); \
	  sys.stdout.write(text[:leaf.end()] + pin + " " + text[leaf.end():])' \
	  $< $(METAL_FLOW)/reports/lock_lost.txt > $(METAL_CHECKS)/scan_bad/lane_aggregator.def
	! CHECK_DEF=$(METAL_CHECKS)/scan_bad/lane_aggregator.def CHECK_STAGE=final \
	  $(PNR) $(CHECKS_DIR)/floorplan_check.tcl > $(METAL_CHECKS)/scan_bad/floorplan.log 2>&1
	grep -E '^FAIL: chain [0-9]+ has [0-9]+ flops on clocks .*apb_pclk' $(METAL_CHECKS)/scan_bad/floorplan.log
	@echo "floorplan and scan check bad input: PASS, the check failed on it"

# the layout's netlist against the patched RTL, in the equivalence tool. The
# used spare flops keep their spare names, under which the tool found no
# relation with the RTL's registers in 1,296 s. So the proof goes in two steps:
# the patched RTL against a copy of the netlist in which those three flops
# carry the RTL's register names, and that copy against the netlist. The
# release flow keeps its own netlist, since the inner make's synthesis folder
# would otherwise become the flow's input.
METAL_NAMED_NETLIST := $(METAL_BUILD)/layout/lane_aggregator_named.v
METAL_EQUIV_VARS = SYNTH_DIR=$(METAL_BUILD)/synth SYNTH_RTL="$(METAL_RTL)" FLOW_NETLIST=$(FLOW_NETLIST)

$(METAL_NAMED_NETLIST): $(METAL_LAYOUT)/lane_aggregator.v $(METAL_SYNTH_NETLIST) $(METAL_DIR)/name_registers.py
	python3 $(METAL_DIR)/name_registers.py --report $(METAL_FLOW)/reports/lock_lost.txt --synth $(METAL_SYNTH_NETLIST) \
	  $(METAL_LAYOUT)/lane_aggregator.v $@

metal-equiv: $(METAL_NAMED_NETLIST)
	$(MAKE) --no-print-directory equiv $(METAL_EQUIV_VARS) EQUIV_NETLIST=$(METAL_NAMED_NETLIST) EQUIV_NAME=layout_named
	$(MAKE) --no-print-directory equiv-netlists $(METAL_EQUIV_VARS) EQUIV_GOLDEN=$(METAL_NAMED_NETLIST) \
	  EQUIV_NETLIST=$(METAL_LAYOUT)/lane_aggregator.v EQUIV_NAME=layout \
	  EQUIV_BOXES=$(METAL_BUILD)/synth/equiv_layout_named/reference.v.boxes

# the project's own checks on the final netlist and layout
METAL_OWN = CHECK_BUILD=$(METAL_CHECKS)/final

.PHONY: metal-signoff-own
metal-signoff-own: metal-check-spares metal-check-spares-bad metal-check-scan metal-check-scan-bad metal-equiv
	$(MAKE) --no-print-directory check-targets $(METAL_OWN) TARGETS_DEF=$(METAL_LAYOUT)/lane_aggregator.def \
	  TARGETS_SPEF=$(METAL_LAYOUT)/lane_aggregator.spef \
	  TARGETS_NETLISTS="$(METAL_SYNTH_NETLIST) $(METAL_LAYOUT)/lane_aggregator.v" \
	  READ_PATH_LOGS=$(METAL_BUILD)/sim/workload.log
	$(MAKE) --no-print-directory check-views check-handoff-sdc $(METAL_OWN) VIEWS_DIR=$(METAL_VIEWS) \
	  VIEWS_DEF=$(METAL_LAYOUT)/lane_aggregator.def
	$(MAKE) --no-print-directory check-xprop $(METAL_OWN) XPROP_NETLIST=$(METAL_LAYOUT)/lane_aggregator.v \
	  CHECK_RTL="$(METAL_RTL)"
	$(MAKE) --no-print-directory check-scan $(METAL_OWN) SCAN_DEF=$(METAL_LAYOUT)/lane_aggregator.def \
	  SCAN_REPORT=$(METAL_LAYOUT)/scan_chains.txt
	$(MAKE) --no-print-directory check-resets $(METAL_OWN) RESET_NETLIST=$(METAL_LAYOUT)/lane_aggregator.v

# sign-off of release 1.5, with its own bench runs
METAL_SIGNOFF_FLAGS ?=

.PHONY: metal-signoff
metal-signoff: metal-views metal-sim $(METAL_SYNTH_NETLIST)
	mkdir -p $(METAL_CHECKS)
	signoff run signoff/lane_aggregator_metal.toml $(METAL_SIGNOFF_FLAGS) --out build/signoff/lane_aggregator_metal
	$(MAKE) --no-print-directory metal-signoff-own

# DRC of the GDS under further draws of the sign-off command's windows, with
# the seeds taken in order from 1, and the windows that the change touched
# against those that the runs drew
METAL_DRC_SEEDS ?= 1 2 3 4 5 6
METAL_DRC_CORES ?= 4
METAL_DRC_RUNS = $(sort $(wildcard build/signoff/lane_aggregator_metal/drc build/signoff/metal_drc_*/drc))

.PHONY: metal-drc-seeds metal-drc-windows
metal-drc-seeds: $(METAL_DRC_SEEDS:%=metal-drc-seed-%)

metal-drc-seed-%: $(METAL_LAYOUT)/lane_aggregator.gds $(METAL_SRC)/design.json
	signoff run signoff/lane_aggregator_metal.toml --only drc --seed $* -j $(METAL_DRC_CORES) \
	  --out build/signoff/metal_drc_$*

metal-drc-windows: $(METAL_LAYOUT)/lane_aggregator.def $(SPARE_LAYOUT)/lane_aggregator.def
	$${PYTHON_EXE:-python3} $(ECO_DIR)/drc_windows.py --start $(SPARE_LAYOUT)/lane_aggregator.def --eco $< \
	  --report $(METAL_FLOW)/reports/lock_lost.txt $(METAL_DRC_RUNS) | tee $(METAL_FLOW)/reports/drc_windows.txt

# continuous integration: release 1.5's design file, its bench's short runs
# with the faults, and, since the level is not placed in CI, its constraints
# on the patched copy's synthesized netlist
METAL_CI_DIR := build/signoff/ci/metal
METAL_SIM_LONG := counter_saturation

.PHONY: metal-ci metal-ci-design metal-ci-sim metal-ci-early
metal-ci: metal-ci-design metal-ci-sim metal-ci-early

metal-ci-design: $(METAL_SRC)/design.json
	signoff run signoff/lane_aggregator_metal.toml --only lock,design --out $(METAL_CI_DIR)/design

metal-ci-sim: $(METAL_SRC)/design.json
	$(MAKE) --no-print-directory metal-sim-runs \
	  METAL_SIM_RUNS="$$(python3 -c 'import json, sys; print(" ".join(a.split("=")[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"] if a.split("=")[1] != sys.argv[2]))' $(METAL_SRC)/design.json $(METAL_SIM_LONG))"
	$(MAKE) --no-print-directory metal-sim-bad

metal-ci-early: $(METAL_SYNTH_NETLIST)
	signoff run signoff/lane_aggregator_metal.toml --early $(METAL_SYNTH_NETLIST) --out $(METAL_CI_DIR)/early
endif
