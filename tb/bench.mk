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

# the same copy on the sign-off command's bench, without the macro write check: the SRAM
# models give X on a read in a write cycle, so the stale writes must show as bad rows
BAD_WRITE_SIGNOFF_DIR = $(BAD_WRITE_DIR)/signoff_bench

.PHONY: sim-bad-write-enable-signoff-bench
sim-bad-write-enable-signoff-bench: $(BAD_WRITE_PATCH) tb/bench.f
	mkdir -p $(BAD_WRITE_SIGNOFF_DIR)
	cp rtl/deskew_fifo.sv $(BAD_WRITE_SIGNOFF_DIR)/deskew_fifo.sv
	patch --quiet --forward --reject-file=- $(BAD_WRITE_SIGNOFF_DIR)/deskew_fifo.sv $(BAD_WRITE_PATCH)
	grep -qx 'tb/macro_write_check.sv' tb/bench.f \
	  || { echo "tb/bench.f does not list tb/macro_write_check.sv"; exit 1; }
	sed -e 's|^rtl/deskew_fifo\.sv$$|$(BAD_WRITE_SIGNOFF_DIR)/deskew_fifo.sv|' \
	  -e '\|^tb/macro_write_check\.sv$$|d' tb/bench.f > $(BAD_WRITE_SIGNOFF_DIR)/bench.f
	grep -qx '$(BAD_WRITE_SIGNOFF_DIR)/deskew_fifo.sv' $(BAD_WRITE_SIGNOFF_DIR)/bench.f \
	  || { echo "tb/bench.f does not list rtl/deskew_fifo.sv"; exit 1; }
	! grep -q 'macro_write_check' $(BAD_WRITE_SIGNOFF_DIR)/bench.f
	status=0; \
	$(call simulate,$(BAD_WRITE_SIGNOFF_DIR)/bench.f,lane_aggregator_tb) +test=workload \
	  > $(BAD_WRITE_SIGNOFF_DIR)/workload.log 2>&1 || status=$$?; \
	if grep -q '^BENCH PASS' $(BAD_WRITE_SIGNOFF_DIR)/workload.log; then \
	  echo "the sign-off bench passed with the stuck write enable"; exit 1; \
	fi; \
	if ! grep -q '^BENCH FAIL' $(BAD_WRITE_SIGNOFF_DIR)/workload.log || [ $$status -eq 0 ]; then \
	  tail -n 20 $(BAD_WRITE_SIGNOFF_DIR)/workload.log; echo "the run did not end in BENCH FAIL (exit $$status)"; exit 1; \
	fi; \
	if ! grep -q '^ERROR .*row' $(BAD_WRITE_SIGNOFF_DIR)/workload.log; then \
	  grep '^ERROR' $(BAD_WRITE_SIGNOFF_DIR)/workload.log | head -n 5; \
	  echo "the run failed, but on no row or data mismatch"; exit 1; \
	fi
	grep -m 3 '^ERROR' $(BAD_WRITE_SIGNOFF_DIR)/workload.log
	@echo "the sign-off bench caught the stuck write enable"

# the lane modes run on a copy of the control registers that never sends lane 2 its
# restart pulse, which must fail at the ports. It runs the sign-off command's file list,
# without the macro write check, since that is the bench the mutants check uses.
BAD_RESTART_DIR ?= build/sim_bad_restart
BAD_RESTART_PATCH := tests/cases/no_lane_two_restart.patch

