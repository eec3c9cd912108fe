Spare cell plan
===============

Release 1.4 is release 1.2 with spare cells in its base layers, so that a
change after tape-out can be made in the metal layers alone. The spares are
added as an ECO on release 1.2's routed database, and the result is signed
off as its own level, ``lane_aggregator_spare``. The function, ports, pin
shapes and order, outline, macros, constraints, testbench and clock tree stay
release 1.2's. Release 1.2's bench judges release 1.4 unchanged, since no
spare drives anything.

The figures below come from release 1.2's routed database and parasitics
(run 11) and from the kit's Liberty, unless a run is named. The plan was
reviewed before the spare stage was final, and section "Release 1.4 spare
cells" of the design review lists what changed.

Changes that the spares serve
-----------------------------

A change in metal alone can only rewire cells that are already placed. The
kinds of change that this block is likely to need, and the cells each takes,
are these.

==================================  ==========================================
change                              cells it takes
==================================  ==========================================
a register field of up to 12 bits   a flop group: its clock gate, a flop, a
                                    clear gate and a read select a bit, and
                                    two or three cluster gates for the write
                                    strobe's address decode
a field's reset value               a NAND2 or NOR2 with the clear on the
                                    flop's data input, since the core flops
                                    take their synchronous reset through it
a state machine or lock counter     one to three gates in the next-state cone
fix                                 (AOI22, OAI22, NAND2, NOR2), with a flop
                                    for a new state bit
a compare or threshold              an XOR2 a bit and a NAND2 or NOR2 to
                                    combine. Wider compares take the XOR2s of
                                    neighbouring clusters.
a status output of an existing      a buffer or an inverter pair, and the
signal                              output's existing driver
a gated register bit                the clock gate of the cluster beside the
                                    bit's flop
a hold fix on a rerouted net        a buffer or an inverter pair
==================================  ==========================================

Clusters
--------

A cluster holds the cells that the table needs, placed together. Every cell
is LVT, because a change in metal cannot swap a threshold, and its wires are
longer than the placer's. The scan flop is the release's own type.

===================  =====  ========================================
cell                 count  use
===================  =====  ========================================
``INVx2``            2      inversion, an inverter pair as a buffer
``BUFx2``            1      a buffer for a long or a held net
``NAND2x1``          2      logic, a clear
``NOR2x1``           2      logic, a clear
``AOI22x1``          1      a two-way select, next-state logic
``OAI22x1``          1      next-state logic
``XOR2x1``           2      compare bits or parity terms
``SDFHx1``           1      a state bit, on a chain once used
``ICGx1``            1      a gated bit or a small gated field
``TIELOx1``          1      ties the cluster's inputs low
``TIEHIx1``          1      a constant one for a change
===================  =====  ========================================

A cluster is 15 cells and 1.90 um2, all ``_ASAP7_75t_L``.

Flop groups
-----------

One flop a cluster cannot build a field. Release 1.2's ``FILL_MAX`` field
was 10 flops under one clock gate (``ICGx4``, since the smallest gate misses
the clock slew limit on ten flops), all within about 25 um of it. A flop
group is one ``ICGx4`` with 12 ``SDFHx1`` below it, and for each bit a
``NAND2x1`` for the clear and an ``AOI22x1`` for the read select, with three
``TIELOx1`` and a ``TIEHIx1``: 41 cells and 7.65 um2.

A new field is written from the register slice's request and read back into
the control registers' response, so two groups stand over the west and east
halves of the ``response_rdata`` registers, and one over the alignment
controller. A field beside a register far from these is built from cluster
flops and gates.

A group's clock gate is clocked from an ungated leaf of ``core_clk`` and
its flops from the gate's output. Its enable is tied high through the
``TIEHIx1`` and its test enable low, so that every group flop has a clock,
which the sign-off command's ``constrained`` check needs. The group flops
then toggle their clock every cycle (section "Costs"). A new field takes the
gate's enable from its write strobe, in metal.

Reach
-----

A fix through a spare adds the spare's delay and two wires to a path: from
the existing logic out to the spare and from the spare back. A first estimate
with a step input, the x1 cells' drive and the kit's wire figures gave 23 um
for the control registers. It left out the slow edges at the end of the
wires and the 5% derate, so the reach is taken from a trial instead
(``spare/reach.tcl``). On release 1.2's database, with every net on the
placement's wire estimate, a spare ``AOI22x1`` is put on the data input of
the five control registers with the least setup slack, at distances of 0 to
40 um, and the slack is timed at SS with and without it.

============  ==============================
distance      added delay, the most of the
              five registers (ps)
============  ==============================
0 um          29.8
5 um          43.8
10 um         58.3
15 um         72.2
20 um         86.0
25 um         100.2
30 um         114.7
40 um         142.5
============  ==============================

