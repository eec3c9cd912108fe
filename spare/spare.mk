# release 1.4: spare cells in release 1.2's base layers, as an ECO on its
# routed database
SPARE_DIR := spare
SPARE_BUILD := build/spare
SPARE_START := $(SPARE_BUILD)/start
SPARE_FLOW := $(SPARE_BUILD)/flow
SPARE_LAYOUT := $(SPARE_BUILD)/layout
SPARE_VIEWS := $(SPARE_BUILD)/views
SPARE_CHECKS := $(SPARE_BUILD)/checks

# a copy of release 1.2's final database, as make eco-layout builds it
$(eval $(call content_stamp,$(SPARE_BUILD)/stamps/start.sha,$(ECO_FLOW)/fill_max.odb $(ECO_FLOW)/fill_max.spef))
$(SPARE_START)/lane_aggregator.odb: $(SPARE_BUILD)/stamps/start.sha
	mkdir -p $(SPARE_START)
	cp $(ECO_FLOW)/fill_max.odb $@
	cp $(ECO_FLOW)/fill_max.spef $(SPARE_START)/lane_aggregator.spef

# reach trial: the delay that a detour through a spare adds, by distance
$(eval $(call content_stamp,$(SPARE_FLOW)/stamps/reach.sha,$(SPARE_START)/lane_aggregator.odb $(FLOW_COMMON) \
  $(SPARE_DIR)/reach.tcl $(SPARE_DIR)/settings.tcl))
$(SPARE_FLOW)/reports/reach.txt: $(SPARE_FLOW)/stamps/reach.sha
	@mkdir -p $(SPARE_FLOW)/logs $(SPARE_FLOW)/reports
	SPARE_START_DB=$(SPARE_START)/lane_aggregator.odb FLOW_BUILD=$(SPARE_FLOW) \
	  $(PNR) $(SPARE_DIR)/reach.tcl > $(SPARE_FLOW)/logs/reach.log 2>&1 \
	  || { tail -n 40 $(SPARE_FLOW)/logs/reach.log; exit 1; }
	cat $@

# the spare stage: placement, ties, clocks, route and fill
$(eval $(call content_stamp,$(SPARE_FLOW)/stamps/spares.sha,$(SPARE_START)/lane_aggregator.odb $(FLOW_COMMON) \
  $(SPARE_FLOW)/reports/reach.txt $(SPARE_DIR)/spares.tcl $(SPARE_DIR)/settings.tcl))
$(SPARE_FLOW)/spares.odb: $(SPARE_FLOW)/stamps/spares.sha
	@mkdir -p $(SPARE_FLOW)/logs $(SPARE_FLOW)/reports
	SPARE_START_DB=$(SPARE_START)/lane_aggregator.odb SPARE_START_SPEF=$(SPARE_START)/lane_aggregator.spef \
	SPARE_REACH=$(SPARE_FLOW)/reports/reach.txt FLOW_BUILD=$(SPARE_FLOW) \
	  $(PNR) $(SPARE_DIR)/spares.tcl > $(SPARE_FLOW)/logs/spares.log 2>&1 \
	  || { tail -n 40 $(SPARE_FLOW)/logs/spares.log; exit 1; }
	sed -n '/^cells added/,/^nets routed again/p' $(SPARE_FLOW)/reports/spares.txt
	cat $(SPARE_FLOW)/reports/spare_slacks.txt

# layout with its netlist and parasitics
# no spare flop joins a chain, so release 1.2's chain report stands
.PHONY: spare-layout
spare-layout: $(SPARE_LAYOUT)/lane_aggregator.gds

$(SPARE_LAYOUT)/lane_aggregator.def: $(SPARE_FLOW)/spares.odb $(ECO_LAYOUT)/scan_chains.txt
	mkdir -p $(SPARE_LAYOUT)
	cp $(SPARE_FLOW)/spares.def $@
	cp $(SPARE_FLOW)/spares.v $(SPARE_LAYOUT)/lane_aggregator.v
	cp $(SPARE_FLOW)/spares.spef $(SPARE_LAYOUT)/lane_aggregator.spef
	cp $(ECO_LAYOUT)/scan_chains.txt $(SPARE_LAYOUT)/scan_chains.txt

