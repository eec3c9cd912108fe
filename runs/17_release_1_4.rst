Release 1.4
===========

Release 1.4 is commit 213c704. It is release 1.2 with 633 spare cells in its
base layers, added by the spare stage of run 16 on release 1.2's routed
database and signed off as the level ``lane_aggregator_spare`` (Spare cell
plan). Its function, ports, pins, outline, macros, constraints, bench and
clock tree are release 1.2's. Releases 1.1, 1.2 and 1.3 are rebuilt with
every recorded figure, and release 1.3 is now also held to release 1.2's
outline, pins and macros (Design review, row S13).

The record run
--------------

The first try on a clean checkout of a17821d failed in ``gatesim`` for lack
of memory (run 16). The checkout was moved to 192216c, whose one change is
the spare stage's choice of cluster leaves, and ``make spare-signoff
SPARE_SIGNOFF_FLAGS=--record`` rebuilt the spare stage on the build's
release 1.2 layout and gave SIGNOFF PASS in 17 minutes, with every own check
passing::

    PASS  frozen       8 of 8 items passed
    PASS  gatesim      24 of 24 items passed, 873 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lane_aggregator_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures were committed in runs/signoff.csv as 213c704, which changes
nothing else.

The release runs
----------------

On a clean checkout of a17821d, with build/ a link to an empty folder and the
checkout beside the locked limits, in one build:

- ``make releases`` rebuilt release 1.1 from synthesis to GDS and gave
  SIGNOFF PASS (29 passed, ``record`` 20 of 20), then release 1.2 by its
  ECO, SIGNOFF PASS (30 passed, ``frozen`` and ``record`` 20 of 20), with
  every own check of both passing, in 38 minutes.
- ``make fast-signoff`` then built release 1.3 and gave SIGNOFF PASS with
  its new ``frozen`` table against release 1.2's final DEF and ``record``
  20 of 20, and every own check passed, the macro place check among them, in
  18 minutes::

      PASS  frozen       4 of 4 items passed, 83 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS lane_aggregator_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
      macro places: PASS
      macro places bad input: PASS, the check failed on it

The checkout was then moved to 213c704. Between a17821d and 213c704 only the
spare stage and the record rows changed, which releases 1.1 to 1.3 do not
read. On the same build:

- ``make spare-signoff`` ran the reach trial and the spare stage on the
  build's release 1.2 database, the views, release 1.2's bench runs, the
  sign-off command and the own checks, in 18 minutes. It gave SIGNOFF
  PASS::

      PASS  frozen       8 of 8 items passed, 135 s
      PASS  equiv        6 of 6 items passed, 115 s
      PASS  slack        45 of 45 items passed, 113 s
      PASS  constrained  19 of 19 items passed, 409 s
      PASS  clocks       16 of 16 items passed, 409 s
      PASS  drc          3 of 3 items passed, 532 s
      PASS  bench        16 of 16 items passed, 780 s
      PASS  gatesim      24 of 24 items passed, 853 s
      PASS  ir           2 of 2 items passed, 907 s
      PASS  goals        18 of 18 items passed, 0 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS lane_aggregator_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

- ``signoff run signoff/lane_aggregator_spare.toml --release`` on the same
  build gave SIGNOFF PASS in 15 minutes, with the release bars applied (its
  report marks the run as a release) and nothing open::

      PASS  slack        45 of 45 items passed, 102 s
      PASS  frozen       8 of 8 items passed, 113 s
      PASS  clocks       16 of 16 items passed, 397 s
      PASS  drc          3 of 3 items passed, 652 s
      PASS  ir           2 of 2 items passed, 827 s
      PASS  goals        18 of 18 items passed, 0 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS lane_aggregator_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record run, the release runs and the working build wrote the same DEF,
byte for byte, and the same GDS but for the dates in its library and cell
headers (compared record by record in a Python session, not kept as a
script), so the DRC runs of the working build below judge the released
layout.

``frozen`` found no change to ports, pins, pin order, outline, placement,
clock tree or logic beyond the spares (``clock_tree 0 changes``,
``logic 0 changes``), and counted 599 cells added, none removed, moved or
resized, and 180 nets rerouted, within the goals of 1,266 and 220.

The project's own checks on the final netlist and layout passed:

=====================================  =====================================
check                                  result
=====================================  =====================================
spare check                            633 spares in 34 clusters and 3
                                       groups; every input tied, every
                                       output open, clocks on leaves, no
                                       spare on a chain; least margins 16.8
                                       of 20.0 um (control) and 28.0 of
                                       30.0 um (datapath)
spare check, bad input                 fails on a NAND2 joined to a live net
scan shift through all eight chains    every chain delivered its pattern;
                                       chains of 1,367 (five), 1,397, 1,363
                                       and 79 flops, as release 1.2
reset from unknown                     no unknown control output, RTL and
                                       routed netlist
