CHECK_BUILD ?= build/checks
CHECK_THREADS ?= 2
# the router's Tcl shell, which tools/tools.mk names
CHECK_SHELL ?= $(PNR)
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MODELS := tb/fakeram_256x64.v tb/fakeram7_256x32.v

# kit cell models, read in place
# dff.v repeats three flops of the SEQ file for simulators without UDP tables
CELL_MODELS := $(filter-out %/dff.v,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v))
ICG_MODEL := $(filter %/asap7sc7p5t_SEQ_RVT_TT_220101.v,$(CELL_MODELS))

# netlists and layouts
XPROP_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/lane_aggregator.v)
SCAN_DEF ?= $(or $(FLOW_BUILD),build/flow)/place.def
SCAN_REPORT ?= $(or $(FLOW_BUILD),build/flow)/reports/scan_chains.txt
SCAN_NETLIST ?= $(CHECK_BUILD)/scan/stitched.v
TARGETS_DEF ?= build/layout/lane_aggregator.def
TARGETS_SPEF ?= build/layout/lane_aggregator.spef
TARGETS_NETLISTS ?= $(or $(SYNTH_NETLIST),build/synth/lane_aggregator.v) build/layout/lane_aggregator.v
TARGETS_SDC ?= constraints/lane_aggregator_func.sdc
TARGETS_HOLD_PATTERN ?= hold*
READ_PATH_LOGS ?= build/sim/workload.log
RESET_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/lane_aggregator.v)
RESET_TOP ?= lane_aggregator
RESET_SDC ?= constraints/lane_aggregator_func.sdc
RESET_PORTS ?= core_rst_n core_clk apb_presetn apb_pclk

.PHONY: check-xprop check-scan check-targets check-resets check-xprop-bad check-scan-bad check-targets-bad \
  check-resets-bad

# the kit models the RVT cells only, and the LVT and SLVT cells have the same
# functions, so a netlist is simulated from a copy with every cell taken as RVT
define rvt_copy
	sed -E 's/_ASAP7_75t_S?L([^A-Za-z0-9_])/_ASAP7_75t_R\1/g' $(1) > $(2)
endef

# one run of the simulator, which must end on its own pass line
define simulate_check
	$(if $(value simulate),,$(error simulate is not defined, tools/tools.mk gives the simulator command))
	printf '%s\n' $(2) > $(1).f
	$(call simulate,$(1).f,$(3)) > $(1).log 2>&1 || { tail -n 30 $(1).log; exit 1; }
	grep -q '^$(3): PASS' $(1).log || { tail -n 30 $(1).log; echo "$(3): no pass line in $(1).log"; exit 1; }
	grep '^$(3):' $(1).log
endef

# reset from unknown
check-xprop: $(CHECK_RTL) $(XPROP_NETLIST) checks/reset_xprop.sv
	mkdir -p $(CHECK_BUILD)/xprop
	$(call simulate_check,$(CHECK_BUILD)/xprop/rtl,$(CHECK_RTL) $(ICG_MODEL) $(SRAM_MODELS) checks/reset_xprop.sv,reset_xprop)
	$(call rvt_copy,$(XPROP_NETLIST),$(CHECK_BUILD)/xprop/netlist.v)
	$(call simulate_check,$(CHECK_BUILD)/xprop/netlist,$(CHECK_BUILD)/xprop/netlist.v $(CELL_MODELS) $(SRAM_MODELS) checks/reset_xprop.sv,reset_xprop)

