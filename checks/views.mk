ifndef VIEWS_MK
VIEWS_MK := $(lastword $(MAKEFILE_LIST))

# hand-off views, with the routed DEF that the LEF must match
VIEWS_DIR ?= $(or $(VIEW_DIR),build/views)
VIEWS_LEF ?= $(VIEWS_DIR)/lane_aggregator.lef
VIEWS_LIB_SLOW ?= $(VIEWS_DIR)/lane_aggregator_slow.lib
VIEWS_LIB_TYPICAL ?= $(VIEWS_DIR)/lane_aggregator_typical.lib
VIEWS_LIB_FAST ?= $(VIEWS_DIR)/lane_aggregator_fast.lib
VIEWS_NETLIST ?= $(VIEWS_DIR)/lane_aggregator.v
VIEWS_SPEF ?= $(VIEWS_DIR)/lane_aggregator.spef
VIEWS_GDS ?= $(VIEWS_DIR)/lane_aggregator.gds
VIEWS_SDC ?= $(VIEWS_DIR)/lane_aggregator_func.sdc
VIEWS_SHIFT_SDC ?= $(VIEWS_DIR)/lane_aggregator_shift.sdc
VIEWS_DEF ?= $(or $(LAYOUT_DIR),build/layout)/lane_aggregator.def
VIEWS_BUILD ?= $(CHECK_BUILD)/views
VIEWS_TIMING ?= $(VIEWS_BUILD)/timing
PYTHON_EXE ?= python3

# the block's own constraints, for the hand-off SDC's comparison
VIEWS_OWN_SDC ?= $(or $(FLOW_SDC),constraints/lane_aggregator_func.sdc)
VIEWS_OWN_SHIFT_SDC ?= $(or $(FLOW_SHIFT_SDC),constraints/lane_aggregator_shift.sdc)

.PHONY: check-views check-views-bad check-handoff-sdc check-handoff-sdc-bad

# one timing session a corner, with the block's ports as the views' tables start
$(VIEWS_TIMING)/%.arcs: $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SDC) checks/views_timing.tcl
	@mkdir -p $(@D)
	VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_SDC) VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF=$(VIEWS_SPEF) \
	VIEWS_IDEAL_PORTS=1 VIEWS_OUT=$(VIEWS_TIMING)/$* VIEWS_THREADS=$(CHECK_THREADS) \
	  $(CHECK_SHELL) checks/views_timing.tcl > $(VIEWS_TIMING)/$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_TIMING)/$*.log; exit 1; }

# the views against the routed DEF and the block's own timing, with a LEF,
# slow, typical and fast views and a log as arguments
views_check = $(PYTHON_EXE) checks/views_check.py --lef $(1) --def $(VIEWS_DEF) --netlist $(VIEWS_NETLIST) \
  --gds $(VIEWS_GDS) --sdc $(VIEWS_SDC) --corner slow $(2) $(VIEWS_TIMING)/slow.arcs \
  --corner typical $(3) $(VIEWS_TIMING)/typical.arcs --corner fast $(4) $(VIEWS_TIMING)/fast.arcs > $(5) 2>&1
VIEWS_INPUTS = $(foreach corner,slow typical fast,$(VIEWS_TIMING)/$(corner).arcs) checks/views_check.py \
  $(VIEWS_LEF) $(VIEWS_DEF) $(VIEWS_LIB_SLOW) $(VIEWS_LIB_TYPICAL) $(VIEWS_LIB_FAST) $(VIEWS_GDS)

check-views: $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_BUILD)
	$(call views_check,$(VIEWS_LEF),$(VIEWS_LIB_SLOW),$(VIEWS_LIB_TYPICAL),$(VIEWS_LIB_FAST),$(VIEWS_BUILD)/views.log) \
	  || { grep -v '^FAIL' $(VIEWS_BUILD)/views.log | head -n -1; grep -m 20 '^FAIL' $(VIEWS_BUILD)/views.log; \
	       tail -n 1 $(VIEWS_BUILD)/views.log; exit 1; }
	cat $(VIEWS_BUILD)/views.log

# the check must fail on a LEF with one pin moved and on a fast view written
# with the slow corner loaded beside it
VIEWS_BAD = $(VIEWS_BUILD)/bad

