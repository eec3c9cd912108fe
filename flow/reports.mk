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
