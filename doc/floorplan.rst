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

The block is fed through its M9 straps, which are its supply pins. The grid
below them is sized so that the block's own static drop stays at or under
1.0% of 0.7 V (7.0 mV) on each rail, half of the specification's 2%, because
the router's grid adds its own drop from the bumps to these pins. Each copy
draws 77.5 mW in the workload window, 111 mA per rail, of which the 18 macros
draw 66 mW. A lane's row of six macros draws 31 mA over 114 x 42 um, so the
grid under the macro rows carries most of the current.

============  ==================================  =====================================
layer         straps of each rail                 sized for
============  ==================================  =====================================
M1, M2        18 nm rails on every row            the cells' own rails
M5            0.12 um, 2.7 um pitch, in pairs     rails reach no further than 1.35 um
              of VDD and VSS 0.072 um apart       to a strap in open rows and 2.4 um at
                                                  the ends of the channel rows, and
                                                  each 64-bit macro's M4 pins meet six
                                                  straps of each rail
M6            0.288 um, 5.4 um pitch              a third of the M6 tracks over the
                                                  macros at most, for the read data
M7            0.544 um, 21.6 um pitch             with M8 every 5.4 um, a run of at
                                                  most 2.7 um to an M8 strap
M8            1.6 um, 5.4 um pitch, VDD and VSS   a 5.4 um band of a macro row, about
              alternating 2.7 um apart            0.75 mA between two M9 straps
M9            1.6 um, 21.6 um pitch, the supply   the router's grid, unchanged since
              pins                                release 1.0
============  ==================================  =====================================

The drop of each part was derived from its sheet resistance (M1 1.27, M2
0.83, M5 0.46, M6 0.38, M7 to M9 0.40 ohms a square, the platform's figures
at minimum width) and the current that it carries:

- **Rails.** M1 has about 70 ohms per um and M2 46, and near the ends of
  the channel rows the current runs mostly on M1. The densest rows, in the
  channels between the macros, draw about 10 uA per um of rail (run 08). A
  rail end 2.4 um from its strap then drops j r L^2 / 2, about 2 mV, and the
  via stack from M2 to M5 about 1 mV more. At the release 1.0 pitch of 5.4
  um, the channel rows between the sideband macros hung 5.1 um from their only
  strap and dropped 5.9 mV on the rails. In open rows, between two straps 2.7
  um apart, the rails drop j r p^2 / 8, under 0.7 mV.
- **M5.** A 64-bit macro's 5.7 mA enters through one via at each crossing of
  an M5 strap with its 54 M4 pin stripes, 324 vias a rail, and runs at most
  2.7 um along the 3.9 ohm per um strap to an M6 strap. The largest current
  in one piece is 0.22 mA, for about 0.5 mV.
- **M6.** The macro current runs along M6 to the next M7 strap, up to 10.8
  um at 1.3 ohms per um. This is the largest part that is left, 2.5 to 3 mV
  at the worst pins, and it is kept because denser M7 straps or wider M6
  straps would take signal tracks over the macros and in the crossbar column
  (run 09, grid G3).
- **M7.** An M7 strap carries what it gathers from the M6 straps for at most
  2.7 um to an M8 strap, about 0.5 mA at 0.74 ohms per um, for 0.6 mV.
- **M8.** M8 carries only power, so its straps are as dense as the M7
  crossings can use. A strap's current reaches an M9 strap within 10.8 um at
  0.25 ohms per um, about 0.5 mV.
- **Vias.** The vias between M6 and M7 are placed at a cut pitch of 0.078 um
  and those between M8 and M9 at 0.114 um, because the default arrays break
  the kit's via spacing rules there.

The router's solution of the routed grid, with the workload's powers, puts
the worst cell at 4.5 mV on VDD (2 mV on the rail, 1.1 mV in the via stack)
and the worst macro pin at 5.1 mV (2.8 mV on M6), against the 7.0 mV
allowed. The straps
take these shares of the signal tracks, by the global route stage's report
(``reports/ir_groute/ir.txt``):

=====  ==================  ==================  ==================
layer  core                over the macros     crossbar column
=====  ==================  ==================  ==================
M5     13.5% (6.3% in      13.4% (5.7%)        14.3% (6.1%)
       release 1.0)
M6     14.3%, unchanged    14.6%, unchanged    14.3%, unchanged
M7     6.2%, unchanged     6.9%, unchanged     6.8%, unchanged
=====  ==================  ==================  ==================

The grid was chosen from three candidates at global route (run 09), and its
drop on the routed layout is given in the runs table and the README.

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
