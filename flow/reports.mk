REPORT_SOURCE_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
REPORT_DIR ?= build/reports
UNITS_DEF ?= build/layout/lane_aggregator.def
UNITS_REPORT ?= $(REPORT_DIR)/units.txt
UNITS_SCRIPTS := $(REPORT_SOURCE_DIR)/report_units.tcl $(REPORT_SOURCE_DIR)/settings.tcl

# one run of the units report, from a layout to its table
units_command = UNITS_DEF=$(1) UNITS_REPORT=$(2) $(PNR) $(REPORT_SOURCE_DIR)/report_units.tcl > $(2:.txt=.log) 2>&1

.PHONY: report-units report-units-bad

# cells, registers and area by unit
# the layout is read as it stands: a report never starts the layout flow
report-units: $(UNITS_SCRIPTS)
	@test -n "$(PNR)" || { echo "PNR is not set, include tools/tools.mk"; exit 1; }
	@test -f $(UNITS_DEF) || { echo "no layout at $(UNITS_DEF)"; exit 1; }
	@mkdir -p $(dir $(UNITS_REPORT))
	rm -f $(UNITS_REPORT)
	$(call units_command,$(UNITS_DEF),$(UNITS_REPORT)) || { tail -n 25 $(UNITS_REPORT:.txt=.log); exit 1; }
	cat $(UNITS_REPORT)

# the report must fail on a layout with a cell that no row names
report-units-bad: $(UNITS_SCRIPTS)
	@test -n "$(PNR)" || { echo "PNR is not set, include tools/tools.mk"; exit 1; }
	@test -f $(UNITS_DEF) || { echo "no layout at $(UNITS_DEF)"; exit 1; }
	@mkdir -p $(REPORT_DIR)/units_bad
	rm -f $(REPORT_DIR)/units_bad/units.txt
	name=$$(grep -m 1 -oE '^ *- rebuffer[0-9]+ ' $(UNITS_DEF) | awk '{print $$2}'); test -n "$$name"; \
	  sed -E "s/(^|[ (])$$name([ )]|$$)/\1stray$${name#rebuffer}\2/g" $(UNITS_DEF) > $(REPORT_DIR)/units_bad/layout.def
	! cmp -s $(UNITS_DEF) $(REPORT_DIR)/units_bad/layout.def
	! $(call units_command,$(REPORT_DIR)/units_bad/layout.def,$(REPORT_DIR)/units_bad/units.txt)
	test ! -e $(REPORT_DIR)/units_bad/units.txt
	grep 'cells match no row' $(REPORT_DIR)/units_bad/units.log
	grep '^  stray[0-9]* (' $(REPORT_DIR)/units_bad/units.log

# drop of both rails from a sign-off run: maps of its voltage files, the power
# by region, and the drop by layer from the router's solution of the same grid
IR_SIGNOFF_DIR ?= build/signoff/lane_aggregator
IR_REPORT_DIR ?= $(REPORT_DIR)/ir
IR_MACRO_MW = $(shell sed -n 's/^set macro_power_mw {\(.*\)}/\1/p' $(REPORT_SOURCE_DIR)/settings.tcl \
  | awk '{for (i = 1; i < NF; i += 2) printf "--macro-mw %s=%s ", $$i, $$(i + 1)}')
IR_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: ir-diagnosis
ir-diagnosis: $(REPORT_SOURCE_DIR)/ir_layout.tcl $(REPORT_SOURCE_DIR)/ir.tcl $(REPORT_SOURCE_DIR)/ir_map.py \
    $(REPORT_SOURCE_DIR)/ir_layers.py
	@test -n "$(PNR)" || { echo "PNR is not set, include tools/tools.mk"; exit 1; }
	@for file in layout/final.def power/instances.tsv ir/VDD.voltage.csv ir/VSS.voltage.csv \
	    ir/VDD.current.csv ir/VSS.current.csv; do \
	  test -f $(IR_SIGNOFF_DIR)/$$file || { echo "no $$file in $(IR_SIGNOFF_DIR)"; exit 1; }; done
	@mkdir -p $(IR_REPORT_DIR)
	IR_DEF=$(IR_SIGNOFF_DIR)/layout/final.def IR_POWER=$(IR_SIGNOFF_DIR)/power/instances.tsv \
	IR_DIR=$(IR_REPORT_DIR) FLOW_THREADS=$(FLOW_THREADS) \
	  $(PNR) $(REPORT_SOURCE_DIR)/ir_layout.tcl > $(IR_REPORT_DIR)/ir_layout.log 2>&1 \
	  || { tail -n 20 $(IR_REPORT_DIR)/ir_layout.log; exit 1; }
	python3 $(REPORT_SOURCE_DIR)/ir_map.py --voltages $(IR_SIGNOFF_DIR)/ir/VDD.voltage.csv --net VDD --supply 0.7 \
	  --def $(IR_SIGNOFF_DIR)/layout/final.def --lef-dir $(IR_LEF_DIR) --out $(IR_REPORT_DIR)/VDD.png \
	  --power $(IR_SIGNOFF_DIR)/power/instances.tsv $(IR_MACRO_MW) \
	  --currents $(IR_SIGNOFF_DIR)/ir/VDD.current.csv > $(IR_REPORT_DIR)/map_VDD.txt
	python3 $(REPORT_SOURCE_DIR)/ir_map.py --voltages $(IR_SIGNOFF_DIR)/ir/VSS.voltage.csv --net VSS --supply 0 \
	  --def $(IR_SIGNOFF_DIR)/layout/final.def --lef-dir $(IR_LEF_DIR) --out $(IR_REPORT_DIR)/VSS.png \
	  --power $(IR_SIGNOFF_DIR)/power/instances.tsv $(IR_MACRO_MW) \
	  --currents $(IR_SIGNOFF_DIR)/ir/VSS.current.csv > $(IR_REPORT_DIR)/map_VSS.txt
	python3 $(REPORT_SOURCE_DIR)/ir_layers.py --deck $(IR_REPORT_DIR)/VDD.sp --net VDD --supply 0.7 \
	  --out $(IR_REPORT_DIR)/layers_VDD.txt > /dev/null & \
	python3 $(REPORT_SOURCE_DIR)/ir_layers.py --deck $(IR_REPORT_DIR)/VSS.sp --net VSS --supply 0 \
	  --out $(IR_REPORT_DIR)/layers_VSS.txt > /dev/null; status=$$?; wait $$! && test $$status -eq 0
	cat $(IR_REPORT_DIR)/ir.txt $(IR_REPORT_DIR)/map_VDD.txt $(IR_REPORT_DIR)/map_VSS.txt \
	  $(IR_REPORT_DIR)/layers_VDD.txt $(IR_REPORT_DIR)/layers_VSS.txt
