Compact derivative
==================

Release 1.6 is release 1.5's function laid out again on a smaller outline,
for a router that carries two copies of the block. It is signed off as its
own level, ``lane_aggregator_compact``, with the block's limits (0.941 ns,
the same port budgets, layers and bench goals) and a die of at most 22,400
um2 whose height is 1.25 to 1.35 times its width. Releases 1.1 to 1.5 leave
room: at 56% starting utilization the standard cells fill about 35% of the
core outside the macros, and setup has 84 ps of slack at SS. Release 1.6 is
the base layer of the next revision, so it carries spare cells.

The design is release 1.2's RTL with release 1.2's two patches and release
1.5's two (``LOCK_LOST`` and its bench change), applied in that order to a
copy in the level's build folder and synthesized as release 1.5's copy is.
``LOCK_LOST`` is ordinary RTL here. Release 1.6 needed no RTL change of its
own. Releases 1.7 and 1.8 are the same level with the register path's
patches applied after these, and release 1.8 also with the bench's transfer
process (Verification document, section "Release 1.7 runs"). Their functional
constraints add those of the core reset handshake (Register path change
plan). Ports, pin edges and order, the 18
macros and their pairing, clocks, modes, the constraints, the eight scan
chains and the grid's layers are the block's.
The layout scripts are the release's, run from a copy with the level's
settings (``compact/settings.tcl``) appended, so that releases 1.1 to 1.5
build as before.

Outline
-------

The outline is counted as release 1.0's was, from the first synthesis of the
patched copy, macros included, at 70% and an aspect of 1.3. Both sides are
rounded down to whole sites (0.054 um) and rows (0.27 um), because rounding
to the nearest gives 69.94% for release 1.0's count and the floorplan check
asks for at least 70.0%.

=============================  ====================  =========================
item                           value                 from
=============================  ====================  =========================
standard cells and macros      15,137.3 um2          first synthesis of the
                                                     patched copy, width 3
core area at 70%               21,624.6 um2          15,137.3 / 0.70
core                           128.952 x 167.400 um  128.974 x 167.666 at 1.3,
                                                     rounded down to 2,388
                                                     sites and 620 rows
die                            131.112 x 169.560 um  core plus 1.08 um a side
die area                       22,231.3 um2          goal at most 22,400
die aspect                     1.293                 goal 1.25 to 1.35
utilization at the floorplan   70.1%                 at least 70.0%
=============================  ====================  =========================

The outline is fixed in the level's settings and in its sign-off goals.

Macro rows and regions
----------------------

Each lane keeps one row of three facing pairs (``lo``, ``sb``, ``hi``, bank 0
mirrored), built by the release's macro script. Two settings change. The
channel inside each pair narrows from 8.64 to 5.40 um, which moves the rows'
east end from 116.0 to 106.3 um and widens the column by the east pins from
about 13 to 22.7 um. The bottom strip's weight falls from 0.6 to 0.5 of a
strip, so that the three strips above the macro rows get 12.0 um each and
the strip along the south edge 5.4 um.

======  =================  =========================================
lane    row bottom (um)    free rows above the row (halos excluded)
======  =================  =========================================
0       6.48               9.84 um, up to the lane 1 row
1       60.48              9.84 um, up to the lane 2 row
2       114.48             10.92 um, up to the core's top
======  =================  =========================================

The budget below counts each unit as routed, with the area of its scan
flip-flops over plain ones, and the flow's own cells: port buffers, the scan
enable tree, clock tree buffers, timing repair and hold buffers (release 1.1
as routed, given in the Specification, section "Cells by unit"), the taps of
this floorplan and about 87 um2 of spares. Each region's rows and the
density of a layout are measured by ``make compact-regions``. The last two
columns are the trial's global route without spares and the final layout of
run 20.

============================  ========  ==========================================  ======  =======  ========  =====
region                        rows um2  planned content                             um2     planned  global    final
                                                                                                     route
