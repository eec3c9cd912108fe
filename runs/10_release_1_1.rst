Release 1.1
===========

Release 1.1 is commit 1c8c86f. It differs from release 1.0 in its power grid
(M5 straps every 2.7 um and M8 straps every 5.4 um, Floorplan document,
section "Power grid"), in the global route stage, which now saves its
database and solves both rails, in the build stamps, which live in each
build folder, and in the goal that holds the block's drop to 1.0% a rail.
The RTL, outline, pins, macros and constraints are those of release 1.0.

On a clean checkout of it, with build/ a link to an empty folder, ``make
signoff`` rebuilt synthesis, the layout to GDS with the post-route ECO, and
the hand-off views, ran the whole sign-off command and then the project's own
checks, in 29 minutes. It gave SIGNOFF PASS, and every own check
passed. ``signoff run signoff/lane_aggregator.toml --release`` then ran on the
same build in 25 minutes and gave SIGNOFF PASS::

    $ signoff run signoff/lane_aggregator.toml --release --out build/signoff/release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  routing      5 of 5 items passed, 460 s
    PASS  drc          3 of 3 items passed, 1070 s
    PASS  gatesim      24 of 24 items passed, 1137 s
    PASS  mutants      2 of 2 items passed, 1165 s
    PASS  power        4 of 4 items passed, 1430 s
    PASS  ir           2 of 2 items passed, 1516 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lane_aggregator: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The figures that moved were written to runs/signoff.csv by a whole run with
``--record``, on the layout that the main build folder held at commit
1a09e52, whose flow and settings are those of the release. That run also
gave SIGNOFF PASS, and every figure of it equals the release run's. The
release run's record check compared against those figures.

Release 1.0 against release 1.1
-------------------------------

==========================  ===========================  ===========================
figure                      release 1.0 (run 07)         release 1.1 (this run)
==========================  ===========================  ===========================
IR drop, VDD                1.76% (12.36 mV)             0.66% (4.59 mV)
worst VDD pin               ``clkbuf_leaf_33_core_clk``  ``clkbuf_leaf_33_core_clk``
                            (56.30, 52.11)               (56.30, 52.11)
IR drop, VSS                1.43% (10.04 mV)             0.57% (4.01 mV)
worst VSS pin               ``macro_clock_0_3``          ``macro_clock_1_3``
                            (56.48, 52.38)               (56.48, 112.86)
power, workload window      77.5 mW (macros 66.2)        77.5 mW (macros 66.2)
setup WNS, ``func``, SS     +72.8 ps                     +85.3 ps
setup WNS, ``shift``, SS    +249.2 ps                    +255.6 ps
setup TNS                   0                            0
hold, ``func`` at FF        +14.1 ps                     +15.1 ps
hold, ``shift`` at FF       +14.1 ps                     +15.1 ps
global route overflow       0                            0
wire length                 269,848 um                   270,290 um
wire on M5, M6, M7          44,747, 45,705, 19,330 um    43,543, 45,925, 21,061 um
M5 tracks taken, core,      6.3%, 5.7%, 6.1%             13.5%, 13.4%, 14.3%
macros, crossbar column
M6 tracks taken             14.3%, 14.6%, 14.3%          14.3%, 14.6%, 14.3%
M7 tracks taken             6.2%, 6.9%, 6.8%             6.2%, 6.9%, 6.8%
M5 routing resource at      686,450                      614,262
global route
placed cells                31,647                       31,642
cell area                   5,697 um2                    5,694 um2
hold buffer area share      0.89%                        0.87%
DRC and router markers      0 and 0                      0 and 0
DRC markers in stock rules  28,691                       49,833
LVS                         pass                         pass
==========================  ===========================  ===========================

The worst pins stay where they were, at the top rows of the channels between
each lane's two sideband macros, but at 4.6 mV in place of 12.4. Setup gained
12.5 ps and the wire length grew by 0.2%. The global router's M5 resource
fell by 10.5%, of which 9.2% is used, and no layer overflowed. Signal wire
moved from M5 (1,204 um less) to M7 (1,731 um more). The hold buffer share is that of the own
check, counting cells named ``hold*``.

The stock markers that the DRC deck reports but does not judge rose from
28,691 to 49,833, in the same 16 rules. Most of the rise lies in the via
rules that stock blocks break at strap crossings: V7.M8.AUX.2 (3,577 to
13,902), V4.M5.AUX.2 (6,515 to 13,337) and V2.M3.AUX.2 (2,815 to 5,777),
as the grid has four times the M7 and M8 crossings and twice the M5 ones.
Each run counts them in its own draw of windows, so the two counts compare
only roughly. No marker lies in a judged rule.

.. image:: 10_drop_VDD.png
   :width: 250

.. image:: 10_drop_VSS.png
   :width: 250

VDD left, VSS right, on the scale of run 08 (blue 0 mV, red 14 mV), drawn by
``make ir-diagnosis`` from this run's voltage files. By region, from the
same report:

========================  ========  ============  ============
region                    power mW  worst VDD mV  worst VSS mV
========================  ========  ============  ============
macros                    66.00     4.34          3.86
strips between the rows   6.45      3.21          3.85
channels between macros   2.90      4.59          4.01
crossbar column           2.02      1.75          1.52
========================  ========  ============  ============

In the router's solution of the same grid with this run's powers, the worst
VDD cell reads 4.50 mV, of which 1.95 mV lies on its M1 rail and 1.05 mV in
the via stack from M2 to M5, and the worst macro pin 5.13 mV, of which 2.84
mV lies on M6.

The project's own checks on the final netlist and layout passed with these
lines::

    targets: PASS, 22 figures
    PASS  lane 0 slip loop, avail to lock counters   76.4 ps slack   >= 0 ps
    PASS  read decision to head queue entry, asserted on every read: 4 cycles (<= 4)
    lef: 709 signal pins compared, 0 differ, 0 extra
    fast: 2692 arcs compared, 0 outside their limits; not compared, under path exceptions: apb_presetn, core_rst_n
    views: PASS
    handoff sdc: PASS, every worst slack within 1 ps
    reset_xprop: PASS, 946 samples, no unknown control output
    scan_shift: PASS, every chain delivered its pattern
    resets: PASS

The ``make signoff`` run gave the lock check as not applicable, since its
checkout had no locked limits beside it. The checkout was then moved beside
them, build and all, and the release run passed the lock check.

DRC with five more seeds
------------------------

The DRC check alone was run again on the released GDS with seeds 2 to 6
(``signoff run signoff/lane_aggregator.toml --only drc --seed N``). Each
draw took 57 of the die's 285 windows of 10 um and passed, with no marker in
a judged rule (9 to 20 minutes a run, three at once for the last three).

===========  ========  ======================================
draw         result    stock markers, not judged
===========  ========  ======================================
release run  PASS      49,833 in 16 rules
seed 2       PASS      50,883 in 13 rules
seed 3       PASS      50,337 in 16 rules
seed 4       PASS      51,397 in 13 rules
seed 5       PASS      50,362 in 16 rules
seed 6       PASS      51,044 in 13 rules
===========  ========  ======================================

Together the six draws covered 148 of the 285 windows (52%). The windows of
each draw were found from its window files in the sign-off output, by the
middle of the small shapes in each, on the command's 10 um grid; a short
KLayout script that is not kept in the repository counted them. The other
137 windows were not checked.

Not checked
-----------

- The IR figures and the paths that touch the macros rest on the macros'
  typical-only model and are estimates. The drop is static, with ideal
  supplies at the block's M9 pins.
- The 137 windows of the die that none of the six DRC draws took were not
  checked by the DRC deck.
