Speed grade plan
================

Release 1.3 is release 1.2 closed at 1.25 GHz (0.800 ns on ``core_clk``) for
the router's next revision. It is signed off as its own level,
``lane_aggregator_fast``, beside the 1.0625 GHz grade, which stays as it is.
The function is the same cycle for cycle, and so are the outline, the pin
order, the 18 macros with their places and orientations, and the absolute
port budgets. The router takes either GDS into the same place.

The grade is built from release 1.2's sources: the frozen RTL with the FILL_MAX
patch, and the release 1.2 testbench and reference model, which judge it
unchanged. It is synthesized for 0.800 ns and laid out from the floorplan on,
by the release's flow scripts with the grade's own settings and functional
constraints. The APB clock, the ``shift`` mode and its constraints are shared
with the release.

Starting point
--------------

Release 1.2's routed database and parasitics were timed with the functional
constraints at 0.800 ns, without any change to the layout (run 12,
``make fast-size``).

============  ===========  ===========  ========  ==========
scene         setup WNS    setup TNS    failing   hold WNS
============  ===========  ===========  ========  ==========
func, SS      -67.3 ps     -7,430 ps    330       met
func, FF      met          0            0         met
shift, SS     met          0            0         met
shift, FF     met          0            0         met
============  ===========  ===========  ========  ==========

The misses lie in the front ends, the FIFOs' counts, the alignment
controller, the head queues, the crossbar's parity and the control registers'
event counters. No port path, macro read path or FIFO write path fails. The
largest miss, with the flow's 10 ps repair margin added, is 10.7% of the
path's own logic and wire, so the gap is one of cell speed, not of structure.

Budgets at 800 ps
-----------------

A path between two registers gets the period less the 28 ps setup
uncertainty, the capture pin's setup time (18 to 57 ps at SS, the most at a
clock gate's enable) and the launch flop's clock-to-output (62 to 66 ps for
``SDFHx1``, up to 150 ps for a lightly sized one with a long output wire),
with 5% of OCV on every cell and wire and the common clock path's pessimism
removed. On the slip loop of lane 0 this leaves 670 ps for logic and wire,
after 15.5 ps of skew between its launch and capture clocks. The table gives
the worst path of each group at 800 ps in run 12 and what the grade does
about it. Timing repair aims 10 ps above zero, so a group needs its miss plus
10 ps back.

======================================  ========  ========  ==========================
group                                   slack     failing   plan
======================================  ========  ========  ==========================
slip loop, ``avail`` to ``avail``       -43.3     14        one cycle, as the
(header check, terminal count, slip                         specification requires.
choice, wrapped offset increment)                           SLVT on the cone.
slip loop, ``avail`` to lock counters   -64.0     15        SLVT on the cone.
FIFO counts and ``held_count``          -61.5     13        SLVT on the adder and
                                                            compare.
alignment controller (skew from held    -54.5     18        SLVT.
counts)
head queues (entry gate enables)        -37.6     29        SLVT.
crossbar (slot to parity event)         -35.6     3         SLVT.
event counters (request to count)       -67.3     77        SLVT on the increment and
                                                            clear decode.
register request into the core          +86.7     0         bounded at 1,200 ps. Was
(crossing)                                                  +297.8 at 1,411 ps.
macro read to capture registers         +494.6    0         218 ps access with the
                                                            10% derate of the
                                                            typical-only view
                                                            (240 ps). Nothing to do.
capture registers to crossbar input     +207.8    0         the read buses' run to the
registers                                                   crossbar column. Nothing
                                                            to do.
FIFO write                              +111.2    0         nothing to do.
``rx_*`` to the lane word gates         +50.2     0         kept by placement.
``row_*``                               +56.9     0         kept by placement.
``st_*``                                +49.6     0         kept by placement.
register slice, APB side                +596.5    0         10 ns, unchanged.
======================================  ========  ========  ==========================

