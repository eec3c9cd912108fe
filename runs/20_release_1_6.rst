Run 20: release 1.6
===================

Release 1.6 is commit 1b00992. It is release 1.5's function laid out again
from the patched copy on run 19's floorplan, 131.112 x 169.560 um, with
spare cells put in before the clock tree, and signed off as the level
``lane_aggregator_compact`` (Compact derivative).

The build
---------

``make compact-views`` builds the level in build/compact/ with four threads
a tool: the patched copy and its synthesis, floorplan, scan and placement,
the routed trial without spares, the reach trial and register slacks on it,
the spare stage before the tree, and the release's clock tree, global and
detailed route and post-route ECO stages on the block with spares, then the
GDS and views. From a clean build folder it took under four minutes to the
views, and the working build, rebuilt twice, and the clean checkout's build
gave the same DEF and netlist byte for byte.

The spare stage took the trial's least register slack of 76.5 ps and its
reach table (22.5 ps at no distance, 123.1 ps at 40 um)::

    cells added: 573
    area added: 79.83 um2, to a placed block before its clock tree
    clusters: 13 control, 17 datapath; flop groups: 3
    most a spare moved in legalization: 14.24 um
    registers beyond their reach: 0 control, 0 datapath

The tree builder balanced the spare flip-flops and clock gates with the
release's registers. At SS on the final extraction the release's registers
are clocked at 261.5 to 295.1 ps (mean 277.4 ps), the flip-flops of groups 0
and 1 at 276.9 to 279.1 ps and those of group 2 at 289.3 to 289.9 ps, whose
gate sits on a leaf that also clocks twelve registers. In release 1.4 the
group flip-flops were clocked 12 to 18 ps after the mean. The route stage
left +79.7 ps of setup and +9.7 ps of hold at FF, and the post-route ECO
added 289 hold buffers for +15.8 ps, with no router marker.

A first try of ``make compact-check-scan`` on the final layout failed::

    FAIL: chain 1 does not reach scan_out[1] through a gate with scan_mode
    FAIL: 8668 of 9677 scan flops are on a chain

The link after ``g_lane[2].u_front_end.avail[1]``, whose output also feeds
logic, runs through two of synthesis's inverters and seven repair buffers
and inverters, nine cells, where the check followed eight. The level's
setting ``scan_link_depth`` lets it follow twelve, with the layout unchanged
byte for byte, and the scan shift simulation passes through all eight
chains.

The first record run on the clean checkout of 61ddbe4 stopped at once, since the make
file had no rule for the placed block on which the spare stage depends
(``No rule to make target 'build/compact/flow/place.odb'``). The rule was
added at ce55588. The second try built the level and then failed in the
sign-off command's mutant check alone, whose bench did not start::

    ERROR mutants      0 of 1 items passed, 1629 s
            error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=scan_mode.sh: Text file busy

Every other check passed with the same figures, and two DRC seed runs were
going on beside it. The machine was left to the sign-off run alone for the
third try, which passed.

The release runs
----------------

On a clean checkout of ca87685, with build/ a link to an empty folder, in
one build:

- ``make releases`` gave SIGNOFF PASS for release 1.1 (29 passed) and
  release 1.2 (30 passed), ``make fast-signoff`` for release 1.3, ``make
  spare-signoff`` for release 1.4 and ``make metal-signoff`` for release
  1.5, each with ``record`` 20 of 20 and every own check passing.

The checkout was then moved to 61ddbe4. Its changes to what releases 1.1 to
1.5 read are the spare stage's and check's mode before the tree, the
cover's floor at no radius, and two settings of the floorplan and scan check
that the other levels do not set. ``make spare-layout`` ran the spare stage
again and gave release 1.4's DEF and netlist byte for byte, ``make
metal-layout`` gave release 1.5's DEF byte for byte, and ``make
spare-signoff-own`` and ``make metal-signoff-own`` passed. The checkout was
moved on to ce55588, whose one change is to release 1.6's make file. Then:

- ``make compact-signoff COMPACT_SIGNOFF_FLAGS=--record`` built release 1.6
  from its sources to GDS and views, and at the third try (above) gave
  SIGNOFF PASS in 31 minutes with every own check passing::

      PASS  slack        45 of 45 items passed, 102 s
      PASS  drc          3 of 3 items passed, 309 s
      PASS  bench        16 of 16 items passed, 1329 s
      PASS  mutants      2 of 2 items passed, 1398 s
      PASS  ir           2 of 2 items passed, 1419 s
      PASS  gatesim      24 of 24 items passed, 1606 s
      PASS  goals        15 of 15 items passed, 0 s
      N/A   record       19 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS lane_aggregator_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  Its figures were committed as 1b00992, which changes nothing else.
- ``signoff run signoff/lane_aggregator_compact.toml --release`` on
  1b00992 gave SIGNOFF PASS in 27 minutes, with the release bars applied
  (its report marks the run as a release) and nothing open::

      PASS  slack        45 of 45 items passed, 101 s
      PASS  drc          3 of 3 items passed, 323 s
      PASS  bench        16 of 16 items passed, 1342 s
      PASS  gatesim      24 of 24 items passed, 1403 s
      PASS  mutants      2 of 2 items passed, 1632 s
      PASS  goals        15 of 15 items passed, 0 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS lane_aggregator_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``mutants`` check's one survivor is release 1.1's, argued in the
Verification document.

The project's own checks on the final netlist and layout:

=====================================  =====================================
check                                  result
=====================================  =====================================
floorplan and scan check, floorplan    utilization 70.1%, core 128.95 x
and placement                          167.40 um, eight chains, chain 7 the
                                       79 ``apb_pclk`` flops
floorplan and scan check, final        passes
floorplan check, bad input             fails on a floorplan two rows taller
                                       (69.90%)
spare check before the tree            pass; least margins 17.8 of 20.0 um
                                       (control) and 27.1 of 30.0 um
                                       (datapath) on the final timing
spare check, bad input                 fails on a group flop moved to a
                                       cluster flop's leaf
equivalence tool                       EQUIVALENT, the final netlist against
                                       the patched RTL, in one step
scan shift through all eight chains    every chain delivered its pattern
reset from unknown                     no unknown control output, RTL and
                                       routed netlist
reset alignment                        pass
SLVT share, hold buffers, macros       0.0%, 1.03% of area (884), 18 and no
                                       ``fakeram_256x128``
slip loop in one cycle                 +80.7 ps worst
read decision to crossbar input        4 cycles, on every read
hand-off views against the block       pass
hand-off SDC against the block         every worst slack within 1 ps
=====================================  =====================================

Before and after
----------------

Release 1.5's figures are those of the release run above; its density by
region was measured on its final layout by the same script, with its own
macro rows and channels.

=====================================  =====================  =====================
figure                                 release 1.5            release 1.6
=====================================  =====================  =====================
die                                    146.286 x 189.540 um,  131.112 x 169.560 um,
                                       27,727 um2             22,231 um2
starting utilization                   56.0%                  70.1%
placed utilization (cells, taps and    61.1%                  76.4%
macros over the core)
standard cell density, every region    42.1%                  68.3%
density, column by the east pins       33.4%                  69.4%
density, strips above lanes 0, 1, 2    58.4%, 54.1%, 28.5%    70.4%, 70.1%, 64.2%
density, south strip                   32.5%                  57.9%
density, channels by 64-bit macros     45.6 to 74.1%          69.9 to 74.7%
density, channels by sideband macros   35.0 to 56.7%          59.2 to 69.3%
global route overflow                  0 (release 1.1)        0
setup, ``func``, SS / TT / FF          +84.5 / +288.6 /       +92.6 / +280.0 /
                                       +329.6 ps              +325.3 ps
setup, ``shift``, SS / TT / FF         +314.8 / +662.2 /      +264.4 / +621.7 /
                                       +843.3 ps              +811.7 ps
hold, both modes, SS / TT / FF         +36.8 / +20.5 /        +37.8 / +24.5 /
                                       +11.5 ps               +14.7 ps
static drop, VDD                       0.68% (4.8 mV)         0.69% (4.8 mV)
static drop, VSS                       0.57% (4.0 mV)         0.60% (4.2 mV)
drop goal                              1.0%                   0.83%
power in the workload window           77.69 mW               78.05 mW
wire length                            276,858 um             284,637 um
clock skew, sign-off figure            28.2 ps                32.1 ps
port register skew                     18.7 ps                18.2 ps
cells as placed, cell area             32,501, 5,809.9 um2    32,702, 5,835.4 um2
spares                                 633, 27 used           573 (1.75%)
spare reach, least margin              16.8 of 20.0 um,       17.8 of 20.0 um,
                                       28.0 of 30.0 um        27.1 of 30.0 um
=====================================  =====================  =====================

On a die 20% smaller, setup at SS is 8 ps better and the wire length 3%
longer. Neither change was traced to its paths or nets. The drop barely
moved: the macros
draw 66 of the 78 mW and keep their grid, and the M5 pattern was moved off
the channels' row ends (run 19). The figures that touch the macros rest on
their typical-only models and are estimates.

DRC
---

``make compact-drc-seeds`` ran the deck alone on the GDS of the working
build, whose DEF and netlist equal the release run's byte for byte, for
seeds 1 to 36, taken in order, two or three at a time. Every run passed with
no judged marker. The sign-off command draws 47 of the die's 238 windows of
10 um a run, mostly where the standard cells are, so the windows over the
macro rows' insides come up seldom, and the last column, a 1.1 um strip
along the east edge, is never the centre of a drawn window. With the
default draw of the working sign-off run, ``make compact-drc-windows``
counts::

    drawn: 176 of 238 windows in 37 runs, 74% of the die
      160 um  #############.
      150 um  .############.
      140 um  ..#..#..#.###.
      130 um  ..#..##.#.###.
      120 um  ..###########.
      110 um  #############.
      100 um  #############.
       90 um  .##.##..#####.
       80 um  ..#..##.#.###.
       70 um  .#####..#####.
       60 um  #.#.#####.###.
       50 um  #############.
       40 um  #############.
       30 um  .##.###.#.###.
       20 um  ..####..#####.
       10 um  ..#..##.#####.
        0 um  #############.

The 62 windows left (``.`` above) were not checked, so the 90% aimed at
was not reached. They are the 17 windows of the east strip and 45
windows over the insides of the macro rows, away from the channels and
strips. The new windows grew by about one a run over the last ten seeds.

Not checked
-----------

The 330 vias between the sideband macros' M4 pins and the M5 straps that
cross their edges are not built, and no check counts the straps that each
macro keeps beyond the drop analysis. The spare cover's floor for a
register within the placing allowance was not exercised. The group
flip-flops' clock arrival was read with the final extraction in the router,
not by the sign-off command.
