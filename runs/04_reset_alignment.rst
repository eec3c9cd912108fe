Reset alignment
===============

A second review of the plan found that the reset synchronizers' outputs,
cleared asynchronously, drove every synchronous reset and clock gate enable
of their domains (design review row R1). No simulation shows this, because
RTL simulation applies a reset on one edge to every register, and static
timing leaves the set and clear arcs out. The timing check
``check-resets`` was written to show it. It turns the set and clear arcs on
and lists every endpoint reached through them.

On the synthesized netlist of commit b5ac95e the check failed::

    asynchronous stages: 6, set and clear pins: 12
    endpoints through a set or clear arc: 1457
      on the asynchronous stages themselves: 9
      first of two plain stages: 0
      other registers, clock gates and macros: 1448
    FAIL g_lane[0].u_fifo.data_valid$_SDFF_PP0_/D
    FAIL g_lane[0].u_fifo.g_bank[0].u_data_gate.u_icg/ENA
    resets: FAIL, 1448 endpoints see an asynchronous reset assertion directly

Among the 1,448 endpoints were every clock gate enable, the 396 ``row_data``
registers with ``row_valid`` and the other output registers of the crossbar,
and, through the core-reset flag, the register slice's request and held
access registers. A reset arriving just before an edge could therefore send
a row with ``row_valid`` high and part of ``row_data`` cleared, change a
clock gate enable inside its setup window, or raise a request over stale
held address and data.

Each reset synchronizer now ends in two stages without reset after its two
cleared stages (commit 8b88c0f). On the synthesized, placed and routed
netlists the check then passed::

    endpoints through a set or clear arc: 15
      on the asynchronous stages themselves: 12
      first of two plain stages: 3
        u_apb_reset.stage3$_DFF_P_ -> u_apb_reset.stage4$_DFF_P_
        u_core_reset.stage3$_DFF_P_ -> u_core_reset.stage4$_DFF_P_
        u_core_reset_flag.stage3$_DFF_P_ -> u_core_reset_flag.stage4$_DFF_P_
      other registers, clock gates and macros: 0
    resets: PASS

The reset now releases four edges after the raw reset rises, two later than
before, and asserts two or three edges after it falls. The reference model
and the bench were brought to this timing, and the twelve runs pass. The
four-state reset check needed three edges of reset at power-up in place of
two, because the plain stages start unknown.

The sign-off figures before and after, from the whole runs at d1fe1a5
(run 03) and dcd8ca6 (run 05), ``func`` setup at SS and hold at FF:

====================  ===========  ===========
figure                d1fe1a5      dcd8ca6
====================  ===========  ===========
synthesized cells     27,507       27,338
registers             9,644        9,650
setup slack           +78.0 ps     +87.0 ps
hold slack            +10.0 ps     +4.6 ps
macro clock lead, FF  40.2 ps      47.8 ps
chain 7 length        75           79
check-resets          1,448 fail   pass
====================  ===========  ===========

The worst hold path after the change runs from ``apb_paddr[3]`` to the
register slice's held address, an input with no minimum delay outside the
block. The change did not touch that path, whose slack moved with the new
placement. The macro clock lead is the flow's own
report at the fast corner.