.PHONY: sim-bad-lane-restart
sim-bad-lane-restart: $(BAD_RESTART_PATCH) tb/bench.f
	mkdir -p $(BAD_RESTART_DIR)
	cp rtl/control_registers.sv $(BAD_RESTART_DIR)/control_registers.sv
	patch --quiet --forward --reject-file=- $(BAD_RESTART_DIR)/control_registers.sv $(BAD_RESTART_PATCH)
	sed -e 's|^rtl/control_registers\.sv$$|$(BAD_RESTART_DIR)/control_registers.sv|' \
	  -e '\|^tb/macro_write_check\.sv$$|d' tb/bench.f > $(BAD_RESTART_DIR)/bench.f
	grep -qx '$(BAD_RESTART_DIR)/control_registers.sv' $(BAD_RESTART_DIR)/bench.f \
	  || { echo "tb/bench.f does not list rtl/control_registers.sv"; exit 1; }
	! grep -q 'macro_write_check' $(BAD_RESTART_DIR)/bench.f
	status=0; \
	$(call simulate,$(BAD_RESTART_DIR)/bench.f,lane_aggregator_tb) +test=lane_modes \
	  > $(BAD_RESTART_DIR)/lane_modes.log 2>&1 || status=$$?; \
	if grep -q '^BENCH PASS' $(BAD_RESTART_DIR)/lane_modes.log; then \
	  echo "the bench passed without the lane 2 restart"; exit 1; \
	fi; \
	if ! grep -q '^BENCH FAIL' $(BAD_RESTART_DIR)/lane_modes.log || [ $$status -eq 0 ]; then \
	  tail -n 20 $(BAD_RESTART_DIR)/lane_modes.log; echo "the run did not end in BENCH FAIL (exit $$status)"; exit 1; \
	fi; \
	if ! grep -q '^ERROR .*\(st_lane_lock\|st_aligned\|row\)' $(BAD_RESTART_DIR)/lane_modes.log; then \
	  grep '^ERROR' $(BAD_RESTART_DIR)/lane_modes.log | head -n 5; \
	  echo "the run failed, but on no status or row mismatch"; exit 1; \
	fi
	grep -m 3 '^ERROR' $(BAD_RESTART_DIR)/lane_modes.log
	@echo "the lane modes run caught the missing restart"

# the lane modes run on a copy of the lane front end that keeps lane 2's word in the restart
# cycle, which must fail on a status or row mismatch. Like sim-bad-lane-restart, it runs
# the sign-off command's file list, without the macro write check.
BAD_RESTART_WORD_DIR ?= build/sim_bad_restart_word
BAD_RESTART_WORD_PATCH := tests/cases/restart_keeps_word.patch

.PHONY: sim-bad-restart-word
sim-bad-restart-word: $(BAD_RESTART_WORD_PATCH) tb/bench.f
	mkdir -p $(BAD_RESTART_WORD_DIR)
	cp rtl/lane_front_end.sv $(BAD_RESTART_WORD_DIR)/lane_front_end.sv
	patch --quiet --forward --reject-file=- $(BAD_RESTART_WORD_DIR)/lane_front_end.sv $(BAD_RESTART_WORD_PATCH)
	sed -e 's|^rtl/lane_front_end\.sv$$|$(BAD_RESTART_WORD_DIR)/lane_front_end.sv|' \
	  -e '\|^tb/macro_write_check\.sv$$|d' tb/bench.f > $(BAD_RESTART_WORD_DIR)/bench.f
	grep -qx '$(BAD_RESTART_WORD_DIR)/lane_front_end.sv' $(BAD_RESTART_WORD_DIR)/bench.f \
	  || { echo "tb/bench.f does not list rtl/lane_front_end.sv"; exit 1; }
	! grep -q 'macro_write_check' $(BAD_RESTART_WORD_DIR)/bench.f
	status=0; \
	$(call simulate,$(BAD_RESTART_WORD_DIR)/bench.f,lane_aggregator_tb) +test=lane_modes \
	  > $(BAD_RESTART_WORD_DIR)/lane_modes.log 2>&1 || status=$$?; \
	if grep -q '^BENCH PASS' $(BAD_RESTART_WORD_DIR)/lane_modes.log; then \
	  echo "the bench passed with lane 2 keeping its restart word"; exit 1; \
	fi; \
	if ! grep -q '^BENCH FAIL' $(BAD_RESTART_WORD_DIR)/lane_modes.log || [ $$status -eq 0 ]; then \
	  tail -n 20 $(BAD_RESTART_WORD_DIR)/lane_modes.log; echo "the run did not end in BENCH FAIL (exit $$status)"; exit 1; \
	fi; \
	if ! grep -q '^ERROR .*\(st_lane_lock\|st_aligned\|row_[a-z_]*\): expected' $(BAD_RESTART_WORD_DIR)/lane_modes.log; then \
	  grep '^ERROR' $(BAD_RESTART_WORD_DIR)/lane_modes.log | head -n 5; \
	  echo "the run failed, but on no status or row mismatch"; exit 1; \
	fi
	grep -m 1 'restart cycle' $(BAD_RESTART_WORD_DIR)/lane_modes.log
	grep -m 3 '^ERROR' $(BAD_RESTART_WORD_DIR)/lane_modes.log
	@echo "the lane modes run caught the kept restart word"
