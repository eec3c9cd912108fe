Floorplan
=========

The block is a rectangle 1.3 times as high as it is wide. Three rows of
macros, one per lane, lie across the west and middle of the core, each with
its lane's front end and FIFO logic in the strip above it. The crossbar with
its head queues, packer and output register takes a column along the east
edge, where the 400 row pins are. The scripts in flow/ find every macro and
port by name and place them from the settings in flow/settings.tcl.

Outline
-------

The outline was sized at the first synthesis from 56% utilization, macros
included, and is now fixed in the settings.

=============================  ====================  =========================
item                           value                 from
=============================  ====================  =========================
standard cells and macros      15,116.7 um2          first synthesis, width 3
core                           144.126 x 187.380 um  15,116.7 / 0.56, at 1.3
die                            146.286 x 189.540 um  core plus 1.08 um a side
utilization at the floorplan   56.0%
macro area                     10,534 um2            12 x 702.2 + 6 x 351.1
=============================  ====================  =========================

Macro rows
----------

Each lane's six macros form one row of three facing pairs: payload bits 63:0
(``lo``), the sideband (``sb``) and payload bits 127:64 (``hi``). The bank 0
macro of each pair is mirrored (MY) so that its pins, which are all on the
macro's west edge on M4, face the pins of the bank 1 macro (R0) across an
8.64 um channel. The bank select and capture register of those bits, and the
macro input registers, are placed in that channel, between the two sets of
pins. Pairs are 2.16 um apart.

======  =================  ============================================
lane    row bottom (um)    order from west
======  =================  ============================================
0       10.80              lo0, lo1, sb0, sb1, hi0, hi1
1       71.28              the same
2       129.60             the same
======  =================  ============================================

The rows run from x = 2.16 um to 116.0 um, which leaves a column about 28 um
wide for the crossbar. The strip under lane 0 lies next to the south pins of the
register port and status. Read data runs east over the macros on
M6, the only horizontal signal layer above their M1 to M4 obstruction.

Pins
----

================================  ======  ======================================
ports                             edge    order
================================  ======  ======================================
``rx_lane0_*`` to ``rx_lane2_*``  west    each lane between its macro row and
                                          the next, lane 0 south, valid in the
                                          middle of its data bits
``row_*``                         east    ``row_data`` from south to north, then
                                          ``row_valid``, ``row_cw_start``,
                                          ``row_lanes``
``apb_*``, ``st_*``               south   under the macro rows
``core_clk``, ``core_rst_n``,     north
``scan_*``
================================  ======  ======================================

Pins on the west and east edges alternate between M4 and M6, and those on the
north and south edges are on M5.

Power grid
----------

============  ==============================  ================================
layer         shapes                          purpose
============  ==============================  ================================
M1, M2        rails on every row
M5            0.12 um straps, 5.4 um pitch    reach the macros' M4 supply pins
M6            0.288 um straps, 5.4 um pitch   take about 15% of the M6 tracks
                                              over the macros, under the third
                                              that the read data allows
M7            0.544 um straps, 21.6 um pitch
M8, M9        1.6 um straps, 21.6 um pitch    supply pins on M9
============  ==============================  ================================

The vias between M6 and M7 are placed at a cut pitch of 0.078 um and those
between M8 and M9 at 0.114 um, because the default arrays break the kit's via
spacing rules there.

Clock structure
---------------

``core_clk`` enters at the north edge. The macros are taken off the clock
tree before it is built and driven from just behind the root buffer, by one
buffer per lane and one per macro, so that their clock pins are clocked at
least 40 ps ahead of the registers that drive them at the fast corner. The
macros' 50 ps hold time is therefore met by skew and not by hold buffers. The
tree wires use M5 and above. ``apb_pclk`` enters at the south edge, and its
tree is given four delay cells at its root so that its latency matches the
core clock's, because in shift mode ``scan_en`` and ``core_rst_n`` are timed
against both clocks.

Scan
----

After the floorplan, every register except the asynchronously cleared stages
of the three reset synchronizers is swapped for an ASAP7 scan flip-flop. After
the first global placement the flip-flops are stitched by location into eight
chains: chains 0 to 6 hold about 1,367 ``core_clk`` flip-flops each and chain
7 the 79 ``apb_pclk`` flip-flops of the register slice and of the APB reset
and core-reset flag synchronizers. Each ``scan_out`` bit is driven by an AND
of ``scan_mode`` and its chain's last flip-flop. ``scan_en`` is buffered as a
tree of its own.

Routing
-------

Signals are routed on M2 to M7 and clock nets on M4 to M7, so that M8 and
M9 carry only power. Timing and hold are repaired on the global routes at the slow and the fast
corner in both modes, and the rows are then filled. The kit's LEF files carry
no antenna rules, so the flow has no antenna repair step and the sign-off
command's antenna check does not apply.
