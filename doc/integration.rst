Integration notes
=================

The router instantiates ``lane_aggregator`` twice, once per USB4 port, from
one GDS, one LEF and one set of Liberty timing views. The two copies share
nothing: each has its own clocks, resets, lanes, output rows and APB port.

Hand-off views
--------------

=====================  ======================================================
view                   made by ``make views`` in build/views/
=====================  ======================================================
GDS                    the routed layout merged with the kit's cells, the
                       macros as their LEF abstracts
LEF                    an abstract of the routed block
Liberty                one timing view per corner (slow, typical, fast), each
                       written in a session of its own, from the functional
                       constraints without their input driving cells
netlist                the routed netlist
SPEF                   extracted from the routed layout
SDC                    the constraints of both modes with the port budgets
                       written out (section "Hand-off constraints")
=====================  ======================================================

None of these files is committed. They are rebuilt from the repository by
``make views``. The timing views leave out the path exceptions that name
inner pins, so they can be slightly tighter than the block.

Releases
--------

Release 1.1 is the layout that ``make views`` hands off. Release 1.2 is an ECO
on it, and ``make eco-views`` writes its views, of the same kinds and made the
same way, in build/eco/views/. The two releases have the same outline, ports,
pin shapes and pin order, macros, supply pins and constraints, so a release
1.2 copy drops into the place of a release 1.1 copy without a change at the
router.

Release 1.2 changes the register map at one address. ``FILL_MAX`` at 0x018 is
new (Interface reference, section "Registers"). In release 1.1 an access to
0x018 ends with ``apb_pslverr``, and in release 1.2 it completes, so software
can tell the two releases apart by a read of 0x018. No other register, field
or reset value moves. The port timing of release 1.2 is given in the run
record of its release in runs/.

Release 1.3 is a speed grade of release 1.2 for a router whose core clock
runs at 1.25 GHz (0.800 ns). Its function, register map, outline, ports, pin
shapes and order, macros and their places, supply pins and absolute port
budgets are release 1.2's, and ``make fast-views`` writes its views, of the
same kinds and made the same way, in build/fast/views/. Its cells and wires
differ, so its GDS, netlist and timing views are its own.

Release 1.4 is the 1.0625 GHz GDS with spare cells: release 1.2 with 633
spare cells added in free sites of its base layers, as an ECO on its routed
database with no release cell moved (Spare cell plan). Its function, register
map, outline, ports, pin shapes and order, macros, supply pins and
constraints are release 1.2's, and ``make spare-views`` writes its views, of
the same kinds and made the same way, in build/spare/views/. It replaces
release 1.2 at the router, and a later change to it can be made in metal
alone (section "Spare cells").

Release 1.5 is release 1.4 with ``LOCK_LOST`` in ``STATUS`` bits 10:8, made
in metal alone: the same cells in the same places, fill included, with only
wires and vias changed (Lock loss change plan). Software sees a lane's bit
set once the lane has lost lock since the bit was last cleared, even when
the lane has locked again, and clears it by writing a one to it with
``apb_pstrb[1]`` set (Interface reference, section "Registers"). Releases 1.1
to 1.4 and the speed grade read 0 in bits 10:8 and ignore writes to them, so
software can tell release 1.5 from release 1.4 only once a lane has lost
lock. Its outline, ports, pin shapes and order, macros, supply pins and
constraints are release 1.4's, and ``make metal-views`` writes its views, of
the same kinds and made the same way, in build/metal/views/. It replaces
release 1.4 at the router.

Release 1.6 is a compact derivative with release 1.5's function, cycle for
cycle, ``LOCK_LOST`` included, for a router that carries two copies of the
block and asks for a smaller one. It is laid out again from the RTL on an
outline of 131.112 x 169.560 um (22,231 um2, 20% less than the 27,727 um2 of
releases 1.1 to 1.5), with the same ports, pin edges and pin order, macros,
clocks, constraints and grid layers, and with spare cells of release 1.4's
kinds (Compact derivative). Its pin positions and its M9 supply pins differ,
so it does not drop into the place of an earlier release: the router places
it from its own LEF (section "Release 1.6 outline, pins and supply").

