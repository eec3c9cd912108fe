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
``lane_modes``            3 to 2, and 2 to 3 after a long two-lane period,
                          then 2 to 3 with ``LOCK_CFG.GOOD`` at 1, so that
                          lane 2 locks on its first block, a marker, then 3 to
                          2 and back while lane 2 sends, until a lane 2 word
                          falls in the restart cycle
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

The figures below are from the release run, ``make signoff`` on a clean
checkout of commit 5509525 (run 07 in runs/).

==========================  ==============================================
check                       result
==========================  ==============================================
bench                       12 of 12 runs pass
coverage                    99.3% of lines, 98.6% of branches
mutants                     30 of 30 over all modules, 19 of 20 in control
                            logic
gate-level simulation       every run passes on the synthesized and the
                            final netlist, from three random starts and
                            from all ones
equivalence                 final netlist equal to the synthesized one and
                            to the RTL, with ``scan_en`` held at 0
==========================  ==============================================

Release 1.2 runs
----------------

The bench and model of release 1.2 are the patch ``eco/bench.patch``, which
the build applies to a copy of the release 1.1 files with the RTL patch
(``make eco-sim``). The model follows the interface reference's FILL_MAX
section, and every full register sweep now also reads FILL_MAX. The bench can
stop a lane just before the word that completes its next block and release
that word in a chosen cycle, and it can predict the core cycle in which an APB
transfer takes effect, so the collisions fall on an exact core cycle. The
model flags each collision case when it happens, and a run fails if a case
that it aims at was never reached.

The sign-off command takes at most twelve runs, so the FILL_MAX cases are
steps at the end of five release 1.1 runs. Each of these runs first takes all
the steps that it had in release 1.1 and then its FILL_MAX steps. The
known-skew and overflow steps need lanes started at set skews. They start the
transmitter again and reset the design, and the period numbers go on from the
last period sent, so the stream and latency checks never see a period twice.
The lane-mode and reset steps go on from the three aligned lanes at a
``MARKER_CFG.PERIOD`` of 1 that their runs end with.

========================  ===============================================  =========  =========
run                       FILL_MAX content                                 cycles,    cycles,
                                                                           simulator  sign-off
========================  ===============================================  =========  =========
``workload``              register sweeps                                  9830       9840
``two_lanes``             register sweeps                                  4516       4229
``lock_thresholds``       register sweeps                                  5866       5866
``marker_faults``         register sweeps                                  3740       3390
``skew_overflow``         lanes started again 400 and 700 cycles apart,    17811      19065  
                          rows held until lane 0 holds 520 blocks, every
                          lane stopped so that only the blocks let go
                          change a count, a read in the cycle in which
                          lane 0's field rises, the overflow's flush with
                          a clear in the same cycle as a rise on lane 1,
                          520 kept after the realignment
``lane_modes``            three lanes to two with rows held and a lane 2   14102      15228
                          block a cycle after the change, no update while
                          idle, a clear in two-lane mode, three lanes
                          again
``core_reset``            a core reset alone in mid-traffic and FILL_MAX   8963       9525
                          as the first access after it, a short core
                          reset in a clear
``apb_reset``             an APB reset alone with rows held and the first  8194       8609
                          access after it, a clear that the core took
                          just before an APB reset
``registers_parity``      lanes started again 150 and 300 cycles apart,    14134      14187
                          fields within ``SKEW`` to ``SKEW`` + 8 after a
                          clear, a drift as lane 2 pauses for 300 cycles
                          and then lanes 0 and 1, reads that never fall,
                          a write with no strobe, a clear on one byte
                          strobe
``counter_saturation``    register sweeps                                  140722     140712
``marker_protocol``       register sweeps                                  7439       7524
``scan_mode``             register sweeps                                  6078       6748
========================  ===============================================  =========  =========

The two simulators draw different random numbers, so their cycle counts
differ. The simulator's cycle counts are from ``make eco-sim`` at a95d0db,
the sign-off command's from its bench in run 11.

In run 11 (``make eco-signoff`` on a clean checkout of a95d0db) the sign-off
command gave, on the patched copy:

==========================  ==============================================
check                       result
==========================  ==============================================
bench                       12 of 12 runs pass
coverage                    99.3% of lines (556 of 560), 98.6% of branches
                            (218 of 221); the lines and branches left out
                            are those of release 1.1
mutants                     30 of 30 over all modules, 19 of 20 in control
                            logic; one of the 30 lies in the FILL_MAX
                            logic (a field bit stuck at 0 in lane 0's
                            comparator) and was caught by ``scan_mode``
gate-level simulation       every run passes on the resynthesized and the
                            ECO netlist, from three random starts and from
                            all ones
equivalence                 ECO netlist equal to the resynthesized one in
                            every output, register and macro input, and
                            the resynthesized netlist equal to the patched
                            RTL with ``scan_en`` held at 0
==========================  ==============================================

The surviving control mutant is the one of release 1.1 (section "Surviving
mutants"). The command draws its mutants itself, so only one of them fell in
the new logic; no other mutant of it was run.

``make eco-sim-bad-fill-clear`` runs ``registers_parity`` on a copy of the
patched RTL whose writes to 0x018 reach the control registers without
strobes, so the register is never cleared. The run fails on a read of 0x018
in its known-skew steps.

Speed grade runs
----------------

The speed grade (release 1.3) is judged by release 1.2's testbench and
reference model, unchanged: the grade's design file names the same patched
copy of the bench and model and the same twelve runs, and gives ``core_clk``
a period of 0.800 ns, which the sign-off command hands to every run as
``+period_ns``. The simulator's runs of the grade (``make fast-sim``) take the
same plusarg. The grade has no RTL patch of its own, so its RTL is release
1.2's, and the marker-to-row latency that the bench compares with the model
is release 1.2's cycle for cycle.

==========================  ==============================================
check                       result, run 13
==========================  ==============================================
bench, sign-off command     every run passes; 10,237 cycles compared
bench, simulator            every run passes at ``+period_ns=0.800``
``row_gbps``                223.4 Gbps in ``workload``
``drain_gbps``              480.0 Gbps, one row a cycle at 0.800 ns
coverage                    99.3% of lines and 98.6% of branches
mutants                     30 of 30 over all modules, 19 of 20 in
                            control logic, the survivor being the one of
                            release 1.1 (section "Surviving mutants")
gate-level simulation       every run passes on the synthesized and routed
                            netlists
equivalence                 synthesized and routed netlists equal to the
                            patched RTL with ``scan_en`` held at 0; the
                            placed netlist too, in CI
==========================  ==============================================

The PHY pattern of the testbench counts in cycles, so at 0.800 ns the
workload carries about 141 Gbps instead of 120, and the rates above scale
with the clock. The grade's power, measured in that run's window, is
therefore an upper figure for the router's 120 Gbps.

Release 1.4 runs
----------------

Release 1.4 is judged by release 1.2's testbench, reference model and design
file, unchanged, since its RTL is release 1.2's and no spare cell drives
anything. The sign-off command runs the bench on that RTL and the
gate-level runs on release 1.2's synthesized netlist and on release 1.4's
routed netlist, spares included. The spare check holds every spare to its
tie, its clock and its open outputs, and keeps it off the scan chains, and
the scan shift check flushes the eight chains of release 1.2, which no spare
joins.

==========================  ==============================================
check                       result, run 17
==========================  ==============================================
bench, sign-off command     every run passes; 9,840 cycles compared
``row_gbps``                189.9 Gbps in ``workload``
``drain_gbps``              408.1 Gbps
coverage                    99.3% of lines and 98.6% of branches
mutants                     as release 1.2, with the same survivor
gate-level simulation       every run passes on the synthesized and routed
                            netlists
equivalence                 routed netlist with its spares equal to
                            release 1.2's synthesized netlist and to the
                            patched RTL, with ``scan_en`` held at 0
spare check                 633 spares in 34 clusters and 3 groups, every
                            input tied, every output open, no spare on a
                            chain, every register within its reach
==========================  ==============================================

Release 1.5 runs
----------------

The bench and model of release 1.5 are the patch ``eco/lock_lost_bench.patch``,
applied after release 1.2's two patches and the RTL patch (``make
metal-sim``). They were written from the interface reference by someone
other than the RTL change's author. The model predicts ``STATUS`` bits 10:8,
so every register sweep of the twelve runs checks them, and the bench can
hold a lane on the last word of a bad-header block and let it go in a chosen
cycle, so that a lock loss falls on the core cycle of a ``STATUS`` access.
The sign-off command takes at most twelve runs, so the ``LOCK_LOST`` cases
are steps at the end of five runs, after each run's own steps. A first
version with six runs of their own failed the design check (run 18).

