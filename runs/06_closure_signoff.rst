Whole sign-off after the layout review
======================================

A reading of the signed-off design (run 05) found that the block left only
4.6 ps of hold at FF for a top level that reads it flat, had no post-route
ECO stage, ran the scan and reset-from-unknown simulations on netlists older
than the final one, let a mutant that writes a macro on every read survive,
gated the lane front ends only while lane 2 was idle, and had no table of its
size by unit. The changes below answer each finding (Design review, rows L1
to L5), and ``make signoff`` was then run on a clean checkout of fc5b78b. It
rebuilt synthesis, layout, the ECO and the views in 4 minutes, ran the whole
sign-off command with ``--record`` and then the own checks, 27 minutes in all,
and gave SIGNOFF PASS::

    PASS  mutants      2 of 2 items passed, 1152 s
    PASS  gatesim      24 of 24 items passed, 1158 s
    PASS  power        4 of 4 items passed, 1212 s
    PASS  ir           2 of 2 items passed, 1301 s
    PASS  goals        13 of 13 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lane_aggregator: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The record check was not compared in this run because it wrote the figures
that had moved (hold, power, cells and wire length) into runs/signoff.csv.

Clock gating in the front ends
------------------------------

The input word and the window of lanes 0 and 1 ran on the ungated core
clock, and the block register, descrambler history and output block of every
lane were gated only while lane 2 was idle. The lane front end now gives each
of those five banks its own gate on its load enable (RTL after freeze, commit
1e93631). ``make report-gating`` measured the share of registers behind a gate
on the routed layout, and the enable duty in the workload's power window:

==============================  ==============  ==============
figure                          run 05          run 06
==============================  ==============  ==============
registers behind a gate         7,632 (79.1%)   8,794 (91.1%)
front-end word and window duty  100% (lanes 0   60.7%
                                and 1)
front-end block banks duty      100% (lanes 0   29.4%
                                and 1)
clock power                     2.69 mW         2.35 mW
power in the workload window    79.0 mW         77.5 mW
power without the macros        12.9 mW         11.3 mW
==============================  ==============  ==============

The macros draw 66.2 mW in both runs. The only bank of 32 bits or more left
on an ungated clock is the register slice's ``apb_prdata`` (specification,
section "Clock gating").

Hold margin and the ECO stage
-----------------------------

The route stage repairs hold with 10 ps of margin on global routes, and
detailed routing and extraction took about 5.4 ps of it back. The new ECO
stage (``flow/eco.tcl``) reads the routed database with its extracted
parasitics at both corners in both modes, pads every end under 16 ps, routes
the changed nets again and extracts once more. Its own report::

    figure                            route        eco
    setup WNS (ps)                     68.0       67.9
    setup TNS (ps)                      0.0        0.0
    hold, func at FF (ps)               4.3       16.0
    hold, shift at FF (ps)              4.3       16.0
    hold cell area share              0.73%      0.98%
    router markers                        0          0
    cells added: 219
      HB1xp67_ASAP7_75t_R          219

Sign-off read the ECO's layout 1.9 ps lower than the ECO's own extraction:

=========================  ==================  ==================
figure                     run 05              run 06
=========================  ==================  ==================
hold, FF, both modes       +4.6 ps             +14.1 ps
worst hold path            ``apb_paddr[3]``    ``rx_lane2_data[41]``
                           to the held         to lane 2's input
                           address register    word register
setup, ``func``, SS        +87.0 ps            +72.8 ps
setup, ``shift``, SS       +301.4 ps           +249.2 ps
hold buffers               785, 0.96% of area  727, 0.89% of area
cell area                  5,712 um2           5,697 um2
placed cells               31,542              31,647
synthesized cells          27,338              27,633
static IR drop, VDD        1.64% (11.5 mV)     1.77% (12.4 mV)
static IR drop, VSS        1.58% (11.1 mV)     1.44% (10.0 mV)
=========================  ==================  ==================

The ECO's hold cell share counts every cell of a delay-cell master, 90 input
port buffers among them that hold repair turned into delay cells, and the own
check's share (0.89%) counts the cells named ``hold*``. Both are far under
10%. The worst hold path
now ends at the input word register, which the new word
gate clocks later than before. The goal ``hold_slack_ns`` of at least 10 ps
holds it. The worst setup path runs from lane 2's output block to the FIFO's
held count (+72.8 ps). The VDD drop rose by 0.13 points and peaks at a
clock-tree leaf buffer beside lane 0's macro clock buffers, still under the
2% limit.

Final netlist for the own simulations
-------------------------------------

``make signoff`` now runs the scan shift and the reset-from-unknown
simulations, and the reset alignment check, on the netlist and DEF after the
ECO::

    scan_shift: PASS, every chain delivered its pattern
    reset_xprop: PASS, 946 samples, no unknown control output
    resets: PASS
    targets: PASS, 22 figures
    views: PASS
    handoff sdc: PASS, every worst slack within 1 ps

Mutants
-------

The RTL change drew a new set of mutants. Three of the 20 in control logic
survived (85%, at least 70% required): the lost reset of lane 0's capture
valid bit (90, argued in the Verification document), lane 2 bank 1's macro
write enable held at 1 (108, the mutant of the review), and the lane 2
restart pulse never sent on a change to three lanes (109). The simulator's
bench catches mutant 108 with its macro write check (``make
sim-bad-write-enable``), which the sign-off command's bench cannot hold.
Tests for 108 and 109 in the sign-off bench followed this run.

Not checked
-----------

- The DRC deck ran on a random fifth of the die's windows, as in every run.
- Power and IR rest on the macros' typical-only Liberty and are estimates.
- The hand-off SDC reproduces sign-off's port slacks at FF exactly, and at SS
  to within 10.5 ps at the outputs (Integration notes, section "Hand-off
  constraints").
