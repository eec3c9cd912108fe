Release 1.2
===========

Release 1.2 is commit 98f8d0b. It adds the register ``FILL_MAX`` at 0x018,
the largest fill of each lane's deskew FIFO since the last clear, with fields
``LANE0`` 9:0, ``LANE1`` 19:10 and ``LANE2`` 29:20 (Interface reference,
section "FILL_MAX"; Specification, section "Fill high-water register"). The
change is an ECO on the routed database of release 1.1 (FILL_MAX change
plan). Ports, pins, outline, macros, constraints and the rest of the register
map are those of release 1.1, and the frozen RTL, bench, model and flow
scripts of release 1.1 are not edited: the change lives in the patches in
eco/, which the build applies to a copy of the design.

The runs
--------

On a clean checkout of a95d0db, with build/ a link to an empty folder and the
checkout beside the locked limits:

- ``make signoff`` rebuilt release 1.1 from synthesis to GDS and its views
  in 26 minutes and gave SIGNOFF PASS (29 passed, ``record`` 20 of 20), and
  every own check passed. Every recorded figure equals run 10's: setup
  +85.3 ps, hold +15.1 ps, 31,642 cells, wire 270,290 um, 77.5 mW.
- ``make eco-signoff ECO_SIGNOFF_FLAGS=--record`` on the same build then ran
  the patched bench, synthesized the patched copy, ran the ECO on the
  release 1.1 routed database, built the views of the ECO layout, ran the
  sign-off command on ``signoff/lane_aggregator_eco.toml`` and the project's
  own checks on the ECO layout, in 35 minutes. It gave SIGNOFF PASS::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  frozen       7 of 7 items passed, 188 s
      PASS  equiv        6 of 6 items passed, 166 s
      PASS  slack        45 of 45 items passed, 183 s
      PASS  rtl          6 of 6 items passed, 198 s
      PASS  lvs          7 of 7 items passed, 262 s
      PASS  drc          3 of 3 items passed, 846 s
      PASS  bench        16 of 16 items passed, 1517 s
      PASS  coverage     3 of 3 items passed, 1540 s
      PASS  gatesim      24 of 24 items passed, 1630 s
      PASS  mutants      2 of 2 items passed, 1902 s
      PASS  goals        18 of 18 items passed, 0 s
      N/A   record       18 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS lane_aggregator_eco: 29 passed; not applicable: antenna,
      rebuilt, levels, faults, record

  Its figures were committed in runs/signoff.csv as commit 98f8d0b, which
  changes nothing else.

The release runs
----------------

On a clean checkout of 98f8d0b, with build/ a link to an empty folder and
the checkout beside the locked limits, in one build:

- ``make signoff`` rebuilt release 1.1 in 39 minutes and gave SIGNOFF PASS
  (29 passed, with ``lock`` passing and ``record`` finding 20 of 20 figures
  equal), and every own check passed.
- ``make eco-signoff`` then gave SIGNOFF PASS for release 1.2 in 44
  minutes, with ``frozen`` passing and ``record`` comparing 20 of 20 figures
  with runs/signoff.csv, and every own check on the ECO layout passed with
  the lines quoted below.
- ``signoff run signoff/lane_aggregator_eco.toml --release`` on the same
  build gave SIGNOFF PASS in 25 minutes::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  equiv        6 of 6 items passed, 140 s
      PASS  frozen       7 of 7 items passed, 144 s
      PASS  rtl          6 of 6 items passed, 159 s
      PASS  lvs          7 of 7 items passed, 210 s
      PASS  routing      5 of 5 items passed, 436 s
      PASS  drc          3 of 3 items passed, 556 s
      PASS  gatesim      24 of 24 items passed, 1379 s
      PASS  coverage     3 of 3 items passed, 1399 s
      PASS  mutants      2 of 2 items passed, 1409 s
      PASS  ir           2 of 2 items passed, 1458 s
      PASS  bench        16 of 16 items passed, 1492 s
      PASS  goals        18 of 18 items passed, 0 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS lane_aggregator_eco: 30 passed; not applicable: antenna,
      rebuilt, levels, faults

The ECO's DEF and netlist in this build are byte for byte those of the
``--record`` run's build, and both ``record`` checks found every recorded
figure equal to runs/signoff.csv. The runs in both clean checkouts took
longer than their work alone, since the DRC runs below shared the machine.