============================  ========  ==========================================  ======  =======  ========  =====
column by the east pins       3,789     crossbar 652, head queues 1,704,            2,667   70%      68.2%     69.4%
                                        controller 118, row port buffers 29,
                                        taps 34, repair and tree 110, spares 20
strip above lane 0            1,034     lane 0 front end 478, FIFO write side 100,  728     70%      70.4%     70.4%
                                        control registers 67, taps 3, repair
                                        and tree 60, spares 15, ports 5
strip above lane 1            1,034     lane 1 front end and FIFO write side,       661     64%      69.1%     70.1%
                                        as lane 0 without the registers
strip above lane 2            1,149     lane 2, as lane 1                           661     58%      63.2%     64.2%
south strip                   459       register slice 44, control registers        277     60%      58.1%     57.9%
                                        200, reset synchronizers 5, APB and
                                        status port buffers 7, repair 20
channels by 64-bit macros,    844       each pair's bank select, capture and        632     75%      69.4 to   69.9 to
six                                     macro input registers, taps and repair                       74.7%     74.7%
channels by sideband          422       the same for the 32-bit macros              254     60%      59.2 to   59.2 to
macros, three                                                                                        69.0%     69.3%
every region                  8,732                                                 5,880   67%      67.5%     68.3%
============================  ========  ==========================================  ======  =======  ========  =====

The crossbar side (crossbar, head queues, their scan flip-flops and the row
port buffers) takes about 2,390 um2, against about 2,160 um2 of rows east of
release 1.0's rows on this outline, so the narrower channels are needed. A
channel keeps 3.24 um of rows between the two macros' halos, for the
registers that sit between the two sets of macro pins. The FIFO logic that
does not fit there, about 100 um2 a lane, goes to the lane's strip. The
channels by the 64-bit macros carry more of that logic than those by the
sideband macros and are planned at their measured 75%. Wider channels, with
the pairs' halos overlapping behind their pinless backs, were tried at
global route (run 19): the placer filled them to the same density, and the
VSS drop rose, so the 5.4 um channels stay. Every other region is planned
at about 70% or less. The data flow stays: lanes enter from the
west into their strips, the FIFOs sit in the macro rows, and the head queues,
crossbar and output register lie in the column by the east pins, with the
read data crossing the macros on M6.

Placement
---------

The placement density setting rises from 0.62 to 0.70. At placement the
movable cells are about 5,420 um2 (logic, scan flip-flops, the scan enable
tree and port buffers), 62% of the free rows, so 0.62 would leave the placer
no room to spread. A setting of 0.70 matches the budget's highest region. The
floorplan is judged at placement and at global route by the density map, the
congestion map and overflow, the worst paths at SS in both modes, and the
layout picture, before any closure work.

Pins and clocks
---------------

The pin script is the release's, so the edges and the order are kept: each
lane's ``rx_`` pins on the west edge beside its strip, the 400 ``row_`` pins
spread along the east edge, the APB and status pins on the south edge under
the macro rows, and the clock, reset and scan pins on the north edge. The
east edge is 167.4 um long, so the row pins stand about 0.41 um apart,
alternating between M4 and M6. ``core_clk`` enters at the north edge and
``apb_pclk`` at the south edge, and the macros are clocked by their own
branches as in the release.

Scan
----

The eight chains are stitched by location after the first global placement,
as in the release, with the 79 ``apb_pclk`` flip-flops on chain 7 and the
``core_clk`` flip-flops on chains 0 to 6. Spare flip-flops join no chain. A
chain link from a register whose output also feeds logic can run through
synthesis's inverters and repair's buffers, nine deep in the final layout,
so the floorplan and scan check follows links up to twelve cells deep on
this level (eight on the release).

Power grid
----------