=====================  ====================================================  =========  =========
run                    ``LOCK_LOST`` steps                                   cycles,    cycles,
                                                                             before     after
=====================  ====================================================  =========  =========
``two_lanes``          lane 2 unlocked in two-lane mode sets neither its     4,516      10,818
                       bit nor ``LOCK_LOSS_2``, lane 2's bit kept across
                       the change to two lanes and cleared while idle, a
                       drop of lane 2 in the cycle of that change
``lock_thresholds``    a lock loss on each lane sets only its bit, two       5,866      15,037
                       lanes at once, 15 bad headers on each lane keep
                       every bit at 0, a counter clear and a realignment
                       leave the bits
``marker_faults``      clears of one bit, of zeros, without strobe 1, on     3,740      13,018
                       other bytes and with no strobe; bits 2:0 and 4
                       ignore writes; no ``apb_pslverr``; a clear of one
                       lane in another's set cycle, a set and a clear of
                       one bit in one cycle, a read in the set cycle
``core_reset``         a core reset alone in mid-traffic with ``STATUS``     8,963      15,547
                       as the first access, a clear as the first access
                       after a second reset, a short reset inside a clear
``apb_reset``          an APB reset alone with ``STATUS`` as the first       8,194      12,003
                       access, a clear as the first access, a lock loss
                       during the reset, a clear that the core had seen
                       and one that it had not
=====================  ====================================================  =========  =========

The cycle counts are the simulator's. The twelve runs grew from 241,395 to
276,539 cycles (14.6%), and took 3.3 s together in Verilator.