Frozen figures
--------------

The ``frozen`` check compares the ECO layout with the release 1.1 routed
database and keeps ports, pins, pin order, outline, placement and the clock
tree; each of its exceptions names its cells and the reason. Its figures,
against the plan's estimates and the goals of twice the estimate:

====================  ======  ==========  ===================
figure                result  estimate    goal
====================  ======  ==========  ===================
cells added           442     580         at most 1,160
cells removed         216     220         at most 440
cells resized         0       none        none
cells moved           0       0           0
nets rerouted         1,200   1,000       at most 2,000
====================  ======  ==========  ===================

The ECO's own report (build/eco/flow/reports/eco.txt) gives the same 442
cells added and 216 removed, 0 resized, 528 fill cells that gave way and 943
nets that it routed again; the sign-off command counts 1,200 nets whose
wires differ, since the router also moves neighbours. Of the added cells, 30
are the fields' scan flip-flops (``SDFHx1``), 3 their gates (``ICGx4``), 2
hold buffers (``HB1xp67``) and the rest the copied cones of the read data,
error and field registers. The fields went into chain 4: 10 flops after
``u_control_registers.g_counter[11].count[2]``, 10 after
``g_counter[12].count[1]`` and 10 after ``u_controller.held[2][4]``.

Release 1.1 against release 1.2
-------------------------------

Release 1.1 figures are from the rebuild above, which equal run 10's. Release
1.2 figures are from the ``--record`` run. Slack is sign-off's, at SS for
setup and FF for hold.

============================  ============================  ============================
figure                        release 1.1                   release 1.2
============================  ============================  ============================
setup WNS, ``func``, SS       +85.3 ps                      +84.8 ps
setup WNS, ``shift``, SS      +255.6 ps                     +317.7 ps
setup TNS, both modes         0                             0
hold, ``func`` at FF          +15.1 ps                      +15.1 ps
hold, ``shift`` at FF         +15.1 ps                      +15.1 ps
worst path through the new    none                          ECO stage, SS: +350.1 ps
registers                                                   field to its gate's enable;
                                                            +485.6 ps core reset flag
                                                            to a field's data input
IR drop, VDD                  0.66% (4.59 mV)               0.66% (4.59 mV)
IR drop, VSS                  0.57% (4.01 mV)               0.57% (4.01 mV)
power, workload window        77.53 mW (macros 66.16)       77.55 mW (macros 66.16)
placed cells                  31,642                        31,868
cell area                     5,694.4 um2                   5,722.5 um2
registers                     9,650                         9,680
wire length                   270,290 um                    275,118 um
vias                          341,577                       346,443
scan chains 0 to 7            1367, 1367, 1367, 1367,       1367, 1367, 1367, 1367,
                              1367, 1367, 1363, 79          1397, 1367, 1363, 79
DRC, judged rules             0 markers                     0 markers
DRC, stock rules              49,833 in 16 rules            50,403 in 16 rules
LVS                           pass                          pass
coverage, lines and branches  99.3% and 98.6%               99.3% and 98.6%
mutants, all and control      100% and 95%                  100% and 95%
``row_gbps``, ``drain_gbps``  189.9 and 408.1 Gbps          189.9 and 408.1 Gbps
============================  ============================  ============================

The worst ``func`` setup path moved from lane 0's front end (``avail`` to
``bad_count``) to lane 2's (``block_data`` to the FIFO's ``held_count``),
0.6 ps worse. The ECO loads the outputs of the ``held_count`` registers, not
this path's cells, and the 0.6 ps was not traced further. The worst ``shift`` setup path
starts at the same register slice address register as in release 1.1 and
ends at another counter bit, 62 ps better; why it improved was not analysed.
Hold, drop and the worst supply pins did not move. The worst path through the
new registers is from the ECO stage's own timing with the router's
extraction (build/eco/flow/reports/eco_setup_from_fields.txt and
eco_setup_to_fields.txt), whose worst ``func`` setup of the whole block was
+73.7 ps against sign-off's +84.8 ps; the sign-off command gives no slack
per register group. Mutants are drawn by the sign-off command: one of the
30 that it drew lies in the new logic (a field bit stuck at 0 in lane 0's
comparator) and was caught.