$(SPARE_LAYOUT)/lane_aggregator.v $(SPARE_LAYOUT)/lane_aggregator.spef $(SPARE_LAYOUT)/scan_chains.txt: \
  $(SPARE_LAYOUT)/lane_aggregator.def

$(SPARE_LAYOUT)/lane_aggregator.gds: $(SPARE_LAYOUT)/lane_aggregator.def $(FLOW_DIR)/gds.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py -rd def_file=$< -rd gds_file=$@ \
	  > $(SPARE_FLOW)/logs/gds.log 2>&1 || { tail -n 20 $(SPARE_FLOW)/logs/gds.log; exit 1; }

# hand-off views, by the release's rules in a folder of their own
SPARE_VIEW_SETTINGS = VIEW_DIR=$(SPARE_VIEWS) VIEW_DEF=$(SPARE_LAYOUT)/lane_aggregator.def \
  VIEW_SPEF=$(SPARE_LAYOUT)/lane_aggregator.spef HANDOFF_DIR=$(SPARE_FLOW)/handoff FLOW_BUILD=$(SPARE_FLOW)

.PHONY: spare-views
spare-views: $(SPARE_LAYOUT)/lane_aggregator.gds
	$(MAKE) --no-print-directory $(SPARE_VIEW_SETTINGS) \
	  $(foreach corner,$(VIEW_CORNERS),$(SPARE_VIEWS)/lane_aggregator_$(corner).lib) \
	  $(foreach mode,$(VIEW_MODES),$(SPARE_VIEWS)/lane_aggregator_$(mode).sdc)
	cp $(SPARE_LAYOUT)/lane_aggregator.v $(SPARE_LAYOUT)/lane_aggregator.spef $(SPARE_LAYOUT)/lane_aggregator.gds \
	  $(SPARE_VIEWS)/

# the spare check: cells by type and region, ties, open outputs and reach
SPARE_CHECK = $${PYTHON_EXE:-python3} $(SPARE_DIR)/spare_check.py --def $(SPARE_LAYOUT)/lane_aggregator.def \
  --chains $(SPARE_LAYOUT)/scan_chains.txt --reach $(SPARE_FLOW)/reports/spare_reach.txt

.PHONY: spare-check spare-check-bad
spare-check: $(SPARE_LAYOUT)/lane_aggregator.def $(SPARE_DIR)/spare_check.py
	$(SPARE_CHECK) --netlist $(SPARE_LAYOUT)/lane_aggregator.v

# the check must fail on a netlist in which a spare NAND2 takes a live net
# in place of its tie
spare-check-bad: $(SPARE_LAYOUT)/lane_aggregator.def $(SPARE_DIR)/spare_check.py
	mkdir -p $(SPARE_CHECKS)/bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  start = text.index("spare_c03_nand2_0 ("); end = text.index(";", start); \
	  live = re.search(r"\.D\(([^)]+)\)", text[text.index("u_controller.aligned"):]).group(1); \
	  sys.stdout.write(text[:start] + re.sub(r"\.A\([^)]*\)", ".A(" + live + ")", text[start:end], count=1) + text[end:])' \
	  $(SPARE_LAYOUT)/lane_aggregator.v > $(SPARE_CHECKS)/bad/lane_aggregator.v
	! cmp -s $(SPARE_LAYOUT)/lane_aggregator.v $(SPARE_CHECKS)/bad/lane_aggregator.v
	! $(SPARE_CHECK) --netlist $(SPARE_CHECKS)/bad/lane_aggregator.v > $(SPARE_CHECKS)/bad/check.log
	grep '^FAIL spare_c03_nand2_0/A ' $(SPARE_CHECKS)/bad/check.log
	@echo "spare check bad input: PASS, the check failed on it"

# the project's own checks on the final netlist and layout
SPARE_OWN = CHECK_BUILD=$(SPARE_CHECKS)/final

