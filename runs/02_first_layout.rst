First layout to GDS
===================

The synthesized netlist of the width-3 design (27,579 cells) went through the
whole flow in about four minutes on four threads: floorplan at 56%, scan swap,
placement with stitching, clock tree, routing and stream-out. The sign-off
command was then run on the routed layout in groups (placement, grid, macros,
routing, electrical, slack, clocks, DRC and LVS), not as a whole run.

=============  ===========  ===========  ==========================  ========
stage          setup (ps)   hold (ps)    congestion                  markers
=============  ===========  ===========  ==========================  ========
placement      +18.8        -10.2        placer overflow 0.0996
clock tree     +17.7        +6.2
routing        +80.3        +7.9         1 track over on 1 edge      0
sign-off       +87.1        +7.3
=============  ===========  ===========  ==========================  ========

Figures before routing come from the flow's own timing with estimated wires,
and after routing from extracted wires at SS (setup) and FF (hold). Paths
that touch the macros rest on their typical-only Liberty and are estimates.

Three faults of earlier passes decided the flow that this run used.

- Sign-off failed in shift mode on the hold of ``scan_en`` at every core
  register, on reset removal at the reset synchronizers and on the hold of
  ``scan_in``, because the flow repaired the ``func`` mode alone. The flow now
  reads the shift constraints as a second mode, and repair sees both.
- Sign-off's port buffer item failed until every port got a buffer of its
  own in placement.
- In shift mode ``scan_en`` and ``core_rst_n`` are timed against both clocks,
  and the APB clock's short tree left hold misses on the core clock's side.
  Four delay cells at the root of the ``apb_pclk`` tree bring its latency up
  to the core clock's.

The macro clock pins are taken off the tree and driven from just behind the
root, which leads the macros' clocks by 40.2 to 61.8 ps at the fast corner
after routing, against the specification's 40 ps. Lanes 0 and 1 sit at
about 40 ps, because the clock enters at the north edge, so a changed
netlist can fall under the bound; the route stage stops if it does. About
480 hold buffers were inserted.

Not run here: the whole sign-off, power and IR drop, gate-level simulation,
equivalence of the routed netlist and the crossings check.