Release 1.7 is release 1.6 with two mends in the register path, laid out
again from its RTL on release 1.6's outline, pins, macros, supply pins and
constraints (Register path change plan). After a core reset the core takes no
register request until it has seen the core-reset flag set and clear again,
and the slice raises one only after three clear reads of the flag, so a
transfer that ends with ``apb_pslverr`` because of a core reset never takes
effect. ``INJECT.ARM`` clears in the cycle in which the armed block is
accepted, so a write of ``INJECT`` in that cycle stands. Releases 1.1 to 1.6
and the speed grade have neither mend: after a short core reset a write that
ends with ``apb_pslverr`` can still take effect, and software should read a
register back after a core reset before it relies on it. Release 1.8 is
release 1.7's layout, signed off, and is the layout that is handed over.
``make compact-views`` writes its views, of the same kinds and made the same
way, in build/compact/views/. Its cells and wires differ from release 1.6's,
so its GDS, netlist and timing views are its own, and it drops into the place
of a release 1.6 copy. Release 1.6's views are built on a checkout of its
commit.

==================  ===================  ===================================
router clock        release              views
==================  ===================  ===================================
1.0625 GHz          1.8 (compact,        build/compact/views/ (``make
                    mended)              compact-views``)
1.0625 GHz          1.6 (compact)        the same target on a checkout of
                                         release 1.6's commit
1.0625 GHz          1.5 (``LOCK_LOST``)  build/metal/views/ (``make
                                         metal-views``)
1.0625 GHz          1.4 (with spares)    build/spare/views/ (``make
                                         spare-views``)
1.0625 GHz          1.2                  build/eco/views/ (``make
                                         eco-views``)
1.25 GHz            1.3 (speed grade)    build/fast/views/ (``make
                                         fast-views``)
==================  ===================  ===================================

The speed grade has no spare cells.

The speed grade also serves a router clock of 1.0625 GHz, with more slack,
but its power is then that of the faster cells at the lower rate, and its
hold margin is the one given below.

Spare cells
-----------

Release 1.4 holds 34 clusters of 15 LVT spare cells and three flop groups of
41. A cluster has two ``INVx2``, a ``BUFx2``, two ``NAND2x1``, two
``NOR2x1``, an ``AOI22x1``, an ``OAI22x1``, two ``XOR2x1``, an ``SDFHx1``, an
``ICGx1``, a ``TIELOx1`` and a ``TIEHIx1``. A flop group is an ``ICGx4``
driving 12 ``SDFHx1``, with a ``NAND2x1`` and an ``AOI22x1`` a bit, three
``TIELOx1`` and a ``TIEHIx1``. Every spare is named ``spare_``, with
``c`` and the cluster's number or ``g`` and the group's, its kind and an index
(``spare_c07_nand2_1``, ``spare_g0_flop_11``).

Seventeen clusters stand over the control logic (the control registers, the
alignment controller, the register slice and the lanes' lock and slip
registers) and seventeen over the datapath, so that every register has a
cluster within the distance at which a detour through a spare still meets
its slack (Spare cell plan, section "Reach"). Two flop groups lie over the
west and east halves of the control registers' read data registers, and one
over the alignment controller. Their places are in the spare stage's report
(``build/spare/flow/reports/spares.txt``).

