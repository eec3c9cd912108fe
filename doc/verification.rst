Verification
============

The design is verified by a self-checking top-level testbench with a
cycle-accurate reference model, by two protocol models (the Model checking document),
by the sign-off command's bench, coverage, mutant, gate-level and equivalence
checks, and by the project's own checks in checks/. The bench and the model
were written from the specification by engineers who did not write the RTL.

Reference model
---------------

``model/lane_aggregator_model.sv`` is written against the frozen memory plan:
per lane two 256 x 128 payload banks and two 256 x 32 sideband banks, with the
same 4-cycle read latency. It takes the port inputs, follows the
specification's timing table, FIFO arbitration, prefetch, search, marker
checks, realignment and packer rules, and predicts every output row, status
output and register read cycle by cycle. It takes ``CROSSBAR_BLOCKS`` as a
parameter. The bench instantiates it at the design's width of 3 and again at
width 2, so that the drain rate at width 2 is measured on the model.

Testbench
---------

``tb/lane_aggregator_tb.sv`` has a transmitter per lane (headers, scrambler,
markers, striping, random bit offsets, line-rate and PHY-peak valid patterns,
skew), an APB master and a checker. Every run compares every row, status
output, register read and marker-to-row latency with the model, and every
row's payload with the transmitted stream. ``scan_out`` must be low outside
``scan_mode``. A watchdog ends each run. The design asserts the 4-cycle read
path on every read and one take per cycle while backlogged.

========================  =======================================================
run                       content
========================  =======================================================
``workload``              three lanes at line rate (the power window), then PHY
                          peak (``row_gbps``), then ``CTRL.ENABLE`` held and set
                          again (``drain_gbps``)
``two_lanes``             two-lane mode, realignment at each packer carry phase
``lock_thresholds``       slip from random offsets, lock loss at 16 bad headers
                          in 64 on the leading lane, thresholds by register
``marker_faults``         lost, misplaced and wrong-sequence markers, a
                          wrong-lane marker, lanes 0 and 1 crossed
``skew_overflow``         skew of 461 blocks, overflow on every lane
``lane_modes``            3 to 2, and 2 to 3 after a long two-lane period
``core_reset``            core resets in mid-traffic and in mid-transfer, short
                          resets, the first access after each, every counter read
``apb_reset``             APB resets in mid-transfer, the first access after,
                          a core clock slower than the APB clock
``registers_parity``      register map, strobes, unmapped addresses, parity
                          error injection
``counter_saturation``    counters held at 0xFFFF
``marker_protocol``       the protocol models' cases: a wrong sequence number in
                          the search, a false marker after a lost one, a pop just
                          before a flush, a second pending marker, heads 128 apart
``scan_mode``             one-edge core resets through the reset bypass, with
                          reads in flight and with the counters' gates closed, an
                          APB reset in mid-transfer
========================  =======================================================

The twelve runs take about 4 s in the simulator. The specification's
figures come from ``workload``: 189.9 Gbps delivered at the PHY peak and
408.1 Gbps drained at width 3 (272.2 Gbps for the width-2 model).

Results
-------

The figures below are from the whole sign-off run at commit dcd8ca6
(run 05 in runs/).

==========================  ==============================================
check                       result
==========================  ==============================================
bench                       12 of 12 runs pass
coverage                    99.3% of lines, 99.1% of branches
mutants                     30 of 30 over all modules, 18 of 20 in control
                            logic
gate-level simulation       every run passes on the synthesized and the
                            final netlist, from three random starts and
                            from all ones
equivalence                 final netlist equal to the synthesized one and
                            to the RTL, with ``scan_en`` held at 0
==========================  ==============================================

Surviving mutants
-----------------

Two mutants in control logic survived that run. Both were worked through
against the specification and neither can change an output.

- Lost reset of the FIFO capture register's valid bit
  (``g_lane[0].u_fifo.data_valid``). After a reset of two or more edges the
  register reloads 0 from its input. After a one-edge reset through the
  bypass, the flush, which leaves reset high, holds ``fill_valid`` low and
  clears the bit. The only other effect is one extra load of ``fill_data``,
  which is used only with ``fill_valid``, and every ``fill_valid`` follows a
  fresh load.

The second held lane 2's bank 1 write-data clock gate enable at 1 in the logic
of the registered macro write enable (``g_lane[2].u_fifo.macro_we[1]``). Each
read of that bank then also writes stale data into the entry being read, which
the simulation models hide by returning the old word. The simulator runs of
the testbench now catch it. Probes bound into the SRAM macro models
(``tb/macro_write_check.sv``) report every write, and each write must carry
the entry that the reference model committed to that lane and bank one cycle
earlier, at that entry's address and on all three macros of the bank.
``make sim-bad-write-enable`` applies the mutant to a copy of the FIFO and
passes only when the workload run fails on this check. The sign-off command's
bench may not reach inside the design, so the file is listed in
``tb/bench.f`` alone, and the mutants check still counts the mutant as a
survivor.

Known weaknesses
----------------

- Simulation applies each reset to every register on one edge, so it cannot
  show a reset that some registers take an edge before others. The alignment
  of every reset assertion to the clock rests on the timing check
  ``check-resets`` (Own checks, section "Reset alignment"), run on the
  synthesized, placed and routed netlists.
- The APB-reset case of a write that the core has not seen is run with the
  core clock slowed to 23.3 ns, which keeps the previous acknowledge high.
  At speed the core takes any request that the slice raises in the two or
  three edges before the slice takes the reset.
- The reset-bypass runs found that the FIFO's read-path assertion looked at
  the reset in one past cycle only and fired after a one-edge reset with a
  read in flight. The assertion was corrected, and ``scan_mode`` now covers
  that case.
- The crossbar and controller RTL was checked by its writer against a restated
  copy of the reference model's controller section during development, so the
  model and those units are not fully independent in their reading of the
  specification's open points.
- The design is simulated at ``CROSSBAR_BLOCKS`` = 3 only, because a bench may
  not override the design's parameters. Width 2 is covered by the model alone.
- Markers carry no check of their own, so a corrupted marker pairs rows of
  different periods until the next marker check (specification, section
  "Alignment"). ``marker_protocol`` fixes this outcome; it is not a fault of
  the design.
