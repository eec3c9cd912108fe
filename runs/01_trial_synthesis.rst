Trial synthesis at both crossbar widths
=======================================

The first synthesis of the whole RTL was run at ``CROSSBAR_BLOCKS`` = 2 and 3
to choose the parameter, as the specification asks, from the commit that
added the constraints (``make synth-widths``, SS libraries, LVT and RVT,
registers kept).

=====  ======  =========  ==========  =====  ===================
width  cells   registers  area (um2)  SLVT   worst slack, ideal
=====  ======  =========  ==========  =====  ===================
2      27,606  9,644      14,902      0%     -14.8 ps
3      27,579  9,644      14,903      0%     -7.7 ps
=====  ======  =========  ==========  =====  ===================

The two widths differ by 27 cells. The crossbar's take register holds three
blocks at either width, because at width 2 a take with two lanes is a lane-row
of two blocks and the packer already needs a carry of two, and the take
multiplexer is the only part that changes. Width 3 was kept: it costs nothing,
gives the drain rate of 408 Gbps that the requirements' one row a cycle asks
for, and has the better slack.

Both counts lie well under the planned 50,000 cells as placed. Scan, the
clock tree, repair buffers, hold buffers and taps add to them, but the
figure will not approach 50,000. The function is complete at full size (every
unit, all 18 macros and the full FIFO depth), so the design was neither padded
nor cut. The macros take 10,534 um2 of the area either way.

The worst ideal path at width 3 runs from the core's request synchronizer
through the register decode into a counter's clear (891 ps of 883 ps
required). It is a candidate for a pipeline stage in the register access once
placed timing confirms it.

Adding SLVT cells made the ideal worst slack worse (-21 ps with 3.5% SLVT),
so synthesis uses LVT and RVT only.