reset alignment                        pass
SLVT share                             0.0%
hold buffers                           0.85% of cell area (702 cells)
slip loop in one cycle                 +77.1 ps worst (lane 0, ``avail`` to
                                       lock counters)
read decision to crossbar input        4 cycles, on every read
register
macros                                 18, no ``fakeram_256x128``
hand-off views against the block       pass
hand-off SDC against the block         every worst slack within 1 ps
=====================================  =====================================

The spares by cell type, as the spare check counts them in the final
netlist:

=======================  =====  =======================  =====
cell                     count  cell                     count
=======================  =====  =======================  =====
``AOI22x1_ASAP7_75t_L``  70     ``NOR2x1_ASAP7_75t_L``   68
``BUFx2_ASAP7_75t_L``    34     ``OAI22x1_ASAP7_75t_L``  34
``ICGx1_ASAP7_75t_L``    34     ``SDFHx1_ASAP7_75t_L``   70
``ICGx4_ASAP7_75t_L``    3      ``TIEHIx1_ASAP7_75t_L``  37
``INVx2_ASAP7_75t_L``    68     ``TIELOx1_ASAP7_75t_L``  43
``NAND2x1_ASAP7_75t_L``  104    ``XOR2x1_ASAP7_75t_L``   68
=======================  =====  =======================  =====

By the unit of their nearest register, the 37 sets lie over the control
registers (6, two of them flop groups), the alignment controller (5, one a
flop group), the register slice (2), the lane front ends (2, 3 and 5 for
lanes 0 to 2), the FIFOs (1, 3 and 3) and the crossbar (7).

DRC
---

The spares touch windows all over the die. ``make spare-drc-seeds`` ran the
deck alone on the GDS for seeds 1 to 30, taken in order and three at a time
(``make -j3``), and every run passed with no judged marker (``ran 258
rules``; 48,124 to 53,485 markers in the 14 to 16 rules that stock blocks
break too). With the default draw of the release run, ``make
spare-drc-windows`` counts the 10 um windows that the spares touched (their
cells, the fill that gave way and every net whose wires differ from release
1.2's) against those that the runs drew::

    die: 15 x 19 = 285 windows of 10 um
    ECO: 1751 cells added, removed or changed, 86 nets routed again by the ECO and 180 whose wires differ, in 137 windows
    drawn: 213 windows in 31 runs, 75% of the die
    ECO windows drawn: 128 of 137
    drc windows: OPEN, 9 touched windows not drawn

Seeds 1 to 18 had drawn 119 of the 137. The 9 touched windows that no run
drew were not checked by the deck:

==============  ==================================================
x (um)          y (um)
==============  ==================================================
0 to 10         180 to 190
10 to 20        170 to 180
30 to 40        0 to 10
70 to 80        30 to 40, 40 to 50, 70 to 80
80 to 90        40 to 50
110 to 120      20 to 30, 30 to 40
==============  ==================================================

Release 1.2 against release 1.4
-------------------------------

Release 1.2 figures are from run 11 and release 1.4 figures from the runs
above. Slack is sign-off's.

============================  ====================  ====================
figure                        release 1.2           release 1.4
============================  ====================  ====================
setup, ``func``, SS           +84.8 ps              +84.5 ps
setup, ``func``, TT           +288.3 ps             +288.4 ps
setup, ``func``, FF           +328.9 ps             +328.2 ps
setup, ``shift``, SS          +317.7 ps             +317.0 ps
hold, both modes, SS          +36.8 ps              +36.8 ps
hold, both modes, TT          +24.5 ps              +24.5 ps
hold, both modes, FF          +15.1 ps              +14.1 ps
placed cells                  31,868                32,501
cell area                     5,722.5 um2           5,809.9 um2
utilization of the core       60.7%                 61.1%
wire length                   275,118 um            276,102 um
vias                          346,443               349,411
leakage power                 2.330 mW              2.331 mW
power, workload window        77.55 mW              77.69 mW
of which clock tree           2.37 mW               2.43 mW
static drop, VDD              0.66% (4.59 mV)       0.68% (4.78 mV)
static drop, VSS              0.57% (4.01 mV)       0.57% (4.02 mV)
clock latency, mean           266.2 ps              266.1 ps
clock skew figure             20.8 ps               27.8 ps
port register skew            12.5 ps               18.4 ps
clock slew, worst at TT       30.4 ps               36.2 ps
============================  ====================  ====================

The VDD drop's worst point is the same leaf buffer in both,
``clkbuf_leaf_33_core_clk``, whose leaf took cluster ``spare_c10`` and two
more clock pins. The clock skew and port skew rose with the load on the
touched leaves and with the groups' flops, which are clocked 12 to 18 ps
after the mean (run 16). The worst clock slew is on a lane 0 history
register of the leaf that cluster ``spare_c12`` took, within the limit of
60 ps. The spares took 87 um2 of the 8,280 um2 of fill, and 754 fill cells
gave way, almost all of them decap.
