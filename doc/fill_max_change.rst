FILL_MAX change plan
====================

Release 1.2 adds one read-only register, ``FILL_MAX`` at offset 0x018, to the
signed-off release 1.1 layout. It records, for each lane, the largest number
of blocks that the lane has held since the register was last cleared, so that
software can see how close a lane came to the 512-block FIFO depth before an
overflow is counted. Its fields, reset value and collisions are given in the
Interface reference. The change is made as an ECO on the routed database of
release 1.1, which stays as it was: its RTL, testbench, reference model and
flow scripts are not edited, and ``make signoff`` still rebuilds it.

Function
--------

Each lane's field follows the count that the lane's FIFO keeps for the skew
(``held_count``: the FIFO, its write register, reads in flight and the head
queue, at most 512 + 8 = 520). The field is updated from the count as it
stands in a cycle, and the update is seen from the next cycle on:

================================  ===========================================
case in core cycle c              field in cycle c + 1
================================  ===========================================
core reset                        0
clear, lane active                count of cycle c
clear, lane idle                  0
count above field, lane active    count of cycle c
otherwise                         unchanged
================================  ===========================================

A clear is the cycle in which the core performs a write to 0x018 with at least
one strobe set, as for the counters. A flush empties the FIFOs and zeroes the
counts but leaves the field, so the field keeps its value across a
realignment. A read in cycle c returns the field of cycle c, before any update
in that cycle. In two-lane mode lane 2 is idle, so its field holds.

The logic is three copies of a 10-bit greater-than comparator between the
count and the field, a clock gate per field whose enable is
``clear | (active & greater)``, and a data input of ``count & active``, which
gives the count on an update and on a clear of an active lane, and zero on a
clear of an idle one. The read multiplexer of the control registers gets the
three fields on a new select, and the address decode takes 0x018 as mapped, so
an access there no longer ends with ``apb_pslverr``.

Clock gating and scan
---------------------

The counters are register banks of 16 bits, each behind its own clock gate
opened by its load enable. The fields are read-only rc registers of the same
kind and are gated the same way, one ``clock_gate`` wrapper per lane field
(10 bits). The gates take their test enable from ``scan_en`` like every other
gate, so the 30 new flip-flops shift on the gated clock in shift mode.

Synthesis gives each wrapper its smallest gate, and the layout flow sized the
counters' gates to ``ICGx4_ASAP7_75t_L``. The new gates get the same cell,
because the smallest gate driving 10 flip-flops over about 25 um of wire would
give about 85 ps of clock slew at TT, above the 60 ps that the sign-off
command allows at register clock pins. Each field's flip-flops are legalized
next to their gate, and the sign-off command's clock check reads their slew.

The new flip-flops are ASAP7 scan flip-flops with synchronous reset logic in
front, like every other core register. They are put on the core chain that
holds the nearest core scan flip-flop, in chain order after it, so the chain
gets longer and the others keep their length. No chain then ends on a new
flip-flop. The ECO writes a new chain report with the inserted members, their
order and the new lengths, and the scan shift check reads that report. The
number of inversions along a chain follows from its length, so the report
gives both. The scan enable pin of each new flip-flop and the test enable of
each new gate are tied to the nearest leaf net of the scan enable tree.

The new gates take their clock from the leaf net of the core clock tree that
feeds the counter gates nearest to them. That leaf net gains three sinks, and
each new gate drives its 10 flip-flops on a new net. No other clock net
changes.

Floorplan
---------

The fields sit where their inputs are. In the release 1.1 layout the counts of
all three lanes are placed at x = 90 to 96 um, lanes 0 and 1 at y = 27 to 35
um and lane 2 at y = 52 to 56 um, beside the alignment controller's held
counts (x = 92 to 97 um, y = 21 to 29 um) and skew registers (y = 12 to 19
um). These all lie in the 8.64 um channel between the lane 0 macros ``hi0``
and ``hi1`` (x = 90.64 to 99.28 um), which runs the height of the lane 0 row
(y = 10.80 to 52.80 um). The read data registers are at x = 74 to 86 um,
y = 2 to 8 um, in the strip under lane 0 next to the south pins, and the
counter gates at x = 87 to 124 um, y = 2 to 14 um.

