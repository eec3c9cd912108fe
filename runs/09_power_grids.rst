Power grids for the 1.0% share
==============================

The block's own drop must stay at or under 1.0% (7.0 mV) on each rail, so
that the router's grid gets the other half of the specification's 2%. Run 08
found three causes on the release 1.0 grid: the rails of the channel rows fed
from one strap, the sparse M7 and M8 under the macro rows, and the lateral run
on M6 from the narrow sideband macros. Three grids built on those findings
were judged at global route, and the chosen one was routed and signed off in
part. The grid that the flow now builds is given, with its derivation, in the
Floorplan document, section "Power grid".

What each change is worth
-------------------------

Each change was first tried alone on the released layout: a router session
rebuilt the grid on run 07's routed DEF with the changed settings and solved
both rails with run 07's instance powers, in the same way as
``flow/ir_layout.tcl``. That session script is not kept in the repository.
The router's solution reads about 6% above the sign-off command's on this
layout.

=====================================  ======  ======  ====================
grid                                   VDD %   VSS %   signal tracks added
=====================================  ======  ======  ====================
release 1.0                            1.87    1.54
M8 every 5.4 um (from 21.6)            1.47    1.18    none
M7 every 10.8 um (from 21.6)           1.56    1.25    M7
M9 every 10.8 um (from 21.6)           1.79    1.54    none
M8 and M7                              1.30    1.02    M7
M5 every 2.7 um (from 5.4)             1.20    1.05    M5
M5 pairs at both ends of every         1.65    1.36    M5, near the macros
channel row
M5 and M8                              0.73    0.61    M5
M5 and M7                              0.88    0.75    M5, M7
channel ends, M8 and M7                0.77    0.71    M5 near the macros, M7
M5, M8 and M7                          0.58    0.44    M5, M7
=====================================  ======  ======  ====================

A denser M9 does little, because sign-off feeds each rail over the whole
length of its M9 straps. A denser M8 takes no signal track, and a denser M5
acts on all three causes at once: it shortens every rail's reach, and it
doubles the straps that cross each macro's M4 pins.

Three grids at global route
---------------------------

Three grids were then built by the flow from floorplan to global route
(``make groute``, one build folder each, the same netlist, seed and thread
count), and judged by the global route stage's own analysis of both rails
(``reports/ir_groute/ir.txt``). That analysis gives each cell the power that
timing computes at SS with the default activity and each macro at least the
specification's power. It reads above the workload's power (96 mW against
77.5), and on release 1.0 it gave 2.29% and 1.88% where sign-off gave 1.76%
and 1.43%.

- **G1**: M5 pairs every 2.7 um and M8 straps every 5.4 um.
- **G3**: G1 with M7 straps every 10.8 um.
- **G4**: M8 every 5.4 um, M7 every 10.8 um, and an M5 pair at each end of
  every row that a macro cuts, placed by a query of the macros, with the M5
  pitch left at 5.4 um.

===========  ======  ======  =================  =================  ======  =======  ========  ========
grid         VDD %   VSS %   M5 tracks taken    M7 tracks taken    WNS ps  hold ps  overflow  tightest
                             core, macros,      core, macros,                                 area
                             crossbar           crossbar
===========  ======  ======  =================  =================  ======  =======  ========  ========
release 1.0  2.29    1.88    6.3, 5.7, 6.1      6.2, 6.9, 6.8      +53.3   +10.0    0         96%
G1           0.78    0.76    13.5, 13.4, 14.3   6.2, 6.9, 6.8      +66.4   +10.0    0         96%
G3           0.68    0.49    13.5, 13.4, 14.3   12.0, 12.0, 12.8   +64.9   +9.9     0         99%
G4           0.78    0.72    9.1, 5.7, 7.5      12.0, 12.0, 12.8   +80.4   +10.1    0         95%
===========  ======  ======  =================  =================  ======  =======  ========  ========

The M6 straps take 14.3% of the tracks over the core, 14.6% over the macros
and 14.3% in the crossbar column in every grid. The tightest area is the
global router's fullest tile, at (125.4, 73.0) um in the crossbar column in
every run. The slack and hold figures are those of the global route stage on
its estimated wires, at SS and FF.

G1 was chosen. It meets the share with room at the analysis's high power, adds
no track on M7, keeps the crossbar column's fullest tile where it was, and is
two settings of the existing grid. G3 leaves the most margin, but it takes
twice the M7 tracks and fills the crossbar's fullest tile to 99%. G4 reaches
the drop of G1 with fewer M5 tracks, but it takes the same M7 tracks as G3
and needs a strap of each rail placed beside every macro, where a pair that
lands near a regular strap can break the spacing between the two nets.

In G1 at global route the worst VDD cell reads 5.48 mV, of which M6 takes
2.56 mV and M7 0.61 mV, and the worst macro 5.38 mV, of which M6 takes 3.00
mV. The lateral run on M6 to the M7 straps is now the largest part.

G1 routed and signed off in part
--------------------------------

The flow was run on to the ECO and GDS with G1 (commit 1a09e52), and the
sign-off command's layout, timing and power checks ran on it::

    signoff run signoff/lane_aggregator.toml --only placement,grid,routing,power,ir,slack,electrical,clocks,goals

Every check passed but ``goals``, which could not find the two bench figures
in a run that leaves the bench out. The drop fell from 12.36 to 4.59 mV on
VDD and from 10.04 to 4.01 mV on VSS:

========================  =====================  ===================
figure                    release 1.0 (run 07)   G1 (this run)
========================  =====================  ===================
IR drop, VDD              1.76% (12.36 mV)       0.66% (4.59 mV)
IR drop, VSS              1.43% (10.04 mV)       0.57% (4.01 mV)
setup WNS, ``func``, SS   +72.8 ps               +85.3 ps
hold, FF                  +14.1 ps               +15.1 ps
power                     77.5 mW                77.5 mW
wire length               269,848 um             270,290 um
placed cells              31,647                 31,642
router markers            0                      0
========================  =====================  ===================

The worst pins lie where they did, at the top rows of the channels between
the sideband macros, since those rows are still fed from their east end. The
release run (run 10) repeats these figures from a clean checkout.

Build folders
-------------

Each trial ran in a build folder of its own. A stage's content stamp now lives
in its build folder (``build/flow/stamps`` beside ``build/flow``). To show
that one folder leaves another's stamps alone, the settings of the G1 trial's
checkout were changed and ``make place FLOW_BUILD=build/flow_b`` was run: the
five stamps of ``build/flow`` had the same hash and the same time before and
after, ``build/flow_b/stamps`` got its own three, and once the settings were
put back, ``make place`` in ``build/flow`` found nothing to do.

Not checked
-----------

G3 and G4 were judged at global route only, and not routed. The per-change
solves above were made by a session script that is not in the repository.
