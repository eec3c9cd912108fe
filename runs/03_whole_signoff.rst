Whole sign-off runs
===================

The whole sign-off command was run four times on layouts built by ``make``
from clean checkouts. The layouts of the last three are identical: the flow
gave the same figures to the last digit at each commit.

=======  ===========================================  =========================
commit   outcome                                      cause and fix
=======  ===========================================  =========================
9d2d079  FAIL: rtl, structure, crossings, equiv,      the written netlist
         gatesim (final), power, IR, parasitics,      declared a cell and a net
         record; 19 checks passed                     of one name
78ddc8e  PASS of every check that ran (lock was not   buffers and their nets
         applicable in that checkout)                 got different names
a61f1d6  FAIL on record alone; 28 checks passed,      runs/signoff.csv was
         lock included                                written by the record
                                                      option and committed
d1fe1a5  SIGNOFF PASS, 29 checks passed, lock and     the recorded figures
         record included                              agreed
=======  ===========================================  =========================

In the first run every netlist check stopped at the same line of the routed
netlist::

    ERROR: Cannot add cell `\apb_clock_delay_0' because a signal with the same
    name was already created

The clock tree script named each delay cell and the net it drives alike, and
so did the macro clock branches and the scan enable tree. The parasitics
check failed for the same nets (512 of 32,699 loaded nets without
parasitics). Every net created by the flow now ends in ``_net``.

Figures of the runs at 78ddc8e, a61f1d6 and d1fe1a5 (``func`` setup at SS,
hold at FF):

=========================  ============
figure                     value
=========================  ============
setup slack                +78.0 ps
hold slack                 +10.0 ps
shift setup, SS            +300.3 ps
clock skew                 17.7 ps
clock slew                 30.5 ps
placed cells               31,418
cell area                  5,673 um2
utilization                60.6%
wire length                274,395 um
power (workload window)    79.0 mW, of which macros 66.2 mW
static IR drop             1.54% (10.8 mV)
router and DRC markers     0 and 0
coverage                   99.3% of lines, 99.1% of branches
mutants                    100% over all, 90% in control logic
=========================  ============

The IR drop is static, with ideal supplies at the block's own M9 pins, and
rests on the macros' typical-only power. The power activity comes from the
workload run without cell delays, so glitch power is left out. Both are
estimates. The project's own checks passed on the layout of a61f1d6: reset
from unknown on the RTL and the synthesized netlist, scan shift through all
eight chains, SLVT share 0.0%, hold buffers 0.79% of cell area (599 cells),
the six slip-loop paths with 72.4 ps or more of slack, the 4-cycle read
path, and 12 plus 6 macros with no ``fakeram_256x128``. Coverage and
mutants rose from 98.9% and 98.6%, and 90% and 70%, at 78ddc8e when the
bench gained the ``marker_protocol`` and ``scan_mode`` runs.

The last lines of the run at d1fe1a5::

    PASS  power        4 of 4 items passed, 1116 s
    PASS  ir           2 of 2 items passed, 1205 s
    PASS  gatesim      24 of 24 items passed, 1208 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lane_aggregator: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
