# bench runs on the patched copy
ECO_SIM_DIR = $(ECO_BUILD)/sim
ECO_SIM_LONG := counter_saturation
eco_bench_runs = $(shell python3 -c 'import json, sys; print(" ".join(a.split("=")[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO_SRC)/design.json)

# the run list comes from the patched design file, which exists only once every patch
# has applied, so a second make runs the list
.PHONY: eco-sim eco-ci-sim eco-sim-runs
eco-sim: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory eco-sim-runs ECO_SIM_RUNS="$(eco_bench_runs)"

eco-ci-sim: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory eco-sim-runs ECO_SIM_RUNS="$(filter-out $(ECO_SIM_LONG),$(eco_bench_runs))"
	$(MAKE) --no-print-directory eco-sim-bad-fill-clear

eco-sim-runs: $(ECO_SIM_RUNS:%=$(ECO_SIM_DIR)/%.log)

$(ECO_SIM_DIR)/%.log: $(ECO_SRC)/design.json
	mkdir -p $(ECO_SIM_DIR)
	$(call simulate,$(ECO_SRC)/bench.f,lane_aggregator_tb) +test=$* > $@.part 2>&1 || { tail -n 20 $@.part; exit 1; }
	grep -q '^BENCH PASS' $@.part || { tail -n 20 $@.part; exit 1; }
	mv $@.part $@

# the run with the FILL_MAX known-skew case, on a copy of the patched design in which a
# write to 0x018 reaches the control registers without strobes, so that FILL_MAX is never
# cleared. It must fail on a FILL_MAX read. Like sim-bad-lane-restart, it runs the sign-off
# command's file list.
ECO_BAD_CLEAR_DIR = $(ECO_BUILD)/sim_bad_fill_clear
ECO_BAD_CLEAR_PATCH := tests/cases/fill_max_clear_ignored.patch
ECO_BAD_CLEAR_RUN := registers_parity

.PHONY: eco-sim-bad-fill-clear
eco-sim-bad-fill-clear: $(ECO_SRC)/design.json $(ECO_BAD_CLEAR_PATCH)
	mkdir -p $(ECO_BAD_CLEAR_DIR)
	cp $(ECO_SRC)/rtl/lane_aggregator.sv $(ECO_BAD_CLEAR_DIR)/lane_aggregator.sv
	patch --quiet --forward --reject-file=- $(ECO_BAD_CLEAR_DIR)/lane_aggregator.sv $(ECO_BAD_CLEAR_PATCH)
	sed -e 's|^$(ECO_SRC)/rtl/lane_aggregator\.sv$$|$(ECO_BAD_CLEAR_DIR)/lane_aggregator.sv|' \
	  -e '\|/tb/macro_write_check\.sv$$|d' $(ECO_SRC)/bench.f > $(ECO_BAD_CLEAR_DIR)/bench.f
	grep -qx '$(ECO_BAD_CLEAR_DIR)/lane_aggregator.sv' $(ECO_BAD_CLEAR_DIR)/bench.f \
	  || { echo "$(ECO_SRC)/bench.f does not list the copied rtl/lane_aggregator.sv"; exit 1; }
	! grep -q 'macro_write_check' $(ECO_BAD_CLEAR_DIR)/bench.f
	status=0; \
	$(call simulate,$(ECO_BAD_CLEAR_DIR)/bench.f,lane_aggregator_tb) +test=$(ECO_BAD_CLEAR_RUN) \
	  > $(ECO_BAD_CLEAR_DIR)/$(ECO_BAD_CLEAR_RUN).log 2>&1 || status=$$?; \
	if grep -q '^BENCH PASS' $(ECO_BAD_CLEAR_DIR)/$(ECO_BAD_CLEAR_RUN).log; then \
	  echo "the bench passed with the FILL_MAX clear lost"; exit 1; \
	fi; \
	if ! grep -q '^BENCH FAIL' $(ECO_BAD_CLEAR_DIR)/$(ECO_BAD_CLEAR_RUN).log || [ $$status -eq 0 ]; then \
	  tail -n 20 $(ECO_BAD_CLEAR_DIR)/$(ECO_BAD_CLEAR_RUN).log; echo "the run did not end in BENCH FAIL (exit $$status)"; exit 1; \
	fi; \
	if ! grep -q '^ERROR .*read of 0x018: expected' $(ECO_BAD_CLEAR_DIR)/$(ECO_BAD_CLEAR_RUN).log; then \
	  grep '^ERROR' $(ECO_BAD_CLEAR_DIR)/$(ECO_BAD_CLEAR_RUN).log | head -n 5; \
	  echo "the run failed, but on no FILL_MAX read"; exit 1; \
	fi
	grep -m 3 '^ERROR' $(ECO_BAD_CLEAR_DIR)/$(ECO_BAD_CLEAR_RUN).log
	@echo "$(ECO_BAD_CLEAR_RUN) caught the lost FILL_MAX clear"
