Run 21: release 1.7
===================

Release 1.7 is release 1.6 with two mends in the register path, laid out
again from its RTL as a new run of the level ``lane_aggregator_compact``
(Register path change plan). The RTL change is ``eco/register_path_rtl.patch``
and the bench and model change ``eco/register_path_bench.patch``, both
applied after release 1.5's patches.

The faults
----------

Both faults were shown in the simulator on release 1.6's RTL with the new
bench steps, which the bench's ``core_reset`` and ``registers_parity`` runs
now carry::

    ERROR run core_reset cycle 15632 (14709700): 0x008 reads 0x00000055 after a write of 0x008 0.30 ns into a 0.20 ns core reset, expected 0x00000027
    ERROR run registers_parity cycle 17811 (16759700): register 0x00c: expected 0x00000101, got 0x00000001

In the first, the core leaves a 200 ps reset about 5 ns after the pulse, but
the slice sees the core-reset flag two or three ``apb_pclk`` edges after the
core's reset asserts. A request raised in between was performed, and the
slice then ended the transfer with ``apb_pslverr``. In the second, the
FIFO's registered done pulse cleared ``INJECT.ARM`` one cycle after the armed
block was accepted, and so cleared a re-arm that the core wrote in the accept
cycle. The mends are the core's reset handshake and a done pulse taken in the
accept cycle. The review of the plan then showed that two core resets 30 ns
apart make the flag read clear for one edge between them (Design review, row
P3), which the slice's rule of three clear reads closes.

Layouts
-------

``make compact-views`` builds the level in build/compact/ from its sources.
Four builds were made on the way:

1. With the first RTL change and the release's constraints, the post-route
   ECO stage stopped on one path, the flag's new crossing into ``core_clk``,
   timed as a synchronous path::

       Startpoint: u_core_reset_flag.stage4$_DFF_P_ (rising edge-triggered flip-flop clocked by apb_pclk)
       Endpoint: u_control_registers.u_reset_flag_sync.stage1$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
       -244.00   slack (VIOLATED)

   The crossing is now bounded by one core period without hold, as the
   request's is, in ``constraints/reset_flag_func.sdc``, which the level adds
   to the release's functional constraints in synthesis, the flow, the spare
   stage, the own checks and its sign-off configuration, where the crossing
   is also listed as a synchronizer.
2. With the constraint in the flow, the route stage met +67.5 ps, and the
   sign-off command's timing and logic groups (``--only crossings,structure,
   slack,clocks,electrical,constrained,exceptions,sdc``) passed at +72.2 ps
   and +13.0 ps at FF. The spare check failed on the two flops of the
   crossing (``-337.1 ps``, reach 0 um), because the spare stage had read
   each register's slack with the release's constraints. The spare stage and
   check now read the level's.
3. With that, no register was beyond its reach, the route stage met +73.9
   ps and the spare check passed.
4. With the slice's three clear reads, the layout that was signed off: the
   route stage met +79.0 ps, the ECO stage +16.0 ps of hold at FF with 246
   hold buffers, and the router left no marker. Its floorplan has release
   1.6's outline, pins, macro places and power grid: the DEF's ``PINS`` and
   ``SPECIALNETS`` sections and macro lines equal those of a floorplan built
   on a checkout of 1b00992.

The bench
---------

With the slice's rule in the RTL, ten of the twelve runs failed at first
with every read response one off, because the model completed the first
transfer after a core reset two ``apb_pclk`` cycles early. The model was
given the rule from the specification, and all twelve runs pass on the
level's copy. The new steps fail on the two bad inputs that CI runs:

=================================  ============================================
copy                               result
=================================  ============================================
release 1.7                        12 of 12 runs pass (``make compact-sim``)
release 1.6's RTL                  ``core_reset`` and ``registers_parity`` fail
                                   on their register path steps, the other
                                   ten pass (``make compact-sim-unmended``)
a slice with one clear read        ``core_reset`` fails between the two core
(``slice_one_clear_read.patch``)   resets, ``registers_parity`` passes (``make
                                   compact-sim-bad-slice``)
=================================  ============================================

The sign-off runs
-----------------

``make compact-signoff COMPACT_SIGNOFF_FLAGS=--record`` on a clean checkout
of 6e0b7e8 built the level byte for byte as the working build (DEF and
netlist) and passed every check up to the Verilator builds. The gate-level
check then failed on its time-out::

    ERROR gatesim      0 of 2 items passed, 4579 s

Each of the bench, coverage, mutant, gate-level and power builds compiles one
C++ file of about 80 MB (the patched bench verilates in 12 to 15 minutes
here, against 2 minutes for release 1.1's), and none of them finished its
compile within the default hour. The level's configuration now sets
``patience = 8`` (37a1e2d). A second try with ``-j 12`` ran only three of
the builds at once and was stopped for a third with ``-j 30``, which ran all
six at once. That run, on a clean checkout of 37a1e2d, had passed 21 checks
when it had to be stopped, with the six builds still compiling after more
than 70 minutes::

    PASS  crossings    12 of 12 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 75 s
    PASS  slack        45 of 45 items passed, 112 s
    PASS  lvs          7 of 7 items passed, 146 s
    PASS  routing      5 of 5 items passed, 249 s
    PASS  drc          3 of 3 items passed, 277 s
    PASS  sdc          21 of 21 items passed, 413 s

Its timing reports give +87.9 ps of setup in ``func`` at SS (+272.4 at TT,
+331.4 at FF) and +14.5 ps of hold at FF (+39.3 at SS), and +275.6 ps and
+14.5 ps in ``shift``. Bench, coverage, mutants, gatesim and power did not
finish, and ir, goals and record did not run, so release 1.7 is not signed
off, and no figure of it was written to runs/signoff.csv.

The project's own checks on the final netlist and layout, run on the working
build, all passed:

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
figure                                 release 1.6 (run 20)   release 1.7
=====================================  =====================  =====================
cells synthesized                      27,628                 27,663
cells as placed                        32,702                 32,909
spares                                 573 (30 clusters)      588 (31 clusters)
setup, ``func``, SS                    +92.6 ps               +87.9 ps (report)
hold, FF                               +14.7 ps               +14.5 ps (report)
hold buffers                           1.03% (884)            1.02% (869)
slip loop                              +80.7 ps               +122.5 ps
spare reach, least margin              17.8 of 20.0 um,       17.6 of 20.0 um,
                                       27.1 of 30.0 um        25.0 of 27.0 um
=====================================  =====================  =====================

Release 1.7's figures marked report are read from the timing reports of the
unfinished sign-off run, not from a verdict. The change of the slip loop's
slack was not traced to its paths.

Not checked
-----------

Power, drop, the bench rates, coverage, mutants, gate-level simulation and
the record comparison were not measured for release 1.7. No DRC seed beyond
the sign-off run's own draw was run. Release 1.6's open items on the
floorplan and grid apply unchanged.