Every spare input is tied through the set's own tie cell, every output is
open, and no spare flop is on a scan chain. Cluster flops and clock gates
are clocked from their nearest leaf of flops of ``core_clk``, gated or not,
and each group's gate from an ungated leaf, with its enable tied high so
that the group's flops are clocked, 12 to 18 ps after the block's other
registers at SS. A change in metal alone takes spares off their
ties and wires them in, joins a used flop to its chain and a group gate's
test enable to the scan enable, and routes the touched nets again, with no
cell placed or moved (Spare cell plan, section "How a change in metal alone
is made"). Its sign-off keeps ``base_layers`` against release 1.4's final
DEF.

Release 1.5 uses 27 of the spares: 18 cluster gates and, of the flop group
over the read data registers, three flops with a NAND2 and an AOI22 each. The
three flops are on scan chain 4, which is 1,400 flops long in release 1.5.
The change's report (``build/metal/flow/reports/lock_lost.txt``) names each
spare used and the spares left by type.

Orientation
-----------

Both copies come from one GDS and one LEF, so they differ only in where and
how they are placed. Four orientations keep the block's rows horizontal and
are allowed: N, FS, FN and S (R0, MX, MY and R180). A quarter turn would lay
every wire of the block across the preferred direction of its layer.

The PHY needs lanes 0 to 2 on the west edge in that order from south to north,
and only N gives it. A copy whose PHY lies to its west is therefore placed in
N. In the table the lanes are ``rx_lane0_*`` to ``rx_lane2_*``, the rows
``row_*``, APB and status ``apb_*`` and ``st_*`` with ``apb_pclk`` and
``apb_presetn``, and clock, reset and scan ``core_clk``, ``core_rst_n`` and
``scan_*``.

===========  =========  =========  ==================  ==================  =====================
orientation  west edge  east edge  south edge          north edge          lanes 0 to 2, south
                                                                           to north
===========  =========  =========  ==================  ==================  =====================
N (R0)       lanes      rows       APB and status      clock, reset, scan  0, 1, 2, kept
FS (MX)      lanes      rows       clock, reset, scan  APB and status      2, 1, 0, mirrored
FN (MY)      rows       lanes      APB and status      clock, reset, scan  0, 1, 2, on the east
                                                                           edge
S (R180)     rows       lanes      clock, reset, scan  APB and status      2, 1, 0, on the east
                                                                           edge
===========  =========  =========  ==================  ==================  =====================

In N the pins of lane 0 lie from y = 54.0 to 70.1 um, those of lane 1 from
114.5 to 128.4 um and those of lane 2 from 172.8 to 186.2 um, with the data
bits in rising order from south to north and the valid pin between bits 31
and 32. The mirrored orientations (FS and S) take y to 189.54 um - y, so lane 2
comes southmost, at 3.3 to 16.8 um, and the bits of each lane fall from south
to north. FN and S take x to 146.286 um - x, which moves the supply straps as
well (section "Supply pins and IR drop"). FN keeps the lane order, on the east
edge, for a copy whose PHY lies to its east.

Clocks
------

==============  ==========  ==================================================
clock           period      notes
==============  ==========  ==================================================
``core_clk``    0.941 ns    enters on the north edge; the block builds its own
                            tree, including the SRAM clock pins. 0.800 ns in
                            the speed grade
``apb_pclk``    10 ns       enters on the south edge, asynchronous to
                            ``core_clk``
both in shift   10 ns       scan shift
==============  ==========  ==================================================

The clocks need no phase relation to each other. The block's own tree sets
the insertion delay, which the Liberty views give as the latency of each
clock pin.

Resets
------

``core_rst_n`` and ``apb_presetn`` are active low and may be asserted
asynchronously. Each is synchronized inside the block, takes effect two or
three edges of its own clock after it falls and is released four edges after
it rises. The clock must run during and after the reset, and at power-up the
reset must be held across at least three of its edges. Either reset may be
applied alone. The specification's section "Resets" gives what
each does to the other domain.

Keeping the copies apart
------------------------

Each copy has its own ``core_clk``, ``apb_pclk``, ``core_rst_n``,
``apb_presetn`` and scan ports, and synchronizes each reset inside on the
clock of its domain. No signal passes between the copies, so their clocks
need no phase relation to each other. They may come from one source, each
copy on its own branch of the router's tree with the latency that its Liberty
view gives. The pins take raw resets, which need no synchronizer in front of
them.

The integrator must not:

- join a reset pin of one copy to the other copy's. Each copy's
  ``core_rst_n`` and ``apb_presetn`` come from the reset of its own port, so
  that a reset of one port leaves the other running.
- hold ``scan_mode`` high outside test. It bypasses the reset synchronizers,
  and a raw reset then reaches the registers at any point of the cycle.
- put the ``scan_out`` bits of both copies on one net, or, where the chains
  of the two copies are joined for test, join a chain on ``apb_pclk`` (chain
  7) to one on ``core_clk`` (chains 0 to 6). No chain may mix the two clocks.

``scan_en`` and ``scan_mode`` of both copies may be driven by the same test
controls.

Port timing
-----------

All budgets count from the mean clock arrival at the block's registers. The
driving cell assumed at every input is ``BUFx2_ASAP7_75t_R`` and the load at
every output is 10 fF.

=================================  ===========  =============================
ports                              edge         outside the block
=================================  ===========  =============================
``rx_lane0_*`` to ``rx_lane2_*``   west         400 ps input delay
``row_*``                          east         470 ps output delay
``apb_*`` inputs and outputs       south        4.0 ns each way on
                                                ``apb_pclk``
``st_*``                           south        450 ps output delay
``core_clk``, ``core_rst_n``       north
``apb_pclk``, ``apb_presetn``      south
``scan_*``                         north        4.0 ns each way in shift
=================================  ===========  =============================

In N, lane 0's pins are the southmost of the west edge and lane 2's the
northmost, in the order of the PHY. Each lane's valid pin lies beside its data
pins.

The speed grade keeps these budgets in absolute terms, so at 0.800 ns the
block has 141 ps less inside it on each port path. Its worst slack at SS by
port group, from the ECO stage's extraction of the grade's layout (run 13):

==========  ============  ===========================================
ports       worst slack   path
==========  ============  ===========================================
``rx_*``    +108.6 ps     lane valid to the enable of its word gate
``row_*``   +71.6 ps      output register to ``row_*``
``st_*``    +90.1 ps      status register to ``st_*``
==========  ============  ===========================================

Hold margin
-----------

Flat timing at a top level reads hold inside a block 4 to 6 ps worse than the
block alone, so the block leaves at least 10 ps of hold slack at the fast
corner at every endpoint, its ports included. The post-route ECO stage pads
every end under 16 ps, and the sign-off goal ``hold_slack_ns`` holds the
result at 10 ps or more. The worst hold path starts at a port:

==========================  ======================================================
item                        value
==========================  ======================================================
target                      at least 10 ps at FF, every endpoint and port
worst hold slack            +14.1 ps at FF in both modes, from
                            ``rx_lane2_data[41]`` to lane 2's input word
                            register (``word_data[41]``)
worst output hold slack     +52.9 ps at FF, at ``row_data[188]``
run                         release run at commit 5509525 (run 07)
==========================  ======================================================

The port paths are timed with no minimum delay outside the block, so the
router's own delay up to a pin adds to their slack.

The speed grade leaves +13.0 ps at FF in both modes, from ``rx_lane2_data[9]``
to lane 2's input word register, at the same kind of port path (run 13).
Release 1.4 leaves +14.1 ps at FF in both modes (run 17), 1.0 ps less than
release 1.2, since the spares' clock pins moved the clock of the leaves that
took them by up to 3.5 ps at FF. Release 1.5 leaves +11.5 ps at FF in both
modes (run 18), 2.6 ps less than release 1.4, on the scan input of one of
its three new flops, which are clocked after the block's other registers.
That is within the 10 ps that the block keeps, and flat timing at the top,
which reads 4 to 6 ps worse, leaves at least 5.5 ps there.
Release 1.6 leaves +14.7 ps at FF in both modes (run 20).

Hand-off constraints
--------------------

The views contain one SDC for each mode, ``lane_aggregator_func.sdc`` and
``lane_aggregator_shift.sdc``. Each holds the block's own constraints of that
mode in full: clocks, uncertainty, derates, case analysis, every path
exception, the driving cell and load of every port, and the port delays. They
read in a plain STA session, OpenROAD's ``sta`` or the router's shell, without
the sign-off command's helper that the block's own constraints source.

The port budgets count from the mean arrival of each clock at the block's
registers. In the hand-off SDC each port delay is the budget of the Port
timing table, as a number against its clock, with ``-reference_pin`` at one
register whose clock arrival stands for that mean. On the layout after the
post-route ECO the figures were:

==========  ============  ============  ==============================================
clock       mean arrival  mean arrival  reference register (clock pin)
            at SS         at FF
==========  ============  ============  ==============================================
core_clk    252.3 ps      158.2 ps      ``u_crossbar.g_queue[1].u_queue.g_entry[4].``
                                        ``entry_data[130]$_DFF_P_``
apb_pclk    265.1 ps      147.8 ps      ``u_register_slice.request_wdata[3]$_DFFE_PP_``
==========  ============  ============  ==============================================

The head of each SDC repeats these figures for the layout it was written
from.

``make views`` produces the SDCs from the block's own constraints. Each mode
is read on the routed layout and its SPEF with propagated clocks, once at the
slow and once at the fast corner, each in a session of its own as sign-off
reads it. In each session the helper picks the register nearest the mean at
that corner, and the timer's ``write_sdc`` writes the constraints with the
port delays as numbers and that register as their reference. The two files
must agree in everything but the register.

Sign-off's register differs by corner, and the credit for the clock path that
a port path shares with it follows that register's branch of the tree. No one
register therefore gives sign-off's port slacks at both corners. The SDC names
the register that sign-off takes at the fast corner, where the worst hold and
setup paths start or end at ports. At the slow corner the worst paths lie
inside the block. Read with the routed netlist and SPEF, the hand-off SDC gives
the worst slacks of the block's own constraints:

=====  ======  ==============  ==============  =============  =============
mode   corner  setup, own      setup,          hold, own      hold,
                               hand-off                       hand-off
=====  ======  ==============  ==============  =============  =============
func   SS      67.859 ps       67.859 ps       32.872 ps      32.872 ps
func   FF      317.187 ps      317.187 ps      14.699 ps      14.699 ps
shift  SS      233.764 ps      233.764 ps      32.872 ps      32.872 ps
shift  FF      806.681 ps      806.681 ps      14.699 ps      14.699 ps
=====  ======  ==============  ==============  =============  =============

At the slow corner the port paths themselves differ from sign-off's. The
worst setup to an output is 10.4 ps lower and the worst hold at an output
10.5 ps higher, and the inputs differ by up to 1.4 ps. Port timing at the slow
corner must therefore be read with sign-off's slow-corner register as
reference, which on this layout was
``g_lane[0].u_front_end.block_data[97]$_DFFE_PP_`` for ``core_clk`` and
``u_register_slice.request_address[4]$_DFFE_PP_`` for ``apb_pclk``. At the
fast corner the figures are sign-off's.

The Liberty views are written from the functional hand-off SDC without its
driving cells.

Test
----

Tie ``scan_mode``, ``scan_en`` and ``scan_in`` low in functional mode. The
block's eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, chain 7
on ``apb_pclk`` and chains 0 to 6 on ``core_clk``. Every chain inverts at each
stage, because the kit's scan flip-flop has only an inverted output.

Supply pins and IR drop
-----------------------

The block is fed through its supply pins on M9 alone. Signals are routed on
M2 to M7, and M8 and M9 carry only power. The pins are the block's M9 straps,
each 1.6 um wide and running north to south from y = 1.071 to 188.469 um.
VDD and VSS alternate 10.8 um apart, so each net repeats at a pitch of 21.6 um.

=====  =====  ==========  ======  =======  ===================================
net    layer  direction   width   pitch    strap centres in N
=====  =====  ==========  ======  =======  ===================================
VSS    M9     vertical    1.6 um  21.6 um  x = 6.48 + 21.6 k um, k = 0 to 6
VDD    M9     vertical    1.6 um  21.6 um  x = 17.28 + 21.6 k um, k = 0 to 5
=====  =====  ==========  ======  =======  ===================================

In FN and S the centres lie at 146.286 um - x. The grid below the pins is
given in the Floorplan document.

The specification limits the static IR drop to 2% of 0.7 V on each rail,
counted from the router's bumps to each cell, so the limit is shared between
the router's grid and the block. The share is even. The block's own drop,
analysed with ideal supplies at its M9 pins, is held to at most 1.0% a rail
by a sign-off goal, and the router's grid may drop up to 1.0% from its bumps
to each copy's M9 pins. The block's figures are those of the release 1.1 run
(run 10 in the runs table):

=====  =========================  ===============  ==========================
rail   drop in the block          block's share    router's share, to the
                                                   M9 pins
=====  =========================  ===============  ==========================
VDD    0.66% (4.6 mV)             1.0% (7.0 mV)    1.0% (7.0 mV)
VSS    0.57% (4.0 mV)             1.0% (7.0 mV)    1.0% (7.0 mV)
=====  =========================  ===============  ==========================

Each copy draws 77.5 mW in the workload window of that run, of which the
macros draw 66.2 mW, so the router feeds 111 mA a rail into each copy,
spread over its M9 straps.

The speed grade draws more, because the workload's energy per cycle stays
and the cycle is shorter. Either grade drops into the same grid of the
router, whose drop to the M9 pins scales with the current, so the split is
derived again at each grade's current. The grade's goal on its own drop is
0.82% a rail, rounded down from the 0.8235% that the router leaves at
1.25 GHz:

=====================  ========  =========  ===============  ===============  =============
grade                  power     current    router's share   block's share    block's drop,
                                 a rail                                       worse rail
=====================  ========  =========  ===============  ===============  =============
1.0625 GHz (1.1, 1.2)  77.5 mW   111 mA     1.0%             1.0%             0.66%
1.25 GHz (1.3)         91.0 mW   130 mA     1.18%            0.82%            0.79%
=====================  ========  =========  ===============  ===============  =============

The grade's figures are those of run 13. At 0.800 ns the testbench's pattern
carries about 141 Gbps, not the router's 120 Gbps, so its power and drop are
upper figures. The drop and the power rest on the macros'
typical-only models and are estimates. Release 1.0 dropped 1.76% on VDD and
1.43% on VSS and left the router 0.24% and 0.57%. Its supply pins are the
same as release 1.1's.

Release 1.6 outline, pins and supply
------------------------------------

Release 1.6 has a die of 131.112 x 169.560 um with the core 1.08 um inside
each edge. Its pins keep the edges, layers and order of the earlier releases
and are spread over the shorter edges. Positions are pin centres in N.

================================  ======  =====================================
ports                             edge    span
================================  ======  =====================================
``rx_lane0_*`` (65)               west    y = 49.644 to 59.340 um
``rx_lane1_*`` (65)               west    y = 103.644 to 113.340 um
``rx_lane2_*`` (65)               west    y = 157.644 to 166.236 um
``row_*`` (400)                   east    y = 3.468 to 166.096 um, about
                                          0.41 um apart, M4 and M6 in turn
``apb_*``, ``st_*`` (94)          south   x = 3.804 to 105.756 um, on M5
``core_clk``, ``core_rst_n``,     north   x = 6.348 to 124.764 um, on M5
``scan_*`` (20)
================================  ======  =====================================

The M9 supply pins run north to south over the whole core, 1.6 um wide,
from y = 1.071 to 168.489 um:

=====  =====  ==========  ======  =======  ===================================
net    layer  direction   width   pitch    strap centres in N
=====  =====  ==========  ======  =======  ===================================
VSS    M9     vertical    1.6 um  21.6 um  x = 6.48 + 21.6 k um, k = 0 to 5
VDD    M9     vertical    1.6 um  21.6 um  x = 17.28 + 21.6 k um, k = 0 to 5
=====  =====  ==========  ======  =======  ===================================

In FN and S the centres lie at 131.112 um - x. VSS has six pins where the
earlier releases have seven, and each carries about 18.5 mA of the block's
111 mA a rail. The split of the specification's 2% is derived again for
these pins (Compact derivative, section "Power grid"): the router's part
grows by 7/6 to 1.17%, and the block's own drop is held to 0.83% a rail by
its sign-off goal. This is a bound that errs on the safe side, and the
router's owner should confirm its own figure for six VSS pins of 167.4 um.

=====  =========================  ===============  ==========================
rail   drop in the block          block's share    router's share, to the
                                                   M9 pins
=====  =========================  ===============  ==========================
VDD    0.69% (4.8 mV)             0.83% (5.8 mV)   1.17% (8.2 mV)
VSS    0.60% (4.2 mV)             0.83% (5.8 mV)   1.17% (8.2 mV)
=====  =========================  ===============  ==========================

The block's figures are those of run 20. They rest on the macros'
typical-only models and are estimates.
