Integration notes
=================

The router instantiates ``lane_aggregator`` twice, once per USB4 port, from
one GDS, one LEF and one set of Liberty timing views. The two copies share
nothing: each has its own clocks, resets, lanes, output rows and APB port.

Hand-off views
--------------

=====================  ======================================================
view                   made by ``make views`` in build/views/
=====================  ======================================================
GDS                    the routed layout merged with the kit's cells, the
                       macros as their LEF abstracts
LEF                    an abstract of the routed block
Liberty                one timing view per corner (slow, typical, fast), each
                       written in a session of its own, from the functional
                       constraints without their input driving cells
netlist                the routed netlist
SPEF                   extracted from the routed layout
SDC                    the constraints of both modes, from constraints/
=====================  ======================================================

None of these files is committed. They are rebuilt from the repository by
``make views``. The timing views leave out the path exceptions that name
inner pins, so they can be slightly tighter than the block.

Clocks
------

==============  ==========  ==================================================
clock           period      notes
==============  ==========  ==================================================
``core_clk``    0.941 ns    enters on the north edge; the block builds its own
                            tree, including the SRAM clock pins
``apb_pclk``    10 ns       enters on the south edge, asynchronous to
                            ``core_clk``
both in shift   10 ns       scan shift
==============  ==========  ==================================================

The clocks need no phase relation to each other. The block's own tree sets
the insertion delay, which the Liberty views give as the latency of each
clock pin.

Resets
------

``core_rst_n`` and ``apb_presetn`` are active low and may be asserted
asynchronously. Each is synchronized inside the block, takes effect two or
three edges of its own clock after it falls and is released four edges after
it rises. The clock must run during and after the reset, and at power-up the
reset must be held across at least three of its edges. Either reset may be
applied alone. The specification's section "Resets" gives what
each does to the other domain.

Port timing
-----------

All budgets count from the mean clock arrival at the block's registers. The
driving cell assumed at every input is ``BUFx2_ASAP7_75t_R`` and the load at
every output is 10 fF.

=================================  ===========  =============================
ports                              edge         outside the block
=================================  ===========  =============================
``rx_lane0_*`` to ``rx_lane2_*``   west         400 ps input delay
``row_*``                          east         470 ps output delay
``apb_*`` inputs and outputs       south        4.0 ns each way on
                                                ``apb_pclk``
``st_*``                           south        450 ps output delay
``core_clk``, ``core_rst_n``       north
``apb_pclk``, ``apb_presetn``      south
``scan_*``                         north        4.0 ns each way in shift
=================================  ===========  =============================

Lane 0's pins are the southmost of the west edge and lane 2's the northmost,
in the order of the PHY. Each lane's valid pin lies beside its data pins.

Test
----

Tie ``scan_mode``, ``scan_en`` and ``scan_in`` low in functional mode. The
block's eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, chain 7
on ``apb_pclk`` and chains 0 to 6 on ``core_clk``. Every chain inverts at each
stage, because the kit's scan flip-flop has only an inverted output.

Power
-----

The supply pins are on M9. Signals use M1 to M7, and M8 and M9 carry power.
The block's static IR drop is held to the specification's 2% per rail when fed
from its own M9 pins, and the drop of the router's grid adds to it.
