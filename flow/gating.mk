# clock gating: share of gated registers on the layout, enable duty in the
# workload's power window
GATING_DEF ?= build/layout/lane_aggregator.def
GATING_DIR ?= build/reports/gating
GATING_WORKLOAD_LOG ?= $(SIM_DIR)/workload.log

.PHONY: report-gating
report-gating: $(GATING_DEF) flow/report_gating.tcl tb/gating_duty.sv $(GATING_WORKLOAD_LOG)
	@test -n "$(PNR)" || { echo "PNR is not set, include tools/tools.mk"; exit 1; }
	mkdir -p $(GATING_DIR)
	REPORT_DEF=$(GATING_DEF) REPORT_OUT=$(GATING_DIR)/registers.txt \
	  $(PNR) flow/report_gating.tcl > $(GATING_DIR)/registers.log 2>&1 \
	  || { tail -n 20 $(GATING_DIR)/registers.log; exit 1; }
	cat $(GATING_DIR)/registers.txt
	from=$$(sed -n 's/^FIGURE power_start_ns //p' $(GATING_WORKLOAD_LOG)); \
	to=$$(sed -n 's/^FIGURE power_end_ns //p' $(GATING_WORKLOAD_LOG)); \
	test -n "$$from" -a -n "$$to" || { echo "no power window in $(GATING_WORKLOAD_LOG)"; exit 1; }; \
	{ cat tb/bench.f; echo tb/gating_duty.sv; } > $(GATING_DIR)/duty.f; \
	$(call simulate,$(GATING_DIR)/duty.f,lane_aggregator_tb) --top gating_duty +test=workload \
	  +duty_from_ns=$$from +duty_to_ns=$$to > $(GATING_DIR)/duty.log 2>&1 \
	  || { tail -n 20 $(GATING_DIR)/duty.log; exit 1; }
	grep -q '^BENCH PASS' $(GATING_DIR)/duty.log
	grep -q '^gating_duty: PASS' $(GATING_DIR)/duty.log
	grep -E '^(gating_duty|duty)' $(GATING_DIR)/duty.log
