Memory map
==========

Each lane's deskew FIFO holds 512 entries of 160 bits in two banks. Entry e
lives in bank e[0] at address e[8:1], so successive entries alternate banks and
one read and one write can proceed in one cycle whenever they fall on
different banks. The frozen plan built each bank from one 256 x 128 macro for
the payload and one 256 x 32 macro for the sideband. The memory release
withdrew the 256 x 128 shape, so the payload of each bank is now split over two
``fakeram_256x64`` macros at the same address. Depth, width, banking and read
latency are unchanged.

Frozen and new shapes
---------------------

=================  =========================  ==========================  ======
lane and bank      frozen plan                new plan                    bits
=================  =========================  ==========================  ======
bank b payload     one 256 x 128              ``u_bank<b>_lo``            63:0
                   (``fakeram_256x128``,      (``fakeram_256x64``)
                   withdrawn)                 ``u_bank<b>_hi``            127:64
                                              (``fakeram_256x64``)
bank b sideband    one 256 x 32               ``u_bank<b>_sb``            159:128
                   (``fakeram7_256x32``)      (``fakeram7_256x32``)
=================  =========================  ==========================  ======

Every instance
--------------

The instance path of each macro is ``g_lane[<l>].u_fifo.<wrapper>.u_macro``.
Every macro of a lane takes the same 8-bit address from the lane's macro input
register of its bank, and the same clock.

=====  ====  ==============  ===================  =========  ======  =========
lane   bank  wrapper         macro                entries    addr    entry bits
=====  ====  ==============  ===================  =========  ======  =========
l      0     ``u_bank0_lo``  ``fakeram_256x64``   even e     e[8:1]  63:0
l      0     ``u_bank0_hi``  ``fakeram_256x64``   even e     e[8:1]  127:64
l      0     ``u_bank0_sb``  ``fakeram7_256x32``  even e     e[8:1]  159:128
l      1     ``u_bank1_lo``  ``fakeram_256x64``   odd e      e[8:1]  63:0
l      1     ``u_bank1_hi``  ``fakeram_256x64``   odd e      e[8:1]  127:64
l      1     ``u_bank1_sb``  ``fakeram7_256x32``  odd e      e[8:1]  159:128
=====  ====  ==============  ===================  =========  ======  =========

With l from 0 to 2 this gives 12 ``fakeram_256x64`` and 6 ``fakeram7_256x32``
macros, 18 in all, against at most 24. The macro area is 12 x 702.2 + 6 x
351.1 = 10,534 um2 (the LEF outlines of 16.72 x 42 um and 8.36 x 42 um).

Read latency
------------

The two halves of a payload word are read at the same address in the same
cycle, and the bank select sits in the capture register beside the macros, as
it did for the frozen shape. No stage is added. A read therefore passes the
decision register, the macro input register, the SRAM and the capture register
and reaches the head queue 4 cycles after its decision, as in the frozen plan
(specification, section "Read path"). The reference model of the testbench is
written against the frozen plan and compares marker-to-row latency cycle for
cycle.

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

``fakeram_256x128`` must not appear in any netlist. The project's own checks
count the macros of each shape in the synthesized and the final netlist and
fail if the withdrawn shape is present.