The grid keeps the release's layers, widths and pitches, so the straps are
cut to the smaller outline. One offset changes: with 5.4 um channels a VSS
strap of the release's M5 pattern falls on the row ends of each sideband
channel, where the taps block its vias to the rails, and the first trial's
global route read 1.02% of drop on VSS there. The M5 pattern therefore moves
by half its pitch (offset 1.65 um), which put the drop at global route at
0.82% on VDD and 0.79% on VSS. Straps of the moved pattern that cross a
sideband macro's edge lose their vias to its M4 pins (330 vias, 55 a
macro), and the macro's other straps keep theirs.

The block still draws about 111 mA a rail (77.5 mW) on 20% less area, and
the power density rises from 2.80 to 3.49 W/mm2. The M9 supply pins, 1.6 um
wide and 167.4 um long, are six on each rail: VSS at x = 6.48 + 21.6 k um
and VDD at x = 17.28 + 21.6 k um, k = 0 to 5. VSS has one pin fewer than in
releases 1.1 to 1.5 (seven), and VDD keeps its six.

The specification's 2% of static drop per rail is shared between the router's
grid, from its bumps to the block's M9 pins, and the block. The router's part
was set at 1.0% for 111 mA over seven VSS pins. Scaled with the current of
each VSS pin, 18.5 mA against 15.9 mA, it grows by 7/6 to 1.17%, and the
block keeps 0.83%, the level's drop goal on each rail. The rule is a bound
that errs on the safe side rather than a model of the router's grid: VDD's
pins carried 18.5 mA each at the same 1.0%, and the router's total current is
unchanged. The integration notes give the split and ask for the router's own
figure for six VSS pins.

Release 1.5's own drop was 0.68% on VDD and 0.57% on VSS. The 18 macros draw
66 of the 77.5 mW and keep their grid, so most of the drop, which comes from
the macro current on M6, is unchanged. The standard cells' part rises with
the density. The drop is judged at global route by the flow's own solution
and at sign-off. Should it exceed the goal, the fallback is the candidate grid
with M7 straps every 10.8 um that run 09 tried (G3).

Spares
------

The spares are release 1.4's kinds and plan (clusters of gates, a scan
flip-flop and a clock gate, and three flop groups), tied, named ``spare_``,
about 2% of the cells, with the number of clusters following the cover.

A spare adds about 30 ps even at no distance, and placement timing has ideal
clocks and no repair, so a register's reach cannot be taken from it. The
reach therefore comes from a routed trial of this floorplan without spares:
the same placement, clock tree and routing, on which the release's reach
trial measures the delay of a detour through a spare by distance, and each
register's least setup slack at SS is written out. The spares then go into
the placed database, before the clock tree, by the spare stage's mode for
use before the tree. In it the spare flip-flops and clock gates join
``core_clk`` and each group's 12 flip-flops hang on their group gate, so the
tree builder balances them with the rest and buffers each group gate's net
like any gated net. That removes the cause of release 1.4's group flip-flops
being clocked 12 to 18 ps late. Every spare is kept from the tree builder
and later repair, since the tree builder otherwise resized the group gates
and repair swapped the spare flip-flops to RVT in a trial, which the spare
check rejects. The tree builder accepts kept flip-flops and gates here. The spare check gets the same mode, in which
it accepts the tree's buffers between a group gate and its flip-flops. Each
register's reach is checked again on the final routed timing.

Closure targets
---------------

=======================================  ======================================
target                                   value
=======================================  ======================================
setup, SS, both modes, 5% OCV            0 ps or more
hold, FF                                 10 ps or more (project goal)
port register skew                       within 5% of the period, 47 ps
SLVT cells                               under 28%
hold buffers                             under 10% of cell area
slip loop                                one cycle
read decision to crossbar input          4 cycles
static drop                              0.83% a rail (project goal)
DRC, LVS, router markers                 clean
DRC windows drawn                        at least 90% of the die's 10 um
                                         windows, by further seeds in order
=======================================  ======================================

Should 70% be missed after three different, well-founded attempts, the best
outline is kept as a pending item with its figure and cause.