The fix must leave the flow's repair margin of 10 ps. A register's reach is
the distance at which the added delay equals its own least setup slack at SS,
into or out of it, less that margin, read between the rows of the table.
The control registers (control registers, alignment controller, register
slice, and each lane's lock and slip registers) are capped at 20 um and the
datapath registers (front-end data, FIFOs, crossbar) at 30 um, so the
clusters are denser over the control logic. The least control slack, 73.7 ps
on ``request_seen`` and the ``g_counter[7]`` counter, gives 12.0 um. The
slack is release 1.2's, on its extracted wires. A reach below the cap is
given to 31 of the 751 control registers and to 218 of the 8,929 datapath
registers.

The lock and slip registers are the front ends' ``avail``, ``bad_count``,
``bad_limit``, ``good_limit``, ``good_run``, ``header_count``,
``window_limit``, ``locked``, ``raw_pass``, ``raw_bad``,
``block_bad_header``, ``bad_header_event`` and ``lock_loss_event``. The
register slice runs on ``apb_pclk`` and is held to the control cap, since it
lies beside the control registers.

Placement
---------

The stage finds every register by name and unit, and covers them greedily.
The control registers come first: the register that covers the most
uncovered control registers becomes a cluster site, until none is uncovered.
A site covers a register within its reach less 2 um, which is left for
legalization. The datapath registers then get sites until each is covered
too. On run 11's database this gives 17 control and 17 datapath sites. The
datapath has twelve times the registers of the control logic and gets as
many sites, so the clusters stand far denser over the control logic.

Each site is a target. The fill is taken out, every release cell is locked,
the spares are put in a row at their targets, and the detailed placer moves
them to the nearest free sites. The fill comes back where no spare stands,
and new fill takes the gaps. No release cell moves, and the area comes out
of the fill, not the outline. The spare check then holds every register to
its reach from the mean place of the nearest cluster's cells.

Tie-off and clocks
------------------

==========================  ==================================================
pin                         connection
==========================  ==================================================
data, scan and enable       a ``TIELOx1`` of the cluster or group, at most 40
inputs of gates and flops   inputs a tie
a group gate's enable       the group's ``TIEHIx1``
outputs                     open, no net
cluster flop and gate       the nearest leaf of flops of ``core_clk``
clock
group gate clock            the nearest ungated leaf of ``core_clk`` of the
                            right arrival
group flop clock            the group gate's output
==========================  ==================================================

No spare flop is on a scan chain: its scan input and scan enable are tied
low. A leaf is a net driven by a clock buffer whose loads are all register or
clock gate clock pins. Most of the block's registers sit behind clock gates,
so of the 542 leaves of ``core_clk`` only 66 are ungated. A cluster therefore
takes the nearest leaf of flops, gated or not, and shares its neighbours'
clock. A leaf that also clocks gates is drawn early by a gate's delay, so it
is left out. A change that needs the free clock for a cluster flop moves its
clock pin to an ungated leaf, in metal. The nearest leaf is the one with a
sink closest to the cluster's centre, and a leaf takes at most one cluster
or group. A leaf that clocks a register with less than 80 ps of setup slack
at SS is left alone, because the added load moves its clock. A group's gate
takes the nearest ungated leaf whose clock arrival at SS, with a release
``ICGx4``'s delay, comes within 10 ps of the registers' mean.

Every spare and tie instance is named ``spare_`` with its cluster or group,
its kind and, where a kind has several, an index (for example
``spare_c07_nand2_1`` or ``spare_g0_flop_11``). Their nets are named the
same way, so that a later change and the ``[frozen]`` table find them by
pattern.

A cluster adds a flop clock pin (0.46 fF at SS, 0.54 at FF) and a clock gate
pin (2.14 fF, 2.49 at FF), and a group one gate pin. The leaves are driven by
``BUFx4``, ``BUFx8`` and ``BUFx12`` (LVT). With up to 8 um of clock wire at
0.172 fF/um, a leaf gains at most 4.4 fF, which is 5.5 ps at SS and 2.8 ps at
FF on a ``BUFx4``, half that on a ``BUFx8``. The leaf's own sinks are clocked
that much later.

How many
--------

================================  ==========  ==========
part                              cells       nets
================================  ==========  ==========
34 clusters                       510         68
3 flop groups                     123         18
estimate                          633         110
goal (twice the estimate)         1,266       220
================================  ==========  ==========

The cells are 1.99% of run 11's 31,868 placed cells, and 87 um2. Each cluster
routes its tie net and its leaf, whose wire is taken out and routed again. A
group routes three tie nets low, one high, its gate's output and its leaf:
86 nets in all. In run 11 the router rerouted 1,200 nets where the ECO changed
943, so neighbours add about 27%, and 110 nets are estimated. The sign-off
goals are twice these.

How a change in metal alone is made
-----------------------------------

#. The change is written as an RTL patch of its release. The new logic is
   written as a netlist patch on spare cells alone, by hand or by
   synthesizing the changed cone with the spare masters as its only cells,
   and the patched netlist is proved against the patched RTL by the
   equivalence check. Release 1.2's cone copy (``eco/cones.py``) does not
   serve here, since it copies whole input cones with any cell type and
   needs a new register.
#. Each new gate is mapped to a spare of the same function, or to two, found
   by master and distance from the ``spare_*`` instances by pattern. A new
   flop takes a cluster or group flop, a new field a flop group.
#. The spares' pins are taken off their tie nets and joined to the logic. A
   used flop's scan input takes the output of the chain member before its
   place, the next member's scan input takes its output, and its scan enable
   and, for a group, its gate's test enable join the nearest scan enable
   leaf, so that the gate passes the clock in shift mode.
#. Every touched net loses its wires, and the router routes them again
   incrementally. Nothing is placed, moved or filled.
#. The sign-off configuration of that release keeps ``base_layers`` against
   release 1.4's final DEF: the same cells in the same places, fill
   included, so only wires and vias may differ. A hold fix must therefore use
   a spare buffer or inverter pair. The layers that the change must not touch
   can be held by ``layers``.

Costs
-----

================================  ==================================================
cost                              estimate
================================  ==================================================
leakage                           0.44 uW at TT (10.1 nW a cluster, 33.0 nW a
                                  group, the states' mean in Liberty), against
                                  2.33 mW for the block in run 11
clock power                       about 0.2 mW for 4 fF of leaf load a cluster
                                  and the 36 group flops clocked every cycle,
                                  against 77.5 mW for the block
clock leaves                      up to 4.4 fF, 5.5 ps at SS and 2.8 ps at FF
                                  on a touched leaf. Run 16 measured up to
                                  8.5 and 3.5 ps, on a group's leaf with 8.5 um
                                  of new wire.
hold                              a path captured on a touched leaf loses up to
                                  2.8 ps at FF, against 15.1 ps in run 11 and the
                                  goal of 10 ps. Only an end under the goal is
                                  repaired.
group flops                       clocked a gate's delay after their leaf. No
                                  ungated leaf is early enough to bring them to
                                  the registers' mean, so they come 12 to 18 ps
                                  after it at SS (run 16).
setup                             a path launched from a touched leaf loses up to
                                  5.5 ps at SS. No touched leaf clocks a register
                                  with less than 80 ps.
static drop                       0.3% more current, so well under 0.01% of
                                  drop, against 0.66% and the block's 1.0%.
                                  Run 17 measured 0.68% on VDD, at the same
                                  leaf buffer as release 1.2's worst point,
                                  whose leaf took a cluster.
fill and density                  87 um2 of the 8,280 um2 of fill, of which
                                  7,856 um2 is decap, so the spares take
                                  decap's place. A cluster takes 1.9 um2 of a
                                  10 um window's rows, and a group up to a third
                                  of the free sites of the windows it covers.
================================  ==================================================

A clock gate or flop with a tied clock pin would fail the sign-off command's
``constrained`` check, which lists every register clock pin that no clock
reaches. That is why the spares are clocked, and why the group gates pass
the clock. Since the release's clock tree gains sinks, the ``[frozen]``
table excepts the spares from ``clock_tree`` by name, with any leaf buffer
that is resized for their load.

Build
-----

The spare stage lives in spare/. ``make spare-layout`` builds release 1.2 as
``make eco-layout`` rebuilds it, copies its final database into
build/spare/, runs the reach trial and the spare stage (placement, ties,
clocks, incremental route, fill), and writes the GDS. ``make spare-views``
writes the hand-off views, and ``make spare-signoff`` runs the sign-off
command with ``signoff/lane_aggregator_spare.toml`` and the project's own
checks on the final netlist and layout, among them the spare check: the
count by cell type and region, every spare's inputs tied and outputs open,
their clocks, no spare on a chain, and each register's reach.

Before the clock tree
---------------------

Release 1.6 is laid out again, so its spares go into the placed block before
the clock tree (Compact derivative, section "Spares"). The spare stage has a
mode for this (``spare_before_tree``, set in the level's settings). The
registers' slacks come from a routed trial of the same placement without
spares, written by ``spare/slacks.tcl``, and a register that the placed block
has and the file lacks, or the reverse, stops the stage. The reach trial runs
on the same routed trial. Cover, group sites, placement and ties are as
above. The spare flip-flops and clock gates then join the ``core_clk`` net
itself, each group's flip-flops stay on their gate's output, and the tree
builder balances all of them with the release's registers and buffers each
group gate's net like any gated net. In this mode every spare is kept from
the tree builder and repair, flip-flops and gates included, because in a
trial the tree builder resized the group gates and repair swapped the spare
flip-flops to RVT. Run 20 gives the figures: 573 cells in 30 clusters (13
control, 17 datapath) and three groups, 79.8 um2, 1.75% of the placed cells.

A register whose reach is within the 2 um left for legalization takes a
site of its own, so the cover ends whatever the slacks. The spare check's
mode ``--before-tree`` accepts the tree's buffers between a group gate and
its flip-flops, and each register's reach is measured again on the final
routed timing by ``spare/slacks.tcl``.