The project's own checks on the ECO netlist and layout passed with these
lines::

    fill max: 30 flops, 3 gates, 0 faults
    fill max: PASS
    FAIL u_control_registers.g_fill[0].field[5]$_SDFF_PP0_: clock clknet_leaf_19_core_clk is not the gated clock of field 0
    fill max bad input: PASS, the check failed on it
    targets: PASS, 22 figures
    PASS  SLVT share of cells                  0.0% (0 of 31868)      <= 28.0%
    PASS  hold buffer share of cell area       0.86% (702 cells named hold*, 49.5 of 5722.5 um2)  < 10.0%
    PASS  layout: macros in all                18                     <= 24
    PASS  lane 0 slip loop, avail to lock counters      77.0 ps slack    >= 0 ps
    PASS  read decision to head queue entry, asserted on every read: 4 cycles (<= 4)
    views: PASS
    handoff sdc: PASS, every worst slack within 1 ps
    reset_xprop: PASS, 946 samples, no unknown control output
    scan_shift: chain 4, 1397 flops, inverting, 256 bits compared, 0 wrong
    scan_shift: PASS, every chain delivered its pattern
    resets: PASS

DRC of the touched windows
--------------------------

The DRC deck runs on 57 of the die's 285 windows of 10 um, which the
sign-off command draws by its seed. ``make eco-drc-windows`` lists the
windows that hold a cell that the ECO added, removed or changed, or a wire of
a net whose wiring differs from release 1.1's: 1,794 cells (fill that gave
way included) and 984 nets, in 73 windows. With only the default draw it
failed, as it should on a draw that misses touched windows (25 of 73 drawn).

The DRC check was then run alone on the ECO GDS with 19 seeds (``signoff run
signoff/lane_aggregator_eco.toml --only drc --seed N``, 4 to 7 minutes a run,
one at a time), in the main build folder, whose ECO DEF is byte for byte that
of the release build and whose GDS has the same cells and shapes by KLayout's
layout comparison (only the GDS dates differ). The seeds were chosen by
starting a DRC-only run for each of seeds 1 to 289, keeping the window files
once the command had written them, stopping the run, and picking a small set
of seeds that draws every touched window; the script that did this is not
kept. Every run passed with no marker in a judged rule:

===========================  ========  ==============================
draw                         result    stock markers, not judged
===========================  ========  ==============================
release run (default seed)   PASS      50,403 in 16 rules
seed 1                       PASS      53,310 in 16 rules
seeds 9, 33, 48, 54, 58,     PASS      46,906 to 51,301 in 16 rules
91, 104, 108, 132, 133, 136
seeds 20, 29, 50, 55, 56,    PASS      47,271 to 51,007 in 13 rules
99, 124
===========================  ========  ==============================

``make eco-drc-windows`` on the release run's draw and the 19 seeds gave::

    die: 15 x 19 = 285 windows of 10 um
    ECO: 1794 cells added, removed or changed, 943 nets routed again by the ECO and 984 whose wires differ, in 73 windows
    drawn: 213 windows in 20 runs, 75% of the die
    ECO windows drawn: 72 of 73
    not drawn: x 70 to 80 um, y 150 to 160 um
    drc windows: OPEN, 1 touched windows not drawn

The window that no run drew lies over a lane 2 macro and holds no cell; two
rerouted nets cross it (``eco__11737_`` and ``net3404``). None of 505
seeds screened draws it: 1 to 289, and 216 more from 290 to 596, screened
after the DRC runs in the same way. The command appears to weight its draw by the shapes
in a window, and windows over the macros, whose layout is a black box, were
drawn least: this was read from the counts of the screened draws, not from
the command. That window stays unchecked by the DRC deck, as do the 72
windows of the die that no run drew. The router's own check of the ECO's
detailed route, which covers the whole die, ended with no violation.

Not checked
-----------

- The IR figures and the paths that touch the macros rest on the macros'
  typical-only model and are estimates, as in release 1.1.
- Mutants in the new logic: the sign-off command drew one, which was caught.
  No other mutant of the FILL_MAX logic was run.
- The timing of the new registers is given from the ECO stage's reports;
  the sign-off command times them in its whole-block figures only.
- One window touched by the ECO, x 70 to 80 um and y 150 to 160 um, was not
  drawn by any DRC run, nor were 72 other windows of the die.
