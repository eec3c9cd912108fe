Lock loss change plan
=====================

Release 1.5 is release 1.4 with ``LOCK_LOST`` in ``STATUS`` bits 10:8, made
in the metal layers alone. Release 1.4's routed database is copied, spare
cells of its clusters and of one flop group are taken off their ties and
joined to the logic, and only wires and vias change. No cell is placed,
moved, resized or removed, and the fill stays where it is. The function is
given in the Interface reference, section "Registers", and the way release
1.4's spares are laid out in the Spare cell plan.

The figures below come from release 1.4's routed database and parasitics
(run 17), the reach table of the Spare cell plan and the kit's Liberty, unless
a run is named. The plan was reviewed before the stage was final, and
section "Release 1.5 lock loss change" of the design review lists what
changed.

Logic
-----

For lane *i*, with ``set`` the lane's lock-loss pulse while the lane is
active and ``clear`` a write to 0x010 with strobe 1 and data bit 8 + *i*:

    lost' = rst_n & (set | (lost & ~clear))

The bit is stored true: the flop holds ``lost`` and its ``QN`` output is
``lost_n``. The group's clock gate stays enabled, so the flop is loaded in
every cycle and the term ``lost & ~clear`` holds it. A true bit keeps the
register's polarity equal to the RTL's, as synthesis keeps it for every
register of the release.

The release's netlist already has every input that the change needs, as
complements at register outputs or as internal nets of the read and write
logic. The stage finds each by query, from the registers that it comes from,
and checks the structure around it before it joins anything.

===================  =========================================================
signal               found as
===================  =========================================================
``edge_n``           the B2 input of the AO32 on the data input of
                     ``response_rdata[8]``, checked to be the inverse of its
                     A2 input, the request edge
``request_write_n``  the A3 input of that AO32, checked to come from the
                     ``QN`` of ``request_write`` through two inverters
``read_value``       the A1 input of the AO32 of bit 8, 9 or 10, the bit's
                     read value from an inverter
``status_select_n``  the net ORed with ``st_aligned``'s complement in the
                     OA332 read term of bit 4
``reset_n``          the other input of the AND2 that resets ``st_aligned``
``strobe_n``         ``QN`` of ``request_strobe[1]``
``wdata_n``          ``QN`` of ``request_wdata[8]`` to ``[10]``
``event_n``          ``QN`` of each front end's ``lock_loss_event``
``three_lanes_n``    ``QN`` of ``cfg_three_lanes``, lane 2's idle term
===================  =========================================================

The change as gates, for lane *i*, with the common write decode first:

==================  ======  =================================================
gate                master  function
==================  ======  =================================================
``write_select``    NOR2    ``~request_write_n & ~status_select_n``
``strobe_edge``     NOR2    ``~strobe_n & ~edge_n``
``status_write_n``  NAND2   ``~(write_select & strobe_edge)``
``clear_i``         NOR2    ``~status_write_n & ~wdata_n_i``
``next_i``          OAI22   ``~((lost_n_i | clear_i) & (event_n_i | idle_i))``,
                            with ``idle`` tied low on lanes 0 and 1 and
                            ``three_lanes_n`` on lane 2
``data_n_i``        NAND2   ``~(reset_n & next_i)``
``data_i``          NAND2   ``~(data_n_i & data_n_i)``, an inverter with both
                            inputs joined, on the flop's data input
``lost_n_i``        SDFH    the bit, with ``QN`` as ``lost_n_i``
``read_i``          NOR2    ``~status_select_n & ~lost_n_i``
``read_n_i``        AOI22   ``~(read_value_i | read_i)``, with A2 and B2 on
                            the group's tie-high net
``read_or_i``       INV     the AO32's new A1 input
==================  ======  =================================================

``next`` is ``set | (lost & ~clear)``, so ``data`` is ``lost'``. The read OR
takes the bit's read value after the release's inverter and before the AO32,
which keeps the AO32's request edge and read strobe on the new term. The
release's inverter keeps its load, so no release cell is left without one.

Spares
------

The flop group whose flops lie nearest the response registers
(``spare_g1``) gives each bit's flop, the free one nearest its response
register, and the free NAND2 cells and AOI22 nearest that flop for
``data_n``, ``data`` and ``read_n``. Every other gate takes the free cluster
spare of its master nearest the mean place of the cells that it connects,
counting spares already taken. The write decode and each bit's state gates
go first, since they make the new paths, and the read OR last, since it is a
detour on a response path with over 300 ps of slack.

================  =====================  =====================================
gate              spare                  distance (um)
================  =====================  =====================================
lost_n_0, 1, 2    spare_g1_flop_06,      2.8, 0.9, 1.2 from
                  spare_g1_flop_09,      ``response_rdata[8]`` to ``[10]``
                  spare_g1_flop_07
data_0, 1, 2      spare_g1_nand2_01,     8.0, 4.1, 8.7 from the bit's flop
                  00, 05
data_n_0, 1, 2    spare_g1_nand2_03,     8.4, 5.6, 9.0 from the bit's flop
                  02, 06
read_n_0, 1, 2    spare_g1_aoi22_00,     12.3, 8.9, 11.9 from the bit's flop
                  01, 02
write_select      spare_c00_nor2_1       0.7 from its connections
strobe_edge       spare_c04_nor2_0       5.3
status_write_n    spare_c00_nand2_0      8.6
next_0, 1, 2      spare_c04_oai22,       0.7, 17.0, 19.8
                  spare_c00_oai22,
                  spare_c05_oai22