check-views-bad: $(VIEWS_INPUTS) $(VIEWS_SPEF) checks/views_bad.tcl
	mkdir -p $(VIEWS_BAD)
	awk '/^  PIN apb_paddr\[0\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 2.16; $$4 += 2.16; pin = 0 } { print }' \
	  $(VIEWS_LEF) > $(VIEWS_BAD)/pin_moved.lef
	! cmp -s $(VIEWS_LEF) $(VIEWS_BAD)/pin_moved.lef
	! $(call views_check,$(VIEWS_BAD)/pin_moved.lef,$(VIEWS_LIB_SLOW),$(VIEWS_LIB_TYPICAL),$(VIEWS_LIB_FAST),$(VIEWS_BAD)/pin_moved.log)
	grep '^FAIL lef: pin apb_paddr\[0\] at M5 south' $(VIEWS_BAD)/pin_moved.log
	tail -n 1 $(VIEWS_BAD)/pin_moved.log
	VIEWS_CORNER=fast VIEWS_OUT=$(VIEWS_BAD)/corners_fast VIEWS_NETLIST=$(VIEWS_NETLIST) \
	VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_SDC) VIEWS_THREADS=$(CHECK_THREADS) \
	  $(CHECK_SHELL) checks/views_bad.tcl > $(VIEWS_BAD)/corners_fast.write.log 2>&1 \
	  || { tail -n 20 $(VIEWS_BAD)/corners_fast.write.log; exit 1; }
	! $(call views_check,$(VIEWS_LEF),$(VIEWS_LIB_SLOW),$(VIEWS_LIB_TYPICAL),$(VIEWS_BAD)/corners_fast.lib,$(VIEWS_BAD)/corners_fast.log)
	grep '^FAIL fast: least period of core_clk' $(VIEWS_BAD)/corners_fast.log
	grep '^FAIL fast: nom_voltage' $(VIEWS_BAD)/corners_fast.log
	tail -n 1 $(VIEWS_BAD)/corners_fast.log
	@echo "views bad inputs: PASS, the check failed on each"

# the hand-off SDC against the block's own constraints, each mode at the slow
# and fast corners, one session each
$(VIEWS_TIMING)/own_%.slacks: $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_OWN_SDC) $(VIEWS_OWN_SHIFT_SDC) checks/views_timing.tcl
	@mkdir -p $(@D)
	VIEWS_CORNER=$(word 2,$(subst _, ,$*)) VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF=$(VIEWS_SPEF) \
	VIEWS_SDC=$(if $(filter shift_%,$*),$(VIEWS_OWN_SHIFT_SDC),$(VIEWS_OWN_SDC)) \
	VIEWS_OUT=$(VIEWS_TIMING)/own_$* VIEWS_THREADS=$(CHECK_THREADS) \
	  $(CHECK_SHELL) checks/views_timing.tcl > $(VIEWS_TIMING)/own_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_TIMING)/own_$*.log; exit 1; }

$(VIEWS_TIMING)/handoff_%.slacks: $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_SHIFT_SDC) \
    checks/views_timing.tcl
	@mkdir -p $(@D)
	VIEWS_CORNER=$(word 2,$(subst _, ,$*)) VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF=$(VIEWS_SPEF) \
	VIEWS_SDC=$(if $(filter shift_%,$*),$(VIEWS_SHIFT_SDC),$(VIEWS_SDC)) \
	VIEWS_OUT=$(VIEWS_TIMING)/handoff_$* VIEWS_THREADS=$(CHECK_THREADS) \
	  $(CHECK_SHELL) checks/views_timing.tcl > $(VIEWS_TIMING)/handoff_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_TIMING)/handoff_$*.log; exit 1; }

VIEWS_RUNS := func_slow func_fast shift_slow shift_fast

check-handoff-sdc: $(VIEWS_RUNS:%=$(VIEWS_TIMING)/own_%.slacks) \
    $(VIEWS_RUNS:%=$(VIEWS_TIMING)/handoff_%.slacks) checks/views_sdc.py
	@mkdir -p $(VIEWS_BUILD)
	python3 checks/views_sdc.py $(foreach run,$(VIEWS_RUNS),--run $(subst _, ,$(run)) \
	  $(VIEWS_TIMING)/own_$(run).slacks $(VIEWS_TIMING)/handoff_$(run).slacks) \
	  | tee $(VIEWS_BUILD)/handoff_sdc.log

# the comparison must fail on a hand-off SDC whose port delays count from the
# clock's edge at the port instead of the registers
check-handoff-sdc-bad: $(VIEWS_RUNS:%=$(VIEWS_TIMING)/own_%.slacks) $(VIEWS_SDC) $(VIEWS_SHIFT_SDC) checks/views_sdc.py
	mkdir -p $(VIEWS_BAD)
	sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $(VIEWS_SDC) > $(VIEWS_BAD)/func.sdc
	sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $(VIEWS_SHIFT_SDC) > $(VIEWS_BAD)/shift.sdc
	! cmp -s $(VIEWS_SDC) $(VIEWS_BAD)/func.sdc
	for run in $(VIEWS_RUNS); do \
	  VIEWS_CORNER=$${run#*_} VIEWS_SDC=$(VIEWS_BAD)/$${run%_*}.sdc VIEWS_OUT=$(VIEWS_BAD)/handoff_$$run \
	  VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_THREADS=$(CHECK_THREADS) \
	    $(CHECK_SHELL) checks/views_timing.tcl > $(VIEWS_BAD)/handoff_$$run.log 2>&1 \
	    || { tail -n 20 $(VIEWS_BAD)/handoff_$$run.log; exit 1; }; \
	done
	! python3 checks/views_sdc.py $(foreach run,$(VIEWS_RUNS),--run $(subst _, ,$(run)) \
	  $(VIEWS_TIMING)/own_$(run).slacks $(VIEWS_BAD)/handoff_$(run).slacks) > $(VIEWS_BAD)/handoff_sdc.log
	grep -E '^func +slow +setup +all' $(VIEWS_BAD)/handoff_sdc.log
	tail -n 1 $(VIEWS_BAD)/handoff_sdc.log | grep '^handoff sdc: FAIL'
	@echo "hand-off sdc bad input: PASS, the comparison failed on it"

endif