# the check must fail on an RTL whose scan_out is unknown
check-xprop-bad: $(CHECK_RTL) checks/reset_xprop.sv
	mkdir -p $(CHECK_BUILD)/xprop_bad
	sed 's/assign scan_out = 8.b0;/assign scan_out = 8'"'"'bx;/' rtl/lane_aggregator.sv > $(CHECK_BUILD)/xprop_bad/lane_aggregator.sv
	! grep -q "assign scan_out = 8'b0;" $(CHECK_BUILD)/xprop_bad/lane_aggregator.sv
	! $(CHECK_MAKE) check-xprop CHECK_BUILD=$(CHECK_BUILD)/xprop_bad \
	  CHECK_RTL="$(filter-out rtl/lane_aggregator.sv,$(CHECK_RTL)) $(CHECK_BUILD)/xprop_bad/lane_aggregator.sv"
	grep 'samples had an unknown control output' $(CHECK_BUILD)/xprop_bad/xprop/rtl.log

# scan shift through every chain
$(CHECK_BUILD)/scan/stitched.v: $(SCAN_DEF) checks/netlist_from_def.tcl
	mkdir -p $(@D)
	CHECK_DEF=$< CHECK_NETLIST=$@ $(CHECK_SHELL) checks/netlist_from_def.tcl > $(@D)/stitched.log 2>&1 \
	  || { tail -n 20 $(@D)/stitched.log; exit 1; }

check-scan: $(SCAN_NETLIST) $(SCAN_REPORT) checks/scan_chains.py checks/scan_shift.sv
	mkdir -p $(CHECK_BUILD)/scan
	python3 checks/scan_chains.py $(SCAN_REPORT) $(SCAN_NETLIST) $(CHECK_BUILD)/scan/scan_chains_pkg.sv
	$(call rvt_copy,$(SCAN_NETLIST),$(CHECK_BUILD)/scan/netlist.v)
	$(call simulate_check,$(CHECK_BUILD)/scan/shift,$(CHECK_BUILD)/scan/netlist.v $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_BUILD)/scan/scan_chains_pkg.sv checks/scan_shift.sv,scan_shift)

# the check must fail on a netlist whose first scan input pin is tied low
check-scan-bad: $(SCAN_NETLIST) $(SCAN_REPORT)
	mkdir -p $(CHECK_BUILD)/scan_bad
	sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(SCAN_NETLIST) > $(CHECK_BUILD)/scan_bad/stitched.v
	! cmp -s $(SCAN_NETLIST) $(CHECK_BUILD)/scan_bad/stitched.v
	! $(CHECK_MAKE) check-scan CHECK_BUILD=$(CHECK_BUILD)/scan_bad \
	  SCAN_NETLIST=$(CHECK_BUILD)/scan_bad/stitched.v
	grep 'chains did not deliver the pattern' $(CHECK_BUILD)/scan_bad/scan/shift.log

# targets that the sign-off command does not measure
check-targets: $(TARGETS_DEF) $(TARGETS_NETLISTS) $(TARGETS_SPEF) $(TARGETS_SDC) checks/targets.tcl
	mkdir -p $(CHECK_BUILD)/targets
	TARGETS_DEF=$(TARGETS_DEF) TARGETS_SPEF="$(TARGETS_SPEF)" TARGETS_SDC=$(TARGETS_SDC) \
	TARGETS_NETLISTS="$(TARGETS_NETLISTS)" TARGETS_HOLD_PATTERN='$(TARGETS_HOLD_PATTERN)' \
	TARGETS_THREADS=$(CHECK_THREADS) \
	  $(CHECK_SHELL) checks/targets.tcl > $(CHECK_BUILD)/targets/targets.log 2>&1 \
	  || { grep -E '^(PASS|FAIL|targets:|Error)' $(CHECK_BUILD)/targets/targets.log; exit 1; }
	grep -E '^(layout|parasitics|clocks):|^(PASS|FAIL) |^targets:' $(CHECK_BUILD)/targets/targets.log
	grep -q '^targets: PASS' $(CHECK_BUILD)/targets/targets.log
	python3 checks/read_latency.py --rtl rtl $(READ_PATH_LOGS)

