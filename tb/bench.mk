# the workload run on a copy of the FIFO whose lane 2 bank 1 macro write enable stays high
# after reset, which must fail on the macro write check
BAD_WRITE_DIR ?= build/sim_bad
BAD_WRITE_PATCH := tests/cases/stuck_write_enable.patch
BAD_WRITE_MESSAGE := macro write without a committed entry: lane 2 bank 1

.PHONY: sim-bad-write-enable
sim-bad-write-enable: $(BAD_WRITE_PATCH) tb/bench.f
	mkdir -p $(BAD_WRITE_DIR)
	cp rtl/deskew_fifo.sv $(BAD_WRITE_DIR)/deskew_fifo.sv
	patch --quiet --forward --reject-file=- $(BAD_WRITE_DIR)/deskew_fifo.sv $(BAD_WRITE_PATCH)
	sed 's|^rtl/deskew_fifo\.sv$$|$(BAD_WRITE_DIR)/deskew_fifo.sv|' tb/bench.f > $(BAD_WRITE_DIR)/bench.f
	grep -qx '$(BAD_WRITE_DIR)/deskew_fifo.sv' $(BAD_WRITE_DIR)/bench.f \
	  || { echo "tb/bench.f does not list rtl/deskew_fifo.sv"; exit 1; }
	status=0; \
	$(call simulate,$(BAD_WRITE_DIR)/bench.f,lane_aggregator_tb) +test=workload \
	  > $(BAD_WRITE_DIR)/workload.log 2>&1 || status=$$?; \
	if grep -q '^BENCH PASS' $(BAD_WRITE_DIR)/workload.log; then \
	  echo "the bench passed with the stuck write enable"; exit 1; \
	fi; \
	if ! grep -q '^BENCH FAIL' $(BAD_WRITE_DIR)/workload.log || [ $$status -eq 0 ]; then \
	  tail -n 20 $(BAD_WRITE_DIR)/workload.log; echo "the run did not end in BENCH FAIL (exit $$status)"; exit 1; \
	fi; \
	if ! grep -q '^ERROR .*$(BAD_WRITE_MESSAGE)' $(BAD_WRITE_DIR)/workload.log; then \
	  grep '^ERROR' $(BAD_WRITE_DIR)/workload.log | head -n 5; \
	  echo "the run failed, but not on the macro write check"; exit 1; \
	fi
	grep -m 3 '^ERROR' $(BAD_WRITE_DIR)/workload.log
	@echo "the macro write check caught the stuck write enable"