clear_0, 1, 2     spare_c04_nor2_1,      8.6, 18.3, 27.7
                  spare_c00_nor2_0,
                  spare_c01_nor2_1
read_0, 1, 2      spare_c05_nor2_1,      27.6, 19.9, 30.7
                  spare_c05_nor2_0,
                  spare_c14_nor2_0
read_or_0, 1, 2   spare_c00_inv_0,       6.2, 6.2, 14.0
                  spare_c00_inv_1,
                  spare_c04_inv_1
================  =====================  =====================================

The table is the stage's selection on release 1.4's database (run 18).

Nets
----

Each AO32's A1 input is cut from the read value and joined to ``read_or``.
27 nets are new, one for each gate's output. These release nets gain loads:
``edge_n``, ``request_write_n``, ``status_select_n`` (four), ``reset_n``
(three), ``strobe_n``, the three ``wdata_n``, the three ``event_n``,
``three_lanes_n`` and each ``read_value``, which trades the AO32 for the
AOI22. The tie-low nets of the six clusters used and two of the group's, and
the group's tie-high net, change their loads. The scan join moves three
links and adds loads to two scan enable leaves. That makes 55 nets whose
pins change, 28 of them the release's.

In run 17 the router rerouted 180 nets where the spare stage changed 86, a
ratio of 2.1, so about 120 nets are estimated here. The sign-off goal is
twice that, 240.

Timing
------

The response registers' data inputs had 347 to 361 ps of setup slack at SS
in release 1.4 (the spare stage's reach report). The detour through the
AOI22 and an inverter, with the spares within 20 um, adds at most 86 ps by
the reach table for one spare, and about 25 ps more for the inverter, so the
response registers keep over 230 ps. The read value's own inverter keeps
its load.

The new paths end at the three flops. The longest runs from the request
edge through ``strobe_edge``, ``status_write_n``, ``clear``, ``next``,
``data_n`` and ``data``, six gates and the wires between the clusters and the
group. It is longest on lane 2, whose ``clear`` and ``next`` spares lie 20 to
30 um from their connections, and the stage measured 131.6 ps of setup slack
at SS on it, the least of the change.

Several release nets gain wire, and the drivers at their start slow down:
``event_n`` of lane 1 and ``wdata_n`` of bit 10 each gain about 25 um, about
40 ps more clock-to-output at SS on an ``SDFHx1``, and ``three_lanes_n``
and ``status_select_n`` about 20 um each. The block's least setup slack at
SS stayed at 73.5 ps in the stage's report, against 73.6 ps before.

Hold at FF is tightest on the scan input links, where a release flop's
output reaches a group flop through the link's hold buffer and wire, and the
group flop is clocked 12 to 18 ps after the registers' mean at SS (run 16).
Every other end of the change has three gates or more. The goal is the
block's hold of at least 10 ps at FF. An end of the change that sign-off
reads under it takes the nearest cluster's ``BUFx2`` on its input, in a
further scripted step on the routed database, and so does a release end
whose hold the change moved under it. The scan outputs of the new flops are
launched late and lose nothing.

Run 18's stage measured on its extracted wires, with both corners in one
session. The stage's own report reads 8.4 ps of hold at FF for the whole
block, on the input port ``rx_lane2_data[23]``, and reads the same on
release 1.4's database, so the change did not cause it. Sign-off reads
hold one corner at a time, and the release run's figures are in run 18.

=====================================  ==========  ==========
end                                    setup, SS   hold, FF
=====================================  ==========  ==========
``response_rdata[8]`` to ``[10]`` D    285.3 ps    43.1 ps
group flops, D                         131.6 ps    39.0 ps
group flops, SI                        795 ps      12.8 ps
next chain members, SI                 740 ps      39.7 ps
=====================================  ==========  ==========

Scan
----

Each used flop joins the ``core_clk`` chain of its nearest release scan
flop, after it, on that flop's scan enable leaf. The last flop of a chain is
passed over, so that no chain ends on a new flop, and chain 7, the
``apb_pclk`` chain, is never a candidate. The flop takes the link net that
its chain member's successor had, hold buffer included, and the successor
takes the flop's ``QN``. Since the group's clock gate keeps its enable tied
high, the flops have a clock in shift mode and its test enable stays tied.

In run 18 all three flops join chain 4, after ``response_rdata[20]``,
``[27]`` and ``[15]``, which is 1,400 flops long after the change. The stage
writes the new chain report, from which the scan shift check loads its
chains.

Costs
-----

=========================  ===================================================
cost                       figure
=========================  ===================================================
spares used                27: 3 INVx2, 8 NOR2x1, 7 NAND2x1, 3 OAI22x1,
                           3 AOI22x1, 3 SDFHx1
spares left                526 and the 80 tie cells: 65 INVx2, 34 BUFx2,
                           97 NAND2x1, 60 NOR2x1, 67 AOI22x1, 31 OAI22x1,
                           68 XOR2x1, 67 SDFHx1, 34 ICGx1, 3 ICGx4, and two
                           of the three flop groups whole
leakage                    none added: the spares were already powered
clock                      none added: the group flops were already clocked
                           in every cycle
wire                       the new nets and the rerouted ones; the sign-off
                           figure is in run 18
=========================  ===================================================

Build
-----

The stage lives in metal/. ``make metal-layout`` builds release 1.4 as
``make spare-layout`` rebuilds it, copies its final database into
build/metal/, runs the change and writes the GDS. ``make metal-signoff`` runs
the sign-off command with ``signoff/lane_aggregator_metal.toml``, whose
``[frozen]`` table keeps ``base_layers`` against release 1.4's final DEF, and
the project's own checks on the final netlist and layout.
