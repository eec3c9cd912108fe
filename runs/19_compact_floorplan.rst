Run 19: the compact floorplan at placement and global route
===========================================================

Run 19 judged release 1.6's floorplan (Compact derivative) at placement and
global route before any closure work, on the patched copy's synthesis
(27,646 cells, worst slack with ideal clocks -27.2 ps). Every build took the
release's stages with the level's settings, four threads each, and reached
global route in under two minutes.

First floorplan
---------------

The first floorplan (commit 10a63f5: 5.4 um channels, 2.16 um between
pairs, the release's M5 pattern) placed cleanly. Placement timing at SS was
+22.9 ps in ``func`` (release 1.1: +31.1 ps), with the scan enable slew
misses that the release's tree stage also shows. The trial's clock tree and
global route without spares gave +66.4 ps of setup and +10.1 ps of hold,
and the global router ended with no overflow::

    [INFO GRT-9038] Overflow of the first routes: 7487 tracks on 5212 gcell edges, 1767 edges short of tracks.
    [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
    Total          2135086        500629           23.81%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (123.1, 71.8) (125.4, 74.1) um: 104% of what detailed routing can fill; 0.0% of the die is above 100%.

The tightest area lies in the column by the east pins, beside the lane 1
row. The flow's own solution of the grid at global route read 0.78% on VDD,
as for release 1.1, but 1.02% on VSS against 0.76%. The worst VSS cells were
the macro clock buffer ``macro_clock_2_3`` and the row-end taps at the top of
lane 2's sideband channel (x = 52.7 um), and the floorplan's via report
listed 162 blocked VSS vias from M2 to M5, all at x = 52.62 um::

    violation type: Obstructed - core - M2 -> M5
    	srcs: net:VSS
    	bbox = (52.6200, 6.4710) - (52.7400, 6.4890) on Layer -

A VSS strap of the release's M5 pattern falls on the first sites of each
sideband channel's rows, where the taps stand, so its vias to the rails are
dropped and the channel's VSS rails hang from one strap.

Fixes tried
-----------

Three changes were built to global route from the same synthesis:

=================================  ==========  ==========  ======  =====  ===========  =========
floorplan                          VDD drop    VSS drop    setup   hold   failed vias  lo channel
=================================  ==========  ==========  ======  =====  ===========  =========
first (M5 offset 0.3 um)           0.78%       1.02%       +66.4   +10.1  162          74.9%
macros 1.08 um further east        0.86%       0.90%       +76.7   +10.0  330          n/a
M5 offset 1.65 um (kept)           0.82%       0.79%       +59.9   +10.0  330          74.7%
5.94 um channels, 1.08 um between  0.86%       0.94%       +59.4   +8.5   0            74.7%
pairs, M5 offset 1.92 um
=================================  ==========  ==========  ======  =====  ===========  =========

Drop, setup and hold are those of the global route stage, at SS and FF. The
kept floorplan moves the M5 pattern by half its pitch, which clears the row
ends. Its 330 failed vias are M4-to-M5 vias at the sideband macros' edges
(55 a macro), where a strap crosses the edge, and the macros' other straps
keep theirs. Wider channels with overlapping halos between the pairs, tried
for row C6 of the design review, removed every failed via but left the lo
channels as full as before, raised the VSS drop and cost hold, so they were
not kept. All three had no overflow at the end of global route.

Density and congestion
----------------------

The density by region (``make compact-regions``) of the kept floorplan:

============================  ========  =========  ============  ============
region                        rows um2  placement  global route  final layout
============================  ========  =========  ============  ============
column by the east pins       3,789     66.4%      68.2%         69.4%
south strip                   459       55.0%      58.1%         57.9%
strip above lane 0            1,034     67.4%      70.4%         70.4%
strip above lane 1            1,034     67.0%      69.1%         70.1%
strip above lane 2            1,149     61.2%      63.2%         64.2%
channels by 64-bit macros     844       65.9 to    69.4 to       69.9 to
                                        72.5%      74.7%         74.7%
channels by sideband macros   422       56.3 to    59.2 to       59.2 to
                                        64.1%      69.0%         69.3%
every region                  8,732     65.3%      67.5%         68.3%
============================  ========  =========  ============  ============

The final layout is run 20's. The placer's own final overflow was 0.0987.
The density map shows the strips and the column evenly filled and the
channels between the macros lighter; the estimated congestion map (RUDY,
which counts the read data over the macros) is highest over the macro rows,
with no hot spot in the column.

.. image:: 19_place_density.png

.. image:: 19_place_rudy.png

The placer did not follow the budget's split of units. The control registers
and the register slice sit at the column's north end by the lane 2 strip,
away from the south pins, whose paths run on ``apb_pclk`` with 4 ns of
budget; the crossbar spills along the south strip instead. The layout
picture of run 20 (doc/layout_compact.png) shows the same.

Timing at SS
------------

At global route the worst ``func`` paths end at the head queues' entry clock
gates (``u_crossbar.g_queue[1].u_queue.g_entry[2].u_entry_gate.u_icg/ENA``,
+59.9 ps), and ``shift`` has +95.9 ps at placement and +211.6 ps routed. The
trial was routed with no marker, +76.5 ps of setup and +10.2 ps of hold at
FF, so detailed routing started with no overflow and timing met.

Not checked here
----------------

The maps were drawn by OpenROAD from the placed DEF, not by the router. The
drop figures above are the flow's own solution at global route, which read
about 15 to 25% above sign-off on release 1.1 (run 09); the sign-off drop is
run 20's.
