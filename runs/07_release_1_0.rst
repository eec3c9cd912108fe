Release 1.0
===========

Release 1.0 is commit 5509525. On a clean checkout of it, ``make signoff``
rebuilt synthesis, the layout to GDS with the post-route ECO, and the hand-off
views, ran the whole sign-off command and then the project's own checks,
among them the views check and the hand-off SDC check, in 35 minutes. It gave
SIGNOFF PASS, and every own check passed. ``signoff run
signoff/lane_aggregator.toml --release``, which allows nothing open, then ran
on the same build in 24 minutes and gave SIGNOFF PASS::

    $ signoff run signoff/lane_aggregator.toml --release --out build/signoff/release
    PASS  drc          3 of 3 items passed, 1208 s
    PASS  gatesim      24 of 24 items passed, 1257 s
    PASS  mutants      2 of 2 items passed, 1267 s
    PASS  power        4 of 4 items passed, 1311 s
    PASS  ir           2 of 2 items passed, 1413 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lane_aggregator: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The commit differs from fc5b78b (run 06) only in the testbench, the SRAM
simulation models, the CI targets and documents. The layout is the same, and
so is every timing, area and IR figure. The power figure moved by 0.01 mW,
because the stricter SRAM models drive their read ports to X in a write cycle
and the activity of those nets changed. The record check passed against the
figures of run 06.

Figures
-------

=================================  ===========================================
figure                             release run
=================================  ===========================================
setup slack, ``func``, SS          +72.8 ps, lane 2 output block to the FIFO's
                                   held count
setup slack, ``shift``, SS         +249.2 ps
hold slack, FF, both modes         +14.1 ps, ``rx_lane2_data[41]`` to lane 2's
                                   input word register
output hold slack, FF              +52.9 ps, ``row_data[188]``
clock latency, skew, slew          265 ps, 18.9 ps, 31.8 ps
port register skew, SS             ``core_clk`` 5.4 ps (47.1 allowed),
                                   ``apb_pclk`` 1.6 ps (500 allowed)
synthesized cells                  27,633
placed cells                       31,647, of which 727 hold buffers
cell area                          5,697 um2, 0.89% hold buffers
utilization                        60.6% of the core, macros and taps included
SLVT cells                         0
wire length                        269,848 um
power (workload window)            77.5 mW, of which macros 66.2 mW
static IR drop                     VDD 1.76% (12.4 mV), VSS 1.43% (10.0 mV)
router, DRC markers                0 and 0; LVS pass
coverage                           99.3% of lines, 98.6% of branches
mutants                            30 of 30 over all, 19 of 20 in control logic
``row_gbps``, ``drain_gbps``       189.9 Gbps, 408.1 Gbps
registers behind a clock gate      8,794 of 9,650 (91.1%)
=================================  ===========================================

Lines of the own checks from the same run::

    targets: PASS, 22 figures
    PASS  lane 2 slip loop, avail to lock counters   79.8 ps slack   >= 0 ps
    PASS  read decision to head queue entry, asserted on every read: 4 cycles (<= 4)
    lef: 709 signal pins compared, 0 differ, 0 extra
    fast: 2692 arcs compared, 0 outside their limits; not compared, under path exceptions: apb_presetn, core_rst_n
    views: PASS
    handoff sdc: PASS, every worst slack within 1 ps
    reset_xprop: PASS, 946 samples, no unknown control output
    scan_shift: PASS, every chain delivered its pattern
    resets: PASS

Not checked
-----------

- The checks ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults``
  do not apply: no ECO freezes the design, ASAP7's LEFs carry no antenna
  rules, no view is committed, the block is one level, and no fault of the
  project's own is listed.
- The DRC deck ran on a random fifth of the die's windows.
- Power and IR rest on the macros' typical-only Liberty and are estimates.
- The surviving mutant 90 (the lost reset of lane 0's capture valid bit) is
  argued in the Verification document.