.PHONY: spare-signoff-own
spare-signoff-own: spare-check spare-check-bad
	$(MAKE) --no-print-directory check-targets $(SPARE_OWN) TARGETS_DEF=$(SPARE_LAYOUT)/lane_aggregator.def \
	  TARGETS_SPEF=$(SPARE_LAYOUT)/lane_aggregator.spef \
	  TARGETS_NETLISTS="$(ECO_SYNTH_NETLIST) $(SPARE_LAYOUT)/lane_aggregator.v" READ_PATH_LOGS=$(ECO_BUILD)/sim/workload.log
	$(MAKE) --no-print-directory check-views check-handoff-sdc $(SPARE_OWN) VIEWS_DIR=$(SPARE_VIEWS) \
	  VIEWS_DEF=$(SPARE_LAYOUT)/lane_aggregator.def
	$(MAKE) --no-print-directory check-xprop $(SPARE_OWN) XPROP_NETLIST=$(SPARE_LAYOUT)/lane_aggregator.v \
	  CHECK_RTL="$(ECO_RTL_FILES)"
	$(MAKE) --no-print-directory check-scan $(SPARE_OWN) SCAN_DEF=$(SPARE_LAYOUT)/lane_aggregator.def \
	  SCAN_REPORT=$(SPARE_LAYOUT)/scan_chains.txt
	$(MAKE) --no-print-directory check-resets $(SPARE_OWN) RESET_NETLIST=$(SPARE_LAYOUT)/lane_aggregator.v

# sign-off of release 1.4, with release 1.2's bench runs
SPARE_SIGNOFF_FLAGS ?=

.PHONY: spare-signoff
spare-signoff: spare-views eco-sim
	signoff run signoff/lane_aggregator_spare.toml $(SPARE_SIGNOFF_FLAGS) --out build/signoff/lane_aggregator_spare
	$(MAKE) --no-print-directory spare-signoff-own

# DRC of the GDS under further draws of the sign-off command's windows, with
# the seeds taken in order from 1, and the windows that the spares touched
# against those that the runs drew
SPARE_DRC_SEEDS ?= 1 2 3 4 5 6
SPARE_DRC_CORES ?= 4
SPARE_DRC_RUNS = $(sort $(wildcard build/signoff/lane_aggregator_spare/drc build/signoff/spare_drc_*/drc))

.PHONY: spare-drc-seeds spare-drc-windows
spare-drc-seeds: $(SPARE_DRC_SEEDS:%=spare-drc-seed-%)

# one seed a target, so that make -j runs them side by side
spare-drc-seed-%: $(SPARE_LAYOUT)/lane_aggregator.gds $(ECO_SRC)/design.json
	signoff run signoff/lane_aggregator_spare.toml --only drc --seed $* -j $(SPARE_DRC_CORES) \
	  --out build/signoff/spare_drc_$*

spare-drc-windows: $(SPARE_LAYOUT)/lane_aggregator.def $(ECO_LAYOUT)/lane_aggregator.def
	$${PYTHON_EXE:-python3} $(ECO_DIR)/drc_windows.py --start $(ECO_LAYOUT)/lane_aggregator.def --eco $< \
	  --report $(SPARE_FLOW)/reports/spares.txt $(SPARE_DRC_RUNS) | tee $(SPARE_FLOW)/reports/drc_windows.txt

# continuous integration: release 1.4's design file and, since the level is
# not placed in CI, its constraints on release 1.2's synthesized netlist
SPARE_CI_DIR := build/signoff/ci/spare

.PHONY: spare-ci spare-ci-design spare-ci-early
spare-ci: spare-ci-design spare-ci-early

spare-ci-design: $(ECO_SRC)/design.json
	signoff run signoff/lane_aggregator_spare.toml --only lock,design --out $(SPARE_CI_DIR)/design

spare-ci-early: $(ECO_SYNTH_NETLIST)
	signoff run signoff/lane_aggregator_spare.toml --early $(ECO_SYNTH_NETLIST) --out $(SPARE_CI_DIR)/early

# a picture of the spares for the run record: control clusters, datapath
# clusters and flop groups in three colours over the routed block
SPARE_PICTURE := runs/16_layout_spare.png

.PHONY: spare-picture
spare-picture: $(SPARE_LAYOUT)/lane_aggregator.def $(SPARE_DIR)/picture.tcl
	FLOW_PICTURE_DEF=$< FLOW_PICTURE=$(SPARE_PICTURE) SPARE_REACH_REPORT=$(SPARE_FLOW)/reports/spares.txt \
	FLOW_PICTURE_WIDTH=$(FLOW_PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui $(SPARE_DIR)/picture.tcl > $(SPARE_FLOW)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(SPARE_FLOW)/logs/picture.log; exit 1; }