Each of the five runs must end in ``BENCH FAIL`` on a ``STATUS`` read on two
bad copies of the patched RTL, one in which a lock loss never sets its bit
and one in which any register write clears every bit (``make
metal-sim-bad``, in CI). ``make metal-mutants`` runs 18 mutants of the new
logic (``tests/cases/lock_lost_mutants.tsv``: the clear's decode, strobe and
data bits, the set's source and lane, the reset, the set against the clear,
the read's position and select) against these runs, ``workload`` and
``registers_parity``, and fails on a survivor. In its first run the mutant
that sets a bit on the bad-header event survived, since the runs read
``STATUS`` only after a lock loss, whose bad header both events count. The
15-bad-header step was added for it. A mutant that also cleared on a read
with strobe 1 set survived too: APB4 reads carry no strobes, so no transfer
can show it, and it was replaced in the list by one that clears on any
access to 0x010. All 18 are killed.

Release 1.6 runs
----------------

Release 1.6 has release 1.5's function and runs release 1.5's patched bench
and model unchanged, on its own copy of the sources (``make compact-sim``).
No bench fault was found in this release. In its sign-off run the twelve runs
passed on the RTL and on the routed netlist, with lines at 99.3% and
branches at 99.1%, and the mutants at 100% overall (30 of 30) and 95% of the
control mutants (19 of 20), the survivor being the capture valid bit's reset, argued
in section "Surviving mutants" (runs/, run 20). The bad copies and the 18 mutants of the ``LOCK_LOST`` logic were not
run again for this release, since its RTL and bench are release 1.5's.

Release 1.7 runs
----------------

Release 1.7's bench and model change is ``eco/register_path_bench.patch``,
applied after release 1.5's, and was written from the specification and the
interface reference by engineers who did not write the RTL change. The model
follows the documents in three places: after a core reset the core drops a
request that the slice raised before it saw the core-reset flag, the slice
raises a request only once the flag has read clear at three ``apb_pclk``
edges in a row (the edge that raises it counted), and ``INJECT.ARM`` clears
in the cycle in which the armed block is accepted, with a write in that cycle
winning for each byte that it writes. The new steps go at the end of two runs:

========================  =====================================================  =========  =========
run                       register path content                                  cycles,    cycles,
                                                                                 before     after
========================  =====================================================  =========  =========
``core_reset``            back-to-back writes of ``MARKER_CFG``, ``LOCK_CFG``    15547      30690
                          and ``CTRL`` behind a ``STATUS`` write, with a core
                          reset of 0.2 to 15 ns placed 0.3 to 2 ns into the
                          second access phase, and writes between two 300 ps
                          core resets 26 to 37.5 ns apart, whose flag reads
                          clear for one or two edges. Each second transfer
                          must end as the model gives, and every register must
                          read its reset value once the flag has cleared
``registers_parity``      ``INJECT`` written again while armed, re-arming the    14134      23517
                          lane or changing ``LANE`` alone, with the lane's
                          block released from two cycles before to two cycles
                          after the core cycle of the write, ``ARM`` and
                          ``PARITY_ERROR`` read before and after the lane's
                          next block
========================  =====================================================  =========  =========

The cycle counts are the simulator's (``make compact-sim``). The steps fail
on two bad inputs, which CI runs: release 1.6's RTL, where ``core_reset``
fails on a write that takes effect after a short core reset and
``registers_parity`` on the lost re-arm (``make compact-sim-unmended``), and
a copy whose slice raises a request at the first clear read of the flag
(``tests/cases/slice_one_clear_read.patch``), where ``core_reset`` fails
between the two resets (``make compact-sim-bad-slice``).

The steps do not cover the order in which the flag and the acknowledge reach
the slice on the same edge, a read between two core resets, a core reset
combined with an APB reset or ``scan_mode``, a block offered in a flush cycle,
or a slice that counts two clear reads instead of three, and they run only at
the nominal clocks. The model's core side reads its own copy of the flag's
stages, not a model of the core's synchronizer.

The level applies ``eco/bench_build.patch`` after the bench and model change.
In it one process drives every APB transfer while the calling step waits, and
another ends the run at the error limit, in place of a copy of the transfer
and of the run's end in each caller. Verilator copies a task into each
caller, and without the patch the bench becomes one function in a C++ file
of about 89 MB, which does not compile within an hour. With the patch the
build takes about a minute. The caller still draws ``apb_pprot``, so every
random value is drawn in the same process and order, and the twelve runs print
the same lines in the simulator with and without the patch. In release 1.8's
sign-off run the twelve runs passed on the RTL and on the synthesized and
routed netlists, with lines at 99.3% and branches at 99.1%, and the mutants
at 100% (30 of 30) and 95% of the control mutants (19 of 20), the survivor
being the capture valid bit's lost reset (section "Surviving mutants", run
22).

Marker-to-row latency
---------------------

The bench measures the latency of every marker period on the design and on
the model, from the cycle after the marker's last bit is sent to the PHY on
the last lane to the cycle in which the row that carries the period's first
block leaves. Each run fails on any period whose latency differs by a cycle,
or that one side delivers and the other does not. The figures below are the
bench's own lines from the sign-off command's runs of the bench in the
release run (run 07). The
long latencies are those of periods that wait in the FIFOs for alignment after
a realignment or a skew change.

======================  =========  ===========  ===========
run                     periods    lowest       highest
                        compared   (cycles)     (cycles)
======================  =========  ===========  ===========
``workload``            138        14           658
``two_lanes``           97         16           572
``lock_thresholds``     77         15           169
``marker_faults``       52         15           145
``skew_overflow``       77         14           65
``lane_modes``          135        15           471
``core_reset``          99         15           124
``apb_reset``           123        15           124
``registers_parity``    167        15           471
``counter_saturation``  282        14           15
``marker_protocol``     60         15           651
``scan_mode``           66         15           106
======================  =========  ===========  ===========

Every period compared matched, in all twelve runs. Since the release,
``lane_modes`` ends with one more step (section "Surviving mutants"). The
sign-off command's bench then compares 172 periods in that run, from 15 to
471 cycles, and gives the figures above for the other eleven.

Surviving mutants
-----------------

