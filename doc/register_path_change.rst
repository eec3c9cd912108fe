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
edges (10 to 30 ns) after the core's reset asserts. A core reset of a few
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

A second core reset that reaches the flag while the first one's release is
passing the flag's plain stages (stage 3 already released, stages 1 and 2
cleared again) makes the flag read clear for one edge, or two if stage 3
resolves late, and then set again. The core can become ready in that gap,
and a request raised then would be performed and ended with ``apb_pslverr``
(two pulses of 300 ps, 30 ns apart, at 100 MHz). So the slice raises a
request only once the flag has read clear at three ``apb_pclk`` edges in a
row (``core_clear`` in the register slice, two flip-flops cleared while the
flag reads set), and a transfer that starts earlier waits. This delays the
first transfer after a core reset by two ``apb_pclk`` cycles and changes
nothing else.

The flag's crossing into ``core_clk`` is constrained as the request's, by one
core period without hold (``constraints/reset_flag_func.sdc``, which the level
adds to the release's functional constraints), and listed as a synchronizer
in the level's sign-off configuration. The change adds four flip-flops to
the control registers and two to the register slice. In ``scan_mode`` the
flag is the raw core reset, so the handshake holds only for a core reset that
spans an edge of both clocks.

INJECT clear
------------

``ARM`` was cleared by a pulse registered in the FIFO, one cycle after the
armed block was accepted into the write register. A write to ``INJECT``
performed by the core in the accept cycle was then cleared by the late pulse.
The pulse is now taken in the accept cycle from the lane's ``block_accept``
and its own arm bit, which is set only for the lane that ``LANE`` names (none
for 3), and a write to ``INJECT`` wins over the clear in each byte that it
writes. A block offered in a flush cycle is not accepted, so it leaves ``ARM``
set. This adds a path from
each lane's FIFO input registers through the accept decision to the ``ARM``
flip-flop in the control registers, timed as any other path of ``core_clk``,
and removes the pulse's flip-flop from each FIFO.
The RTL's other registered pulses that act in another unit (the realign
request and lane 2's restart from a ``CTRL`` write, and the events that the
counters and ``LOCK_LOST`` count) are requests or events whose cycles the
specification gives. None of them clears a value in the cycle after the one
in which it should.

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