# the check must fail on a layout in which one macro has the withdrawn shape
check-targets-bad: $(TARGETS_DEF)
	mkdir -p $(CHECK_BUILD)/targets_bad
	sed '0,/ fakeram_256x64 /s// fakeram_256x128 /' $(TARGETS_DEF) > $(CHECK_BUILD)/targets_bad/layout.def
	! cmp -s $(TARGETS_DEF) $(CHECK_BUILD)/targets_bad/layout.def
	! $(CHECK_MAKE) check-targets CHECK_BUILD=$(CHECK_BUILD)/targets_bad \
	  TARGETS_DEF=$(CHECK_BUILD)/targets_bad/layout.def
	grep '^FAIL .*fakeram_256x128' $(CHECK_BUILD)/targets_bad/targets/targets.log

# reset assertion aligned to the clock
check-resets: $(RESET_NETLIST) $(RESET_SDC) checks/reset_alignment.tcl
	mkdir -p $(CHECK_BUILD)/resets
	RESET_NETLIST=$(RESET_NETLIST) RESET_TOP=$(RESET_TOP) RESET_SDC=$(RESET_SDC) \
	RESET_PORTS="$(RESET_PORTS)" RESET_THREADS=$(CHECK_THREADS) \
	  $(CHECK_SHELL) checks/reset_alignment.tcl > $(CHECK_BUILD)/resets/resets.log 2>&1 \
	  || { grep -E '^(netlist|asynchronous|endpoints|  |FAIL|resets:|Error)' $(CHECK_BUILD)/resets/resets.log; exit 1; }
	grep -E '^(netlist|asynchronous|endpoints|  |resets:)' $(CHECK_BUILD)/resets/resets.log
	grep -q '^resets: PASS' $(CHECK_BUILD)/resets/resets.log

# the check must fail on a synchronizer whose cleared stage drives a register
# and a clock gate directly, and on one whose first plain stage reaches a
# second register's data input through an inverter. The same inverter on a
# scan input alone passes.
check-resets-bad: tests/cases/reset_unaligned.v tests/cases/reset_unaligned.sdc tests/cases/reset_scan_branch.v \
  tests/cases/reset_scan_branch.sdc
	! $(CHECK_MAKE) check-resets CHECK_BUILD=$(CHECK_BUILD)/resets_bad \
	  RESET_NETLIST=tests/cases/reset_unaligned.v RESET_TOP=reset_unaligned \
	  RESET_SDC=tests/cases/reset_unaligned.sdc RESET_PORTS="raw_rst_n clk"
	grep '^FAIL u_register/D' $(CHECK_BUILD)/resets_bad/resets/resets.log
	grep '^FAIL u_gate/ENA' $(CHECK_BUILD)/resets_bad/resets/resets.log
	$(CHECK_MAKE) check-resets CHECK_BUILD=$(CHECK_BUILD)/resets_scan_branch \
	  RESET_NETLIST=tests/cases/reset_scan_branch.v RESET_TOP=reset_scan_branch \
	  RESET_SDC=tests/cases/reset_scan_branch.sdc RESET_PORTS="raw_rst_n clk"
	mkdir -p $(CHECK_BUILD)/resets_branch_bad
	sed 's/\.D(d), \.SE(scan_en), \.SI(chain)/.D(chain), .SE(scan_en), .SI(d)/' tests/cases/reset_scan_branch.v \
	  > $(CHECK_BUILD)/resets_branch_bad/reset_scan_branch.v
	! cmp -s tests/cases/reset_scan_branch.v $(CHECK_BUILD)/resets_branch_bad/reset_scan_branch.v
	! $(CHECK_MAKE) check-resets CHECK_BUILD=$(CHECK_BUILD)/resets_branch_bad \
	  RESET_NETLIST=$(CHECK_BUILD)/resets_branch_bad/reset_scan_branch.v RESET_TOP=reset_scan_branch \
	  RESET_SDC=tests/cases/reset_scan_branch.sdc RESET_PORTS="raw_rst_n clk"
	grep '^FAIL u_stage3/D' $(CHECK_BUILD)/resets_branch_bad/resets/resets.log

include $(dir $(lastword $(MAKEFILE_LIST)))views.mk
