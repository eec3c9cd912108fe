# tool commands
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS ?= 4

# synthesis
CROSSBAR_BLOCKS ?= 3
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/lane_aggregator.v
SYNTH_SDC := constraints/lane_aggregator_func.sdc
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := tools/synth.tcl $(SYNTH_SDC) design.json $(SYNTH_RTL)

.PHONY: synth synth-widths equiv

synth: $(SYNTH_NETLIST)

$(eval $(call content_stamp,$(SYNTH_DIR)/stamps/synth.sha,$(SYNTH_INPUTS),CROSSBAR_BLOCKS=$(CROSSBAR_BLOCKS)))
$(SYNTH_NETLIST): $(SYNTH_DIR)/stamps/synth.sha
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl OUT=$(SYNTH_DIR) SDC=$(SYNTH_SDC) CROSSBAR_BLOCKS=$(CROSSBAR_BLOCKS) \
	  THREADS=$(TOOL_THREADS) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/summary.txt

# trial builds at both crossbar widths, for the cell counts
synth-widths: $(SYNTH_DIR)/width_2/lane_aggregator.v $(SYNTH_DIR)/width_3/lane_aggregator.v
	grep -H . $(SYNTH_DIR)/width_2/summary.txt $(SYNTH_DIR)/width_3/summary.txt

$(SYNTH_DIR)/width_%/lane_aggregator.v: $(SYNTH_INPUTS)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl OUT=$(@D) SDC=$(SYNTH_SDC) CROSSBAR_BLOCKS=$* \
	  THREADS=$(TOOL_THREADS) $(SYNTH_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }

# equivalence of a netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real synthesis folder with its inputs one level down. The scan
# outputs come off both sides, since only functional mode is compared.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NAME ?= synth
EQUIV_BUDGET_S ?= 1800
# the libraries of the netlist's cells, one file a line; a layout whose repair
# took other thresholds than synthesis names its own list
EQUIV_LIBERTY ?= $(SYNTH_DIR)/liberty.txt
EQUIV_RUN_DIR = $(realpath $(SYNTH_DIR))
EQUIV_DIR = equiv_$(EQUIV_NAME)

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(SYNTH_DIR)/$(EQUIV_DIR)
	mkdir -p $(SYNTH_DIR)/$(EQUIV_DIR)
	$(GATESYN) ref --top lane_aggregator $$(sed 's/^/--lib /' $(EQUIV_LIBERTY)) \
	  -G CROSSBAR_BLOCKS=$(CROSSBAR_BLOCKS) --remove-port scan_out \
	  --findings $(SYNTH_DIR)/$(EQUIV_DIR)/findings.txt \
	  -o $(SYNTH_DIR)/$(EQUIV_DIR)/reference.v $(SYNTH_RTL) > $(SYNTH_DIR)/$(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/$(EQUIV_DIR)/reference.log; exit 1; }
	python3 tools/remove_port.py scan_out $(EQUIV_NETLIST) $(SYNTH_DIR)/$(EQUIV_DIR)/netlist.v
	sed -e 's|@DIR@|$(EQUIV_DIR)|g' -e 's|@THREADS@|$(TOOL_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	  -e "s|@LIBERTY@|$$(sed "s/.*/'&'/" $(EQUIV_LIBERTY) | paste -sd, -)|" \
	  tools/eqcheck.job > $(SYNTH_DIR)/$(EQUIV_DIR).job
	cd $(EQUIV_RUN_DIR) && $(EQCHECK) --config $(EQUIV_DIR).job > $(EQUIV_DIR)/run.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/run.log; exit 1; }
	tail -n 5 $(SYNTH_DIR)/$(EQUIV_DIR)/run.log

# equivalence of two netlists of the same cells, such as a layout's netlist and
# a copy of it with some registers renamed. The macros' ports come from the
# boxes file of an earlier equiv run in the same folder.
EQUIV_GOLDEN ?=
EQUIV_BOXES ?=

.PHONY: equiv-netlists
equiv-netlists: $(EQUIV_GOLDEN) $(EQUIV_NETLIST) $(EQUIV_BOXES)
	test -n "$(EQUIV_GOLDEN)" -a -n "$(EQUIV_BOXES)" || { echo "EQUIV_GOLDEN and EQUIV_BOXES must be set"; exit 1; }
	rm -rf $(SYNTH_DIR)/$(EQUIV_DIR)
	mkdir -p $(SYNTH_DIR)/$(EQUIV_DIR)
	python3 tools/remove_port.py scan_out $(EQUIV_GOLDEN) $(SYNTH_DIR)/$(EQUIV_DIR)/golden.v
	python3 tools/remove_port.py scan_out $(EQUIV_NETLIST) $(SYNTH_DIR)/$(EQUIV_DIR)/netlist.v
	cp $(EQUIV_BOXES) $(SYNTH_DIR)/$(EQUIV_DIR)/golden.v.boxes
	sed -e 's|@DIR@|$(EQUIV_DIR)|g' -e 's|@THREADS@|$(TOOL_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	  -e "s|@LIBERTY@|$$(sed "s/.*/'&'/" $(EQUIV_LIBERTY) | paste -sd, -)|" \
	  tools/eqcheck_netlists.job > $(SYNTH_DIR)/$(EQUIV_DIR).job
	cd $(EQUIV_RUN_DIR) && $(EQCHECK) --config $(EQUIV_DIR).job > $(EQUIV_DIR)/run.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/run.log; exit 1; }
	tail -n 5 $(SYNTH_DIR)/$(EQUIV_DIR)/run.log

# simulation
# four-state run of a file list, with the cells' specify paths and timing checks off
simulate = $(POPPY) sim -nospecify --threads 1 --seed 1 -f $(1) --top $(2)

# layout
PNR = $(LAYPNR) -exit -no_splash
