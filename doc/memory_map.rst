Memory map
==========

Each lane's deskew FIFO holds 512 entries of 160 bits in two banks. Entry e
lives in bank e[0] at address e[8:1], so successive entries alternate banks,
and a read and a write proceed in the same cycle whenever they fall on
different banks. The frozen plan built every bank from one 256 x 128 macro
(``fakeram_256x128``) for the payload and one 256 x 32 macro
(``fakeram7_256x32``) for the sideband, four shapes a lane and twelve in all.
The memory release withdrew the 256 x 128 shape, so each payload macro is
replaced by two ``fakeram_256x64`` macros at the same address, one for each
half of the payload. The sideband macros are kept as they were. Depth, width,
banking, addressing and read latency are those of the frozen plan.

Shapes and instances
--------------------

The table gives every frozen shape and the instances that replace it, with
the entry bits that each instance holds. Bit k of a macro's ``wd_in`` and
``rd_out`` holds entry bit k of the range given (``lo``), k + 64 (``hi``) or
k + 128 (``sb``). The entry layout is the specification's (section "FIFO and
banks"): payload in bits 127:0, header in 131:128 and the rest of the sideband
in 159:132.

====  ==================  ==========================================  ===================  ==========
lane  frozen shape        instance in the routed netlist              master               entry bits
====  ==================  ==========================================  ===================  ==========
0     bank 0, 256 x 128   ``\g_lane[0].u_fifo.u_bank0_lo.u_macro``    ``fakeram_256x64``   63:0
0                         ``\g_lane[0].u_fifo.u_bank0_hi.u_macro``    ``fakeram_256x64``   127:64
0     bank 0, 256 x 32    ``\g_lane[0].u_fifo.u_bank0_sb.u_macro``    ``fakeram7_256x32``  159:128
0     bank 1, 256 x 128   ``\g_lane[0].u_fifo.u_bank1_lo.u_macro``    ``fakeram_256x64``   63:0
0                         ``\g_lane[0].u_fifo.u_bank1_hi.u_macro``    ``fakeram_256x64``   127:64
0     bank 1, 256 x 32    ``\g_lane[0].u_fifo.u_bank1_sb.u_macro``    ``fakeram7_256x32``  159:128
1     bank 0, 256 x 128   ``\g_lane[1].u_fifo.u_bank0_lo.u_macro``    ``fakeram_256x64``   63:0
1                         ``\g_lane[1].u_fifo.u_bank0_hi.u_macro``    ``fakeram_256x64``   127:64
1     bank 0, 256 x 32    ``\g_lane[1].u_fifo.u_bank0_sb.u_macro``    ``fakeram7_256x32``  159:128
1     bank 1, 256 x 128   ``\g_lane[1].u_fifo.u_bank1_lo.u_macro``    ``fakeram_256x64``   63:0
1                         ``\g_lane[1].u_fifo.u_bank1_hi.u_macro``    ``fakeram_256x64``   127:64
1     bank 1, 256 x 32    ``\g_lane[1].u_fifo.u_bank1_sb.u_macro``    ``fakeram7_256x32``  159:128
2     bank 0, 256 x 128   ``\g_lane[2].u_fifo.u_bank0_lo.u_macro``    ``fakeram_256x64``   63:0
2                         ``\g_lane[2].u_fifo.u_bank0_hi.u_macro``    ``fakeram_256x64``   127:64
2     bank 0, 256 x 32    ``\g_lane[2].u_fifo.u_bank0_sb.u_macro``    ``fakeram7_256x32``  159:128
2     bank 1, 256 x 128   ``\g_lane[2].u_fifo.u_bank1_lo.u_macro``    ``fakeram_256x64``   63:0
2                         ``\g_lane[2].u_fifo.u_bank1_hi.u_macro``    ``fakeram_256x64``   127:64
2     bank 1, 256 x 32    ``\g_lane[2].u_fifo.u_bank1_sb.u_macro``    ``fakeram7_256x32``  159:128
====  ==================  ==========================================  ===================  ==========

This gives 12 ``fakeram_256x64`` and 6 ``fakeram7_256x32`` macros, 18 in all,
against at most 24. Their area is 12 x 702.24 + 6 x 351.12 = 10,533.6 um2, from
the LEF outlines of 16.72 x 42 um and 8.36 x 42 um. The Floorplan document
gives where each one is placed.

The design is flat, so the routed netlist holds each macro as one instance
of the top module, whose name is an escaped identifier: it begins with the
backslash and ends at the first white space, and its dots and brackets are
part of the name, not a path. The DEF writes the same name with the brackets
escaped (``g_lane\[0\].u_fifo.u_bank0_lo.u_macro``), and the SPEF escapes the
dots as well (``g_lane\[0\]\.u_fifo\.u_bank0_lo\.u_macro``).

