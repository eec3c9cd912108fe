Release 1.3
===========

Release 1.3 is commit b05a5bb. It is the speed grade of release 1.2 at
1.25 GHz, signed off as the level ``lane_aggregator_fast`` with ``core_clk``
at 0.800 ns (Speed grade plan). Its function, outline, pins, macros and port
budgets are release 1.2's. It is laid out again from release 1.2's sources
with its own constraints and settings in build/fast/. Releases 1.1 and 1.2
and everything that they build from are as they were.

The runs
--------

On a clean checkout of b05a5bb, with build/ a link to an empty folder and the
checkout beside the locked limits, three commands ran in turn:

- ``make releases`` rebuilt release 1.1 from synthesis to GDS and its views
  and gave SIGNOFF PASS (29 passed, ``record`` 20 of 20), then release 1.2 by
  its ECO on that layout, SIGNOFF PASS (30 passed, ``frozen`` and ``record``
  20 of 20), with every own check of both passing, in 33 minutes. Every
  recorded figure of both equals run 11's.
- ``make fast-signoff`` then built the speed grade in the same build folder,
  from the copy of release 1.2's sources through synthesis at 0.800 ns and
  every flow stage to GDS, its views and its simulator runs, and ran the
  sign-off command on ``signoff/lane_aggregator_fast.toml`` and the project's
  own checks, in 18 minutes::

      PASS  design       14 of 14 items passed, 57 s
      PASS  equiv        6 of 6 items passed, 84 s
      PASS  slack        45 of 45 items passed, 115 s
      PASS  clocks       16 of 16 items passed, 339 s
      PASS  bench        16 of 16 items passed, 640 s
      PASS  drc          3 of 3 items passed, 640 s
      PASS  gatesim      24 of 24 items passed, 712 s
      PASS  mutants      2 of 2 items passed, 730 s
      PASS  coverage     3 of 3 items passed, 775 s
      PASS  ir           2 of 2 items passed, 940 s
      PASS  goals        14 of 14 items passed, 0 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS lane_aggregator_fast: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults

- ``signoff run signoff/lane_aggregator_fast.toml --release`` on the same
  build gave::

      PASS  slack        45 of 45 items passed, 101 s
      PASS  clocks       16 of 16 items passed, 339 s
      PASS  drc          3 of 3 items passed, 599 s
      PASS  ir           2 of 2 items passed, 757 s
      PASS  bench        16 of 16 items passed, 758 s
      PASS  coverage     3 of 3 items passed, 817 s
      PASS  goals        14 of 14 items passed, 0 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS lane_aggregator_fast: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults

  in 14 minutes, with the release bars applied (its report marks the run as
  a release) and nothing open.

The figures that ``record`` compares were written by a whole SIGNOFF PASS run
with ``--record`` on a clean checkout of bb7b499 and committed as b05a5bb,
which changes nothing else. The commits between bb7b499 and b05a5bb add make
targets, run records and documents that the build does not read.

The project's own checks on the grade's final netlist and layout passed:

=====================================  =====================================
check                                  result
=====================================  =====================================
scan shift through all eight chains    every chain delivered its pattern;
                                       chains of 1,371 (six), 1,369 and 79
                                       flops
reset from unknown                     no unknown control output, RTL and
                                       routed netlist
reset alignment                        pass, three synchronizers aligned
SLVT share                             2.9% (938 of 32,120 cells)
hold buffers                           0.85% of cell area (673 cells)
slip loop in one cycle                 +49.3 ps worst (lane 1, ``avail`` to
                                       lock counters); ``avail`` to
                                       ``avail`` +93.0 ps worst
read decision to crossbar input        4 cycles, asserted on every read of
register                               the workload run
macros                                 12 ``fakeram_256x64`` and 6
                                       ``fakeram7_256x32``, no
                                       ``fakeram_256x128`` in the layout or
                                       either netlist
hand-off views against the block       pass
hand-off SDC against the block         every worst slack within 1 ps
=====================================  =====================================

The grade's DEF was also compared with release 1.2's of the same build in a
Python session (not kept as a script): the PINS section is identical, and so
are the 18 macros' names, masters, places and orientations and the die area.

Release 1.2 against release 1.3
-------------------------------

Release 1.2 figures are from run 11 and release 1.3 figures from the runs
above. Slack is sign-off's.

============================  ====================  ====================
figure                        release 1.2           release 1.3
============================  ====================  ====================
period of ``core_clk``        0.941 ns              0.800 ns
setup, ``func``, SS           +84.8 ps              +60.0 ps
setup, ``func``, TT           +288.3 ps             +160.1 ps
setup, ``func``, FF           +328.9 ps             +195.0 ps
setup, ``shift``, SS          +317.7 ps             +503.9 ps
setup TNS, both modes         0                     0
hold, both modes, SS          +36.8 ps              +32.6 ps
hold, both modes, TT          +24.5 ps              +23.9 ps
hold, both modes, FF          +15.1 ps              +13.0 ps
placed cells                  31,868                32,120
SLVT cells                    0 (0.0%)              938 (2.9%)
cell area                     5,722.5 um2           5,732.7 um2
hold buffers                  702, 0.86% of area    673, 0.85% of area
wire length                   275,118 um            273,913 um
power, workload window        77.55 mW              91.05 mW
of which macros               66.16 mW              77.45 mW
of which clock tree           2.37 mW               3.02 mW
leakage                       2.33 mW               2.34 mW
IR drop, VDD                  0.66% (4.59 mV)       0.73% (5.08 mV)
IR drop, VSS                  0.57% (4.01 mV)       0.79% (5.56 mV)
clock latency, mean           266 ps                305 ps
clock skew                    20.8 ps               20.6 ps
port register skew            12.5 ps               11.8 ps
clock slew at TT              30.4 ps               26.2 ps
``row_gbps``, ``drain_gbps``  189.9 and 408.1 Gbps  223.4 and 480.0 Gbps
============================  ====================  ====================

The power, drop and rates of release 1.3 are those of the same testbench
pattern at 0.800 ns, about 141 Gbps of line rate, so the power and drop are
upper figures for 120 Gbps. The core clock tree of the grade has 616 buffers
against 608, with 16 ``BUFx16f`` against 31 and more ``BUFx8``, and its mean
latency is 39 ps longer. Why the tree builder chose so, and why the ``shift``
setup gained 186 ps, was not analysed.

What was not run
----------------

- The DRC deck drew 57 of the 285 windows in each sign-off run of the grade,
  and the six further seeds of run 14 brought the count to 145. The rest
  were not checked.
- The power and drop rest on the macros' typical-only models and are
  estimates. The drop was analysed with ideal supplies at the M9 pins.
- The grade has no RTL patch of its own, so no equivalence between patched
  copies was needed. The sign-off command proved the synthesized and routed
  netlists equal to the patched RTL.
