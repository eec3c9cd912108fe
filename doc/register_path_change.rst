Register path change plan
=========================

Release 1.7 is release 1.6 with two mends in the register path, laid out
again as a new run of the level ``lane_aggregator_compact`` on release 1.6's
outline, pins, macros, settings and limits. The RTL change is
``eco/register_path_rtl.patch``, applied after release 1.5's patches, and
the bench and model change is ``eco/register_path_bench.patch``, applied
after it. Releases 1.1 to 1.6 and the speed grade keep both faults.

Core reset and the register handshake
-------------------------------------

The core-reset flag is a reset synchronizer on ``apb_pclk`` whose input is the
core's synchronized reset, so the slice sees it two or three ``apb_pclk``
edges (20 to 30 ns) after the core's reset asserts. A core reset of a few
hundred picoseconds ends about 5 ns after its raw pulse, well before that. In
that window the slice can raise a request that the core, already out of
reset, performs. The slice then sees the flag before the acknowledge and ends
the transfer with ``apb_pslverr``, although the write has taken effect.

The mend is a handshake on the core side. After its reset the core takes no
request until it has seen the flag set and then clear again:

=====================  ======================================================
register               function
=====================  ======================================================
``u_reset_flag_sync``  two-stage synchronizer of the flag on ``core_clk``,
                       without reset, so that a flag set during a short core
                       reset is still seen after it
``reset_flag_seen``    set once the synchronized flag reads set, cleared by
                       the core reset
``request_ready``      set once ``reset_flag_seen`` is set and the
                       synchronized flag reads clear, cleared by the core
                       reset
=====================  ======================================================

The edge detector takes a request edge only while ``request_ready`` is set. A
request that is high when the core's reset ends is not new. One that falls and
rises again before the core is ready is taken once it is ready. Any request
that the slice raised before it saw the flag is ended by the slice at the
apb_pclk edge after the flag is seen, one ``apb_pclk`` period or more before
the flag clears, so the core sees it fall no later than it sees the flag clear
and never performs it. A request that the slice raises after the flag clears
is at least one ``apb_pclk`` period later and is taken. The argument does not
depend on the ratio of the two clocks: the flag stays set from two or three
``apb_pclk`` edges after the core reset asserts until four edges after it is
released, which is longer than a ``core_clk`` period at any ratio, because the
core reset itself lasts two or more ``core_clk`` periods.

The flag's crossing into ``core_clk`` is constrained as the request's, by one
core period without hold (``constraints/reset_flag_func.sdc``, which the level
adds to the release's functional constraints), and listed as a synchronizer
in the level's sign-off configuration. The change adds four flip-flops to
the control registers.

INJECT clear
------------

``ARM`` was cleared by a pulse registered in the FIFO, one cycle after the
armed block was accepted into the write register. A write to ``INJECT``
performed by the core in the accept cycle was then cleared by the late pulse.
The pulse is now taken from ``block_accept & inject_arm`` in the accept cycle,
where a write to ``INJECT`` already wins over the clear. This adds a path from
each lane's FIFO input registers through the accept decision to the ``ARM``
flip-flop in the control registers, timed as any other path of ``core_clk``,
and removes the pulse's flip-flop from each FIFO.
No other done or clear pulse of the design acts in the cycle after the value
that it clears.

Verification and layout
-----------------------

The bench's ``core_reset`` run gains back-to-back writes around short core
resets at several pulse lengths and offsets, with each register read back
after the reset, and its ``registers_parity`` run the re-arm of ``INJECT`` in
the cycle in which the armed block is accepted, with the parity errors
counted. Both steps fail on release 1.6's RTL, which the CI runs as their bad
input. The level is laid out from its sources by its own flow, with the spare
stage before the tree as in release 1.6, and signed off with its
configuration and the project's own checks.

Release 1.7 needs none of the scripts that changed a routed database:
release 1.2's ECO (``eco/fill_max.tcl``, ``eco/cones.py``), release 1.4's
spare stage on a routed database and release 1.5's change in metal
(``metal/``). They stay in the tree for those releases.