Addresses and banks
-------------------

Every macro of a bank takes the same ``ce_in``, ``we_in`` and ``addr_in`` from
its lane's macro input register of that bank (``macro_ce``, ``macro_we`` and
``macro_address`` in the deskew FIFO), and every macro takes ``core_clk``
ungated. Each bank uses all 256 addresses of its macros.

====  ================================  ===============================  ===========================
bank  FIFO entries                      macro address                    instances of lane l
====  ================================  ===============================  ===========================
0     even, 0, 2, ... 510 (e[0] = 0)    e[8:1] = e / 2, 0 to 255         ``u_bank0_lo``,
                                                                         ``u_bank0_hi``,
                                                                         ``u_bank0_sb``
1     odd, 1, 3, ... 511 (e[0] = 1)     e[8:1] = (e - 1) / 2, 0 to 255   ``u_bank1_lo``,
                                                                         ``u_bank1_hi``,
                                                                         ``u_bank1_sb``
====  ================================  ===============================  ===========================

The bank is selected by bit 0 of the entry number. A read of entry e raises
``ce_in`` on the three macros of bank e[0] with ``addr_in`` = e[8:1]. A write
of the entry at write pointer wp raises ``ce_in`` and ``we_in`` on the three
macros of bank wp[0] with ``addr_in`` = wp[8:1]. Reads have priority, so a
write to the bank that is being read waits one cycle in the write register,
and a read and a write of different banks go to the two banks in the same
cycle. The read data of both banks reach the capture register, which takes
bank 1's word when the entry read was odd and bank 0's when it was even.

Write masks
-----------

Neither macro has a write mask. Their Liberty views give the pins ``clk``,
``ce_in``, ``we_in``, ``addr_in[7:0]``, ``wd_in`` and ``rd_out``, the LEF
views add only the supplies, and the wrappers ``sram_256x64`` and
``sram_256x32`` connect exactly these. A write, with ``ce_in`` and ``we_in``
high, replaces the whole word at ``addr_in``. Because the three macros of a
bank share ``ce_in``, ``we_in`` and ``addr_in``, every write stores the whole
160-bit entry, and no entry is ever written in part.

Read latency
------------

A read takes 4 cycles from its decision register to a valid entry in the
head queue, counted in ``core_clk`` cycles from the cycle c in which the
decision register holds it.

=========  ============================================  =====================================
cycle      stage                                         registers or pins
=========  ============================================  =====================================
c          read decision register                        ``read_valid``, ``read_entry``
c + 1      macro input register of bank e[0]             ``macro_ce``, ``macro_address``,
                                                         ``issue_valid``, ``issue_bank``
c + 2      SRAM read, ``rd_out`` valid 218 ps after      ``rd_out`` of the bank's three
           the clock edge (typical Liberty)              macros, ``data_valid``, ``data_bank``
c + 3      capture register, bank select                 ``fill_data``, ``fill_valid``
c + 4      head queue entry valid at the crossbar
=========  ============================================  =====================================

The two halves of a payload word are read at the same address in the same
cycle, and the bank select sits in the capture register as it did for the
frozen shape, so no stage is added and the latency equals the frozen plan's.
The capture register loads only in the cycle after a read, because the
macro's read port is unknown in every cycle with ``ce_in`` low. The RTL
asserts the latency on every read, and the reference model of the testbench,
written against the frozen plan, compares the marker-to-row latency cycle for
cycle (specification, section "Read path").

Power
-----

For the IR-drop analysis the specification takes 4 mW for each 64-bit-wide
macro and 2.5 mW for each 32-bit-wide macro at one access per cycle. The
Liberty of both shapes charges 1.345 pJ per clock edge, 2.99 mW at 1.0625 GHz
with leakage, and the sign-off configuration adds 1.01 mW to each
``fakeram_256x64`` to reach 4 mW. The 32-bit macro's Liberty figure already
exceeds 2.5 mW. The SRAM clocks are never gated, so the Liberty figure holds.
The 18 macros draw about 66 mW in the analysis. The macro models are typical
only, so every figure that rests on them is an estimate.

The withdrawn shape
-------------------

``fakeram_256x128`` must not appear in any netlist or view. The views check
(``make check-views``, Own checks, section "Hand-off views") finds it nowhere
in the final netlist, the LEF, the three Liberty views or the GDS's cell list
in the release run (Runs, run 07). The targets check counts the macros of each
shape in the layout, the synthesized netlist and the routed netlist, and fails
if the withdrawn shape is present.