Each new cell is first put at the mean position of the cells that it connects
to, repeated until the new cells settle, and is then legalized into free sites
with every release 1.1 cell locked. A mean position can fall inside a macro
(for a lane 0 field flip-flop about x = 87.5, y = 18 um, inside ``hi0``), so
a position inside a macro or its halo is first moved to the nearest free site
of the channel or of the strip under the row. The comparators, gates and
field flip-flops therefore go into that channel and the strip below it, and
the lane 2 paths run about 44 um down the channel. The channel holds about
97 um2 of fill and decap today, against about 60 um2 for the new field logic
and its hold buffers, and its routing is checked after the route.

Timing at 0.941 ns
------------------

The clock uncertainty of 28 ps and the 5% derate leave about 870 ps for a
path at the SS corner.

=================================  ======================================  ============
path                               stages                                  estimate
=================================  ======================================  ============
count to gate enable               clock to output, 10-bit compare in      about 250 ps
                                   four or five levels, enable OR, up to
                                   50 um of wire, gate setup
count to field data input          clock to output, one AND gate           about 100 ps
field to read data register        the read multiplexer, as today's paths  about 350 ps
                                   from the counters, up to 80 um of wire
register write to gate enable      the clear decode, as the counters'      as today
=================================  ======================================  ============

Setup therefore has several hundred ps of slack on every new path, and the
worst paths of the block, in the crossbar, are not touched. The count-to-data
path is short, and its capture clock comes through a gate, so hold at the FF
corner needs buffers: up to 60, one or two a field bit.

Hold is repaired after the new cells are legalized, to the margin of 16 ps
that the release's own repair stage uses, in both modes at the FF corner.
Release 1.1 lost about 5 ps of hold between its repair and sign-off. After
the route the ECO extracts the layout and times it again, and a hold slack
under 10 ps at FF stops it, to be mended by another round of repair and
route.

Cells and figures
-----------------

The synthesis of the patched RTL gives the new registers and their cones. The
ECO copies into the routed database the fan-in cone of every register that is
new or whose next state changed: the 30 field flip-flops and their 3 gates, the
30 read data registers and the read error register. The read data cones are
the whole read multiplexer, so they come in whole and the old ones become dead
logic. In the release 1.1 layout those cones hold 317 cells, of which 216 feed
nothing else.

=========================================  ========  =========================
item                                       estimate  goal (twice the estimate)
=========================================  ========  =========================
field logic: 30 flip-flops, 3 gates,       150
3 comparators of about 25 cells, 30 data
gates, enables and decode
read multiplexer and error decode, copied  350
hold buffers                               60
repair buffers on the loaded count and     20
register outputs
cells added                                580       at most 1,160
cells removed: dead cones                  220       at most 440
cells moved                                0         0
nets rerouted: new nets, nets that gain    1,000     at most 2,000
or lose a pin, chain and clock nets
=========================================  ========  =========================

The read multiplexer's 317 cells gain one term on each of 30 data bits, hence
350. Nets rerouted are about 530 new output nets, 390 nets that lose pins to
the dead cones, the 30 count nets and about 40 clock, chain, scan enable and
reset nets.

Fill cells give way where the new cells are legalized. The clock tree gains
three gates and 30 sinks, and the placement loses the removed cells. The ECO's
sign-off configuration compares the result with release 1.1 and lists these
cells as exceptions, each with its reason: the removed gates of the old read
cones, the fill that gave way, and the new gates and flip-flops of the tree.
Ports, pins, pin order and outline have no exception.

Steps
-----

1. Apply the RTL patch to a copy of the RTL and synthesize it with the
   release's synthesis script and settings.
2. Read the release 1.1 routed database and its parasitics.
3. Copy the cones of the changed registers from the new netlist, matching
   registers, ports and macro pins by name, and join them to the database's
   nets. Disconnect the old cones and remove the gates that no longer drive
   anything.
4. Swap the new flip-flops to scan flip-flops, join their clocks, scan enable
   and chain, write the new chain report, and place every new cell as above.
5. Legalize the new cells with the rest locked.
6. Repair slew, capacitance, setup and hold, hold to 16 ps at FF, on the new
   and loaded nets only, with every release 1.1 cell kept in size and place,
   and legalize the repair buffers the same way.
7. Remove the wires of every net whose pins changed, route those nets again
   and fill.
8. Extract and time the layout. Hold under 10 ps at FF, or a setup miss,
   stops the ECO.
9. Write the database, the netlist and the views, and sign off with the ECO's
   own configuration, whose frozen table compares the result with release
   1.1. The project's own checks (scan shift through every chain at its new
   length, reset from unknown, reset alignment and the targets) run on the
   ECO's netlist and layout.

Each step saves a database in the ECO's build folder.
