First layout of the speed grade
===============================

The speed grade was built from release 1.2's sources with its own
constraints at 0.800 ns and settings that let the flow's repairs take SLVT
cells (Speed grade plan), by ``make fast-layout`` and ``make fast-views``
with 8 threads, and signed off with ``signoff run
signoff/lane_aggregator_fast.toml``. The files were those of commit bb7b499,
except that the drop goal still read 0.83% and ``fast/fast.mk`` lacked its CI
and picture targets, none of which feeds the layout.

.. image:: 13_layout_fast.png

The picture (``make fast-picture``) shows the same floorplan as release 1.2:
three macro rows, each lane's logic above its row, the crossbar in the east
column and the registers along the south edge.

Synthesis and stages
--------------------

Synthesis for 0.800 ns gave 27,751 cells with LVT and RVT only and a worst
slack of -24.6 ps on ideal clocks and fan-out wires. The stages then read:

==========================  ========  =====  ========  ==============  ========
stage                       WNS ps    TNS    hold ps   overflow        SLVT
==========================  ========  =====  ========  ==============  ========
placement (ideal clocks)    +5.0      0      n/a       n/a             2.5%
clock tree                  +35.6     0      +10.0     n/a
global route                +39.2     0      +9.1      1 track
detailed route              +46.3     0      +2.3      0 violations
post-route ECO stage        +46.3     0      +16.0     0 markers       2.9%
==========================  ========  =====  ========  ==============  ========

From placement to the flow's end took about 3 minutes. The ECO stage added
294 hold buffers (``HB1xp67``) and resized 8 cells, and rerouted 604 nets.

Sign-off
--------

The sign-off command passed every check but ``record``, which fails until the
level's figures are in runs/signoff.csv::

    PASS  slack        45 of 45 items passed, 154 s
    PASS  clocks       16 of 16 items passed, 563 s
    PASS  drc          3 of 3 items passed, 557 s
    PASS  bench        16 of 16 items passed, 964 s
    PASS  mutants      2 of 2 items passed, 1140 s
    PASS  ir           2 of 2 items passed, 1447 s
    PASS  goals        14 of 14 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL lane_aggregator_fast (not signed off): 28 passed; failed: record

Setup was +60.0 ps at SS and hold +13.0 ps at FF, in both modes. The worst
slack of each path group at SS, from the ECO stage's own extraction
(``fast/size.tcl`` on the grade's database), against run 12:

==============================================  ==========  ===========
group                                           run 12 ps   this run ps
==============================================  ==========  ===========
slip loop, ``avail`` to ``avail``               -43.3       +93.0
slip loop, ``avail`` to lock counters           -64.0       +49.3
FIFO counts and ``held_count``                  -61.5       +46.3
event counters                                  -67.3       +59.0
alignment controller                            -54.5       +88.6
head queues                                     -37.6       +76.4
crossbar                                        -35.6       +103.1
capture registers to crossbar input registers   +207.8      +169.2
macro read to capture registers                 +494.6      +472.8
``rx_*`` to the lane word gates                 +50.2       +108.6
``row_*``                                       +56.9       +71.6
``st_*``                                        +49.6       +90.1
==============================================  ==========  ===========

The worst path now runs from lane 1's ``avail[1]`` to ``good_run[1]``. Seven
of its fourteen cells are SLVT, and its launch flop (``SDFHx1`` LVT, 12 loads)
takes 112 ps from clock to output, so sizing that flop is the next step if
the loop ever needs more margin. Every port group gained, because placement
put the port registers closer to their pins.

Project checks
--------------

The target check on the final layout gave SLVT at 2.9% of cells (938 of
32,120), hold buffers at 0.85% of cell area, 18 macros and no
``fakeram_256x128``, and slip loops of +49.3 to +138.6 ps on the three lanes.
The views, hand-off constraints, reset from unknown and scan shift checks
passed. The reset alignment check failed once::

    FAIL u_core_reset.stage3$_DFF_P_/D
    resets: FAIL, 1 endpoints see an asynchronous reset assertion directly

Setup repair had hung an inverter for the scan input of the next flop in the
chain on the net from the core reset synchronizer's third stage to its
fourth. That inverter reaches only a scan input, so the synchronizer still
aligns the reset, and the check now follows such a branch to its scan inputs
(commit 4daf9ad, with a case that must pass and its copy with a data input
that must fail). The floorplan check failed in the same way on the placed
grade, where placement had put an inverter pair in place of a scan output's
port buffer, and now follows inverters as well. Both checks give the same
result as before on releases 1.1 and 1.2. The equivalence check of the placed
netlist stopped on the SLVT cells, whose libraries synthesis had not read
(``AO21x2_ASAP7_75t_SL is defined nowhere``), and now reads them (commit
ed026cb). It then proved the placed netlist equal to the patched RTL.

Release 1.2 against this layout
-------------------------------

=============================  ====================  ====================
figure                         release 1.2 (run 11)  grade, this run
=============================  ====================  ====================
period of ``core_clk``         0.941 ns              0.800 ns
setup, ``func``, SS            +84.8 ps              +60.0 ps
setup, ``shift``, SS           +317.7 ps             +503.9 ps
hold, both modes, FF           +15.1 ps              +13.0 ps
SLVT share of cells            0.0%                  2.9%
hold buffers                   0.86% of cell area    0.85% of cell area
cell area                      5,722.5 um2           5,732.7 um2
wire length                    275,118 um            273,913 um
power, workload window         77.55 mW              91.05 mW
leakage power                  2.33 mW               2.34 mW
IR drop, VDD                   0.66% (4.59 mV)       0.73% (5.08 mV)
IR drop, VSS                   0.57% (4.01 mV)       0.79% (5.56 mV)
clock latency, mean            266 ps                305 ps
clock skew                     20.8 ps               20.6 ps
port register skew             12.5 ps               11.8 ps
``drain_gbps``                 408.1                 480.0
=============================  ====================  ====================

The drop on VDD rose 1.11 times, and its worst point moved from a clock buffer
at (56.3, 52.1) um in release 1.2 to lane 1's ``u_bank1_sb`` macro. The drop
on VSS rose 1.39 times, more than the current's 1.17, and its worst point
moved from lane 1's macro clock buffer to lane 0's (``macro_clock_0_3`` at
(56.5, 52.4) um), beside the clock buffer that was VDD's worst point before.
Clock power rose from 2.37 to 3.02 mW. ``make ir-diagnosis`` on this run puts
the VSS worst point in the channel between lane 0's macros, where the buffers
of the macro clocks stand. In the router's solution of the same grid (5.79 mV
there, 0.83%), 2.0 mV of it lies on M1 and M2 around the buffer, 0.7 mV on M5
and 1.4 mV on M6, so the drop is local to a strong clock buffer (``BUFx12f``)
in the same place and of the same size as in release 1.2, whose power rose
1.17 times with the clock. The denser M7 of the fallback grid would not reach
the M1 and M2 part. It stays under the grade's goal of 0.82% by 0.025 points,
which the drop goal of the sign-off run holds. The power and drop rest on the
macros' typical-only models and are estimates, and at 0.800 ns the workload
carries about 141 Gbps, so they are upper figures for the router's 120 Gbps.

What was not run: the DRC deck ran on the 57 windows of the default draw
only (run 14 adds seeds). The ``record`` check needs the level's figures,
which the next run writes.
