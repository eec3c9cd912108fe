Whole sign-off at RTL freeze
============================

``make signoff`` was run on a clean checkout of dcd8ca6, the first commit
with the frozen RTL, the bench that follows it and coverage in CI. It built
synthesis, scan, floorplan, placement, clock tree, routing and the GDS in 6
minutes, ran the whole sign-off command in both modes at SS, TT and FF, and
then the project's own checks. The run took 28 minutes in all, and gave
SIGNOFF PASS with nothing pending::

    PASS  mutants      2 of 2 items passed, 983 s
    PASS  power        4 of 4 items passed, 1289 s
    PASS  ir           2 of 2 items passed, 1379 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lane_aggregator: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The goals now hold the outline fixed at the freeze as well as the two bench
rates. The recorded figures of run 03 still lie within 2% of these, so
runs/signoff.csv was left as it was.

No item failed, so no class of violation (setup, hold, electrical, clocks,
routing, antenna, DRC, LVS, power or IR) has a cause or fix to record. The
closest margins are the hold slack at FF, a register port input, and the
static drop on VDD.

=========================  =========================================
figure                     value
=========================  =========================================
setup slack, ``func``, SS  +87.0 ps
hold slack, ``func``, FF   +4.6 ps (``apb_paddr[3]`` to its held
                           address register)
setup slack, ``shift``     +301.4 ps
clock latency, skew, slew  293 ps, 20.6 ps, 33.0 ps
mean clock arrival, SS     ``core_clk`` 268.8 ps, ``apb_pclk`` 293.0 ps
port register skew, SS     ``core_clk`` 7.3 ps (47.1 allowed),
                           ``apb_pclk`` 0.8 ps (500 allowed)
synthesized cells          27,338
placed cells               31,542
cell area                  5,712 um2
utilization                60.7% of the core, macros and taps included
wire length                275,577 um
power (workload window)    79.0 mW, of which macros 66.2 mW
static IR drop             VDD 1.64% (11.5 mV), VSS 1.58% (11.1 mV)
router and DRC markers     0 and 0
coverage                   99.3% of lines, 99.1% of branches
mutants                    100% over all, 90% in control logic
=========================  =========================================

The own checks passed on the same layout. They ran in OpenROAD within
``make signoff``, and were run again with ``make signoff-own`` at 6f00556,
after they moved to the router's Tcl shell, on the same build. The verdicts
were the same, and the router's timing read the worst slip-loop path 2.0 ps
lower (98.2 against 100.2 ps). Lines from the second run's log::

    reset_xprop: PASS, 946 samples, no unknown control output
    scan_shift: PASS, every chain delivered its pattern
    PASS  SLVT share of cells                                               0.0% (0 of 31542)                     <= 28.0%
    PASS  hold buffer share of cell area                                    0.96% (785 cells named hold*, 54.7 of 5711.7 um2)  < 10.0%
    PASS  layout: macros in all                                             18                                    <= 24
    PASS  layout: fakeram_256x128                                           0                                     = 0
    PASS  build/synth/lane_aggregator.v: any mention of fakeram_256x128     0                                     = 0
    PASS  lane 2 slip loop, avail to lock counters                          98.2 ps slack                         >= 0 ps
    PASS  read decision to head queue entry, asserted on every read: 4 cycles (<= 4)
    resets: PASS

The worst of the six slip-loop paths is the one above.

What was estimated or left out:

- Paths that touch the SRAMs, and their power and IR drop, rest on the
  macros' typical-only views and are estimates.
- The IR drop is static, with ideal supplies at the block's own M9 pins.
- Power activity comes from the workload run without cell delays, so
  glitch power is left out.
- The DRC deck ran on 57 of the die's 285 windows of 10 um, which the
  command draws at random. The DRC check alone was run again on the same
  layout with seeds 2 to 6, 57 windows each, and passed every time (about
  5 minutes a run). The windows that no seed drew were not checked, and
  which windows they are was not looked up.
- LVS traces the GDS's metal and vias to the cells' pins, since the kit has
  no LVS deck, and takes the SRAMs as black boxes.
- The kit has no antenna rules, so the antenna check did not apply.

Repeat at 26daa96
-----------------

``make signoff`` was run again from a clean checkout of 26daa96, after the
own checks had moved to the router and the specification's reset text had
been clarified. It took 27 minutes and gave SIGNOFF PASS with 29 checks, and
every figure of its report equal to those above. The own checks passed in
the router's shell with the figures quoted above.