Three mutants in control logic survived the mutants check of run 06. The
first is worked through against the specification below and cannot change
an output. The other two change what the design does, and the bench now
catches both. In the release run (run 07) the first is the only survivor.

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
the kit's SRAM model hides by returning the old word. The design never reads a
macro in a cycle in which it writes it (specification, section "FIFO and
banks"), so the project's SRAM models (``tb/fakeram_256x64.v`` and
``tb/fakeram7_256x32.v``) drive the read port to X in a write cycle as well as
in a cycle with ``ce_in`` low. With these models the sign-off command's bench
fails on the mutant in the simulator. The X words reach the head queues, the
lanes do not align and the rows differ from the model. ``make
sim-bad-write-enable-signoff-bench`` applies the mutant to a copy of the FIFO
and passes only when the workload run, on the sign-off bench's file list,
ends in BENCH FAIL on a row mismatch. In the release run the mutants check
caught it.

The simulator's bench keeps the macro write check as a second check. Probes
bound into the SRAM macro models (``tb/macro_write_check.sv``) report every
write, and each write must carry the entry that the reference model committed
to that lane and bank one cycle earlier, at that entry's address and on all
three macros of the bank. ``make sim-bad-write-enable`` applies the mutant to
a copy of the FIFO and passes only when the workload run fails on this check.
The sign-off command's bench may not reach inside the design, so the file is
listed in ``tb/bench.f`` alone.

The third held ``cfg_three_lanes`` at 1 in the logic of lane 2's restart pulse
(``u_control_registers.lane_two_restart``), so lane 2 is not restarted when
``CTRL.THREE_LANES`` goes from 0 to 1. An inactive lane already hunts from an
empty window with its counts cleared, so the restart's own effects are the
cleared descrambler history and the dropped word of the cycle of the change.
The last step of ``lane_modes`` returns to three lanes with ``LOCK_CFG.GOOD``
at 1, so that lane 2 locks on its first block and writes it. That block is
lane 2's marker, sent from bit 0 of its first word with the scrambler state at
zero. Only with the history cleared is it found as a marker, and the bench
checks that the lanes align on its period, besides comparing every status
output and row with the model. ``make sim-bad-lane-restart`` removes the pulse
in a copy of the control registers and passes only when ``lane_modes``, on the
sign-off bench's file list, ends in BENCH FAIL on a status or row mismatch. The
mutants check caught it in the release run.

The dropped word is tested as well. A word that reaches lane 2 in the restart
cycle is discarded (specification, section "Lock and slip"), and the
reference model follows that rule. After the step above, ``lane_modes`` goes
to two lanes and back while lane 2's transmitter keeps sending at three lanes,
and repeats the change until a valid lane 2 word falls in the restart cycle.
The run fails if none does, and its log gives the count. Keeping that word
moves lane 2's window by 64 bits and with it the cycle in which lane 2 locks.
``make sim-bad-restart-word`` keeps the word in a copy of the lane front end
and passes only when ``lane_modes``, on the sign-off bench's file list, ends
in BENCH FAIL on a status or row mismatch. It first fails on
``st_lane_lock``. The mutants check in CI on commit 0b0ebd6, the first with
this step, left the capture valid bit's reset as its one survivor.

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
- The word discarded in lane 2's restart cycle is tested at one change to
  three lanes in ``lane_modes``, at line rate and with one seed (section
  "Surviving mutants"). ``make sim-bad-restart-word`` shows that a lane 2
  that keeps the word fails the run.
- No bad copy of the patched RTL updates a FILL_MAX field while its lane is
  idle, because the bad input was written without reading the patched
  control registers. The case is run in the FILL_MAX steps of ``lane_modes``
  and compared with the model.
- The lane-mode and reset steps run at the lane skews that ``lane_modes``,
  ``core_reset`` and ``apb_reset`` leave, not at set skews. None of their
  checks depends on the skew.
- A clear "during a realignment" is run in the flush cycle itself and before
  a flush with high counts, not at every cycle of the search.
- Since reset, a field can exceed ``SKEW`` by up to a marker period, because
  the leading lane collects blocks while it waits for alignment. The known
  skew case therefore clears the register after alignment first.
- Markers carry no check of their own, so a corrupted marker pairs rows of
  different periods until the next marker check (specification, section
  "Alignment"). ``marker_protocol`` fixes this outcome; it is not a fault of
  the design.
