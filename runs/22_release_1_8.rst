Run 22: release 1.8
===================

Release 1.8 signs off release 1.7's layout. Its sources are release 1.7's
with one more patch to the level's bench, ``eco/bench_build.patch``, which
changes how the bench is built and nothing that it drives or checks.

The cause
---------

Release 1.7's sign-off runs stopped in the Verilator builds of bench,
coverage, mutants, gate-level simulation and power (run 21). The build of the
patched bench alone was repeated with the sign-off command's own command
line. Its verilation took 713 s and wrote 94 MB of C++, 89 MB of it in one
file, where release 1.1's bench took 121 s and 52 MB. Almost all of that file
is one function::

    932016 VlCoroutine Vbench___024root___eval_initial__TOP__Vtiming__2__1(Vbench___024root* vlSelf) {

This is the bench's main process. Verilator copies every task and function
into each caller, so a step that calls ``write_register`` ten times carries
ten copies of ``apb_transfer``, and each copy its own calls of ``fail``. In
the bench ``fail`` called ``finish_run`` on the error limit, so each of the
4,354 copies of ``fail`` carried a copy of ``finish_run`` with its loops
over the latency tables. Counted from the source with every call expanded,
642 copies of ``apb_transfer`` and the copies of ``finish_run`` made up about
204,000 of the 279,000 lines in the main process. The register path steps had
doubled both counts, and the compile time of one such function grows faster
than its length (below).

Marking the tasks ``no_inline_task`` was tried first and refused, since
Verilator does not keep a task apart that reads module variables::

    %Error-IMPURE: tb/lane_aggregator_tb.sv:598:18: Unsupported: External variable referenced by non-inlined function/task: 'apb_transfer'

The fix
-------

``eco/bench_build.patch`` ends a run at the error limit in a process of its
own, and drives every APB transfer from one process, with ``apb_transfer``
left as a short task that hands its arguments to that process and waits.
With the first change alone the file was 14 MB and compiled in 32 minutes.
With both, verilation takes 5 s and writes 7.7 MB, the largest file is
3.8 MB, and the compile takes 50 s.

A first version put the error limit into the main process's watchdog
``fork``. The runs still passed, but their cycle counts moved (``scan_mode``
from 6,078 to 6,557), since each forked process takes its seed from its
parent's random sequence and so moves every later value. In the version that
was kept, the error limit and the transfer process are ``initial`` blocks
declared after the main one, and the caller draws ``apb_pprot`` as before.
All twelve runs then printed the same lines in the simulator as with release
1.7's bench, but for the path of the source in one warning. The error limit
was seen to act: release 1.6's RTL with ``+max_errors=3`` ended the
``core_reset`` run with ``BENCH FAIL`` after 3 errors, and after 20 without
the argument.

The sign-off run
----------------

``make compact-signoff COMPACT_SIGNOFF_FLAGS="--record -j 14"`` on a clean
checkout of 2ddebb5 built the level from its sources, ran the sign-off
command and the own checks in 13 minutes, with a
DEF and a routed netlist equal byte for byte to release 1.7's and a GDS with
the same shapes (the layout comparison of KLayout found no difference, and
only the time stamps differ). The sign-off command passed::

    PASS  coverage     3 of 3 items passed, 123 s
    PASS  bench        16 of 16 items passed, 320 s
    PASS  drc          3 of 3 items passed, 359 s
    PASS  gatesim      24 of 24 items passed, 378 s
    PASS  mutants      2 of 2 items passed, 422 s
    PASS  power        4 of 4 items passed, 433 s
    PASS  ir           2 of 2 items passed, 469 s
    PASS  goals        15 of 15 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lane_aggregator_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures were committed as deffa28, and ``signoff run
signoff/lane_aggregator_compact.toml --release`` on that commit gave::

    PASS  bench        16 of 16 items passed, 96 s
    PASS  gatesim      24 of 24 items passed, 382 s
    PASS  ir           2 of 2 items passed, 463 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lane_aggregator_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``mutants`` check's one survivor is release 1.1's, the capture valid
bit's lost reset, argued in the Verification document.

The project's own checks on the final netlist and layout, in the same make
call, all passed:

=====================================  =====================================
check                                  result
=====================================  =====================================
floorplan and scan check, final        passes
floorplan check, bad input             fails at 69.91%
spare check before the tree            pass; least margins 17.6 of 20.0 um
                                       (control) and 25.0 of 27.0 um
                                       (datapath) on the final timing
spare check, bad input                 fails on a group flop moved to a
                                       cluster flop's leaf
equivalence tool                       no difference, the final netlist
                                       against the patched RTL
scan shift through all eight chains    every chain delivered its pattern
reset from unknown                     no unknown control output, RTL and
                                       routed netlist
reset alignment                        pass
SLVT share, hold buffers, macros       0.0%, 1.02% of area (869), 18 and no
                                       ``fakeram_256x128``
slip loop in one cycle                 +122.5 ps worst
read decision to crossbar input        4 cycles, on every read
hand-off views against the block       pass
hand-off SDC against the block         every worst slack within 1 ps
=====================================  =====================================

Before and after
----------------

=====================================  =====================  =====================
figure                                 release 1.7 (run 21)   release 1.8
=====================================  =====================  =====================
patched bench, verilation              713 s, 94 MB           5 s, 7.7 MB
patched bench, largest C++ file        89 MB                  3.8 MB
patched bench, compile                 not done in 60 min     50 s
sign-off run                           stopped after 21       SIGNOFF PASS in
                                       checks                 469 s
setup, ``func``, SS                    +87.9 ps (report)      +87.9 ps
hold, FF                               +14.5 ps (report)      +14.5 ps
power in the workload window           not measured           78.0 mW
static drop, VDD and VSS               not measured           0.69% and 0.68%
``row_gbps``, ``drain_gbps``           not measured           189.9, 408.1 Gbps
coverage, lines and branches           not measured           99.3%, 99.1%
mutants, all and control               not measured           100%, 95%
port register skew                     not measured           13.6 ps
clock skew                             not measured           26.9 ps
=====================================  =====================  =====================

The layout is the same, so setup and hold are the same figures. Release 1.7's
were read from the timing reports of its unfinished run.

DRC windows
-----------

``make compact-drc-seeds COMPACT_DRC_SEEDS="1 2 ... 12"`` ran the sign-off
command's DRC alone on the GDS for seeds 1 to 12, and each passed with no
marker outside the classes that stock blocks break. With the record run's
own draw, ``make compact-drc-windows`` counts the windows of 10 um drawn::

    drawn: 150 of 238 windows in 13 runs, 63% of the die
      160 um  #############.
      150 um  .############.
      140 um  .....##.#.###.
      130 um  ..#..#..#.###.
      120 um  ..#.##..#.###.
      110 um  #############.
      100 um  #############.
       90 um  .#...#..#.###.
       80 um  ..#..##.#.###.
       70 um  ..#..#..#.###.
       60 um  ..#..#..#.###.
       50 um  #############.
       40 um  ###..#.##.###.
       30 um  ..#.###.#.###.
       20 um  ..#..#..#####.
       10 um  ..#..#..#.###.
        0 um  .############.
    drc windows: OPEN, 88 windows not drawn

Not checked
-----------

The 88 windows that no draw took were not checked, among them the strip
along the east edge and windows over the insides of the macro rows, as on
release 1.6's GDS. Release 1.6's open items on the floorplan and grid apply
unchanged. The base level's bench (releases 1.1 to 1.6) keeps the copies,
since frozen sources are not edited, and builds in about seven minutes.