The specification's slip loop is the path from ``avail`` back to ``avail``:
on a bad header while hunting the slip moves ``avail`` by 133 (132 to 9'h1FF),
and the next word brings it to 63. The path from ``avail`` to the lock
counters shares its header check and terminal-count decision and is held to
the same cycle. Both are measured on each lane by the project's own target
check.

The port budgets are the release's absolute figures counted from the mean
register clock arrival, so every port group loses the 141 ps by which the
period shrinks.

==========  ===========  ==============  =============================================
ports       outside      inside at 800   binding path in run 12
==========  ===========  ==============  =============================================
``rx_*``    400 ps       203 ps          ``rx_lane2_valid`` to the enable of lane 2's
                                         word gate, whose clock pin is 112 ps ahead
                                         of the mean and whose setup is 57 ps
``row_*``   470 ps       302 ps          ``row_valid``, launched with 102 ps of
                                         clock-to-output
``st_*``    450 ps       322 ps          ``st_lane_lock[2]``, launched with 150 ps
==========  ===========  ==============  =============================================

Each port group keeps about 50 ps in run 12. The grade's layout places the
design again, so the worst slack of each port group is reported in its run
records, and a miss there is mended by placement and sizing, not by the
budgets. The port registers must keep their clock arrivals within 5% of the
period (40 ps) of the mean, the larger of that and the kit's 30 ps. The
release measured 5.4 to 7.3 ps.

The crossings between the two clocks keep their bounds of one and one and a
half core periods, typed in the grade's functional constraints as 800 ps and
1,200 ps. The data settles within 1.5 periods, and the core acts on it two
periods or more after the request reaches its first stage, so half a period
is kept. The ``shift`` constraints are shared with the release and keep its
bounds of 941 ps and 1,411 ps. In ``shift`` both clocks run at 10 ns, so
those bounds, not the period, limit those wires, and they are met with large
margin.

Thresholds
----------

Synthesis keeps the release's LVT and RVT cells. The layout flow lets its
repairs take SLVT cells: the design repair at placement, which buffers long
and heavily loaded nets, and the timing repairs after the clock tree, at
global route and in the post-route ECO stage, which swap the threshold of
cells on failing paths before they size or buffer. The project's own target
check counts SLVT cells at placement and on the final netlist against the
specification's 28% of cells. Run 12's misses cover about 330 endpoints whose
cones hold a few thousand cells at most, so the share is expected to stay
under 10%. The fill and decap cells may also be SLVT, which has no timing or
power view and is not counted.

Hold and hold buffers
---------------------

Hold is judged at FF, where the release leaves +15.1 ps. SLVT cells on the
long paths do not shorten the short ones, but where a short path runs through
a cell that repair swaps, its hold slack falls by about a quarter of that
cell's delay. The flow repairs hold to 10 ps at each stage and the post-route
ECO stage to 16 ps, as in the release. Release 1.2 holds 702 hold buffers, 0.86% of
cell area, against the limit of 10%, so the grade is expected to stay under
2%.

Supply drop
-----------

The block's share of the specification's 2% of static drop per rail is
derived again at the grade's current. The router's grid takes 1.0% at release
1.2's 111 mA a rail. At 1.25 GHz the workload's energy per cycle is unchanged,
so the grade draws about 77.5 x 1.25 / 1.0625 = 91 mW, about 130 mA a rail.
The router's grid is the same for either grade, so its share scales with the
current by 1.25 / 1.0625 to 1.18%, and the block keeps 0.82%, rounded down so
that the two levels never add to more than 2%. The grade's goal on the drop
is 0.82% a rail. The integration notes give the split at each grade's
current.

Release 1.2's own drop was 0.66% on the worse rail, which scales to about
0.78% at the grade's current, a little more with the leakage of the SLVT
cells. That is within 0.82% with the release's grid, but by less than the
8% by which a new placement and clock tree moved the drop on one unchanged
grid (runs 05 and 06). The drop is therefore judged at global route by the
flow's own solution of the grid, which read 0.78% there for release 1.2's
0.66% at sign-off, and by the grade's first sign-off run. Should it exceed the
goal, the fallback is the grid of run 09 with M7 straps every 10.8 um (G3),
which lowered the drop by about a tenth there at the cost of some M7 tracks.

The testbench's PHY pattern counts in cycles, so at 0.800 ns the workload
carries about 141 Gbps rather than 120 Gbps. The grade's power and drop are
therefore upper figures for the router's 120 Gbps.

Placement, clock tree and grid
------------------------------

The floorplan, macro places, pins, taps and grid are the release's, built by
the same scripts. Placement, the clock tree and the repair stages run with the
release's settings, except that SLVT cells are allowed and the macro power
used for the drop at global route is scaled to 1.25 GHz. The port registers'
skew is held by the clock tree as in the release. Useful skew is not planned.

RTL
---

No RTL change is planned. A change is made only where a timing report shows a
path that threshold choice, sizing, placement and the clock tree cannot close,
and it must leave every cycle as it is, since the testbench compares the
marker-to-row latency cycle for cycle with the reference model. It would be a
patch in the grade's folder, applied after the FILL_MAX patch, with its
equivalence proved against the patched RTL.

Build
-----

The grade's files are kept apart from release 1.2's ECO folder, because the
ECO's make file applies every patch there to release 1.2's copy.

=============================================  =================================
file                                           purpose
=============================================  =================================
``fast/fast.mk``                               the grade's copy of the sources,
                                               synthesis, flow, views, checks
                                               and sign-off targets
``constraints/lane_aggregator_fast_func.sdc``  functional constraints at
                                               0.800 ns
``flow/settings_fast.tcl``                     settings read after the
                                               release's
``signoff/lane_aggregator_fast.toml``          sign-off configuration
=============================================  =================================
