Release 1.5
===========

Release 1.5 is commit 4d397f4. It is release 1.4 with ``LOCK_LOST`` in
``STATUS`` bits 10:8, made in metal alone by the change stage in metal/ on
release 1.4's routed database, and signed off as the level
``lane_aggregator_metal`` (Lock loss change plan). No cell was placed, moved,
resized or removed, and the fill stayed where it was. Releases 1.1 to 1.4
were rebuilt with every recorded figure.

The change stage
----------------

The stage finds the nets that the change needs by query, from the registers
that they come from, and checks the structure around each before it joins
anything (Lock loss change plan, section "Logic"). It takes 27 spares, joins
them, stitches the three flops into chain 4, removes the wires of the 55
touched nets and routes them again incrementally. The router stranded no
other net, and the whole stage took 7 s on 6 threads.

The first build took the read OR's spares first. Its new write path on lane
2 had 108.8 ps of setup slack at SS, with 217.7 um of new wire, since the
nearest inverters had gone to the read OR (Design review, row M3). The
second build takes the write decode and state gates first, uses a group
NAND2 with joined inputs as each bit's data inverter and the group gates
nearest each flop. From the stage's report::

    setup  func_slow    spare_g1_flop_07/D        131.6 ps from u_control_registers.u_request_sync.stage2$_SDFF_PP0_/QN
    setup  func_slow    u_control_registers.response_rdata[10]$_DFFE_PP_/D    285.3 ps from u_register_slice.request_address[1]$_DFFE_PP_/QN
    hold   func_fast    spare_g1_flop_09/SI       12.8 ps from u_control_registers.response_rdata[27]$_DFFE_PP_/QN
    nets routed again: 55

The stage's own slack file reads 8.4 ps of hold at FF for the whole block,
at the input port ``rx_lane2_data[23]``. A session of the same script on
release 1.4's database reads the same 8.4 ps on the same path, so the change
did not cause it. Sign-off, which loads one corner at a time, reads the
block's hold at FF as below.

A sign-off of the first build with ``--only frozen,equiv,structure,slack``
passed all four, with hold at FF of +11.7 ps on the new scan links, the
block's worst:

==================================  =========
hold end at FF, first build         slack
==================================  =========
``spare_g1_flop_09/SI``             +11.7 ps
``spare_g1_flop_06/SI``             +13.0 ps
``spare_g1_flop_07/SI``             +13.3 ps
==================================  =========

They are within the goal of 10 ps, so no hold fix was made.

Bench and equivalence
---------------------

The first bench patch added six runs of their own, and the sign-off
command's design check failed::

    FAIL  design       13 of 14 items passed, 11 s
            fail bench/runs: 18 runs (at most 12)

The cases became steps at the end of five of the twelve runs (Verification
document, section "Release 1.5 runs"). ``make metal-mutants`` first left one
of its 18 mutants alive, the set taken from the bad-header event, and the
15-bad-header step was added for it. All 18 are now killed, and each of the
five runs fails on both faults of ``make metal-sim-bad``.

The equivalence tool, given the layout's netlist and the patched RTL, ended
after 1,296 s without an answer::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1296 s;
    no-proof no relation between the registers was found

Release 1.4's netlist against release 1.2's RTL proved in 7 s with the same
job, so the used spare flops, whose names differ from the RTL's registers,
were the cause. ``make metal-equiv`` now proves the patched RTL against a
copy of the netlist in which the three flops carry the RTL's register names,
and that copy against the netlist. Both steps end in ``EQUIVALENT (exit 0)``
in under 10 s. The sign-off command's ``equiv`` check proves the netlist
against the patched copy's synthesized netlist, and ``rtl`` against the
patched RTL.

The record run
--------------

On the release checkout (below), moved to 28e18c1, the first ``make
metal-signoff METAL_SIGNOFF_FLAGS=--record`` passed 26 checks and failed
``size``, ``equiv`` and ``gatesim``, since the target did not build the
patched copy's synthesized netlist (``error run: files.synth: there is no
file build/metal/synth/lane_aggregator.v``). The target was fixed at a140e7f,
and on the checkout moved there the run gave SIGNOFF PASS in 24 minutes with
every own check passing::

    PASS  crossings    11 of 11 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 82 s
    PASS  frozen       7 of 7 items passed, 88 s
    PASS  slack        45 of 45 items passed, 88 s
    PASS  drc          3 of 3 items passed, 400 s
    PASS  bench        16 of 16 items passed, 1064 s
    PASS  gatesim      24 of 24 items passed, 1142 s
    PASS  ir           2 of 2 items passed, 1154 s
    PASS  mutants      2 of 2 items passed, 1357 s
    PASS  goals        19 of 19 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lane_aggregator_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures were committed in runs/signoff.csv as 4d397f4, which changes
nothing else.

``frozen`` found no change to ports, pins, pin order, outline, placement,
clock tree or base layers (``base_layers 0 changes``), and counted no cell
added, removed, resized or moved and 58 nets rerouted, within the goal of
240. The ``mutants`` check's one survivor is release 1.1's, argued in the
Verification document.

The release runs
----------------

On a clean checkout of b8ba582, with build/ a link to an empty folder and the
checkout beside the locked limits, in one build:

- ``make releases`` rebuilt release 1.1 from synthesis and gave SIGNOFF PASS
  (29 passed), then release 1.2 by its ECO, SIGNOFF PASS (30 passed), with
  ``record`` 20 of 20 and every own check of both passing.
- ``make fast-signoff`` gave SIGNOFF PASS for release 1.3 (30 passed,
  ``record`` 20 of 20), with every own check passing.
- ``make spare-signoff`` gave SIGNOFF PASS for release 1.4 (30 passed,
  ``record`` 20 of 20), with every own check passing.

The checkout was then moved to 28e18c1, whose changes to files that releases
1.1 to 1.4 read are an option of the spare check and a stage of the
floorplan check that their targets do not use, and ``make
spare-signoff-own`` passed again. The record run above followed on the same
build, and then:

- ``signoff run signoff/lane_aggregator_metal.toml --release`` on the
  checkout moved to 4d397f4 gave SIGNOFF PASS in 24 minutes, with the
  release bars applied (its report marks the run as a release) and nothing
  open::

      PASS  frozen       7 of 7 items passed, 106 s
      PASS  slack        45 of 45 items passed, 106 s
      PASS  equiv        6 of 6 items passed, 109 s
      PASS  drc          3 of 3 items passed, 362 s
      PASS  gatesim      24 of 24 items passed, 1279 s
      PASS  bench        16 of 16 items passed, 1390 s
      PASS  goals        19 of 19 items passed, 0 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS lane_aggregator_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks on the final netlist and layout, in the record run:

=====================================  =====================================
check                                  result
=====================================  =====================================
spare check, with the spares used      27 used, on a chain where a flop;
                                       every other spare tied and open;
                                       least margins 16.8 of 20.0 um
                                       (control) and 28.0 of 30.0 um
                                       (datapath)
spare check, bad input                 fails on an unused NAND2 joined to a
                                       live net
floorplan and scan check, final        passes; chain 4 has 1,400 flops, all
                                       on ``core_clk``
floorplan and scan check, bad input    fails on a copy whose new flop is
                                       clocked from an ``apb_pclk`` leaf
equivalence tool, two steps            EQUIVALENT, both
scan shift through all eight chains    every chain delivered its pattern;
                                       chain 4 now not inverting
reset from unknown                     no unknown control output, RTL and
                                       routed netlist
reset alignment                        pass
SLVT share, hold buffers, macros       0.0%, 0.85% of area, 18 and no
                                       ``fakeram_256x128``
slip loop in one cycle                 +77.1 ps worst
read decision to crossbar input        4 cycles, on every read
register
hand-off views against the block       pass
hand-off SDC against the block         every worst slack within 1 ps
=====================================  =====================================

The spares left, as the spare check counts them: 67 ``AOI22x1``, 34
``BUFx2``, 34 ``ICGx1``, 3 ``ICGx4``, 65 ``INVx2``, 97 ``NAND2x1``, 60
``NOR2x1``, 31 ``OAI22x1``, 67 ``SDFHx1`` and 68 ``XOR2x1``, with the 80 tie
cells.

DRC
---

``make metal-drc-seeds`` ran the deck alone on the GDS of the working build,
whose DEF and netlist equal the release run's byte for byte, for seeds 1 to
27, taken in order, two or three at a time. Every run passed with no judged
marker (``ran 258 rules``; 48,130 to 53,532 markers in the 16 rules that
stock blocks break too). With the release run's default draw, ``make
metal-drc-windows`` counts the windows that the change touched::

    ECO: 0 cells added, removed or changed, 55 nets routed again by the ECO and 58 whose wires differ, in 25 windows
    drawn: 207 windows in 28 runs, 73% of the die
    ECO windows drawn: 21 of 25
    drc windows: OPEN, 4 touched windows not drawn

Seeds 1 to 10 had drawn 20 of the 25, and seeds 11 to 27 one more. The
touched windows that no run drew were not checked by the deck:

==============  ==================================================
x (um)          y (um)
==============  ==================================================
30 to 40        0 to 10
40 to 50        10 to 20
70 to 80        10 to 20
80 to 90        20 to 30
==============  ==================================================

Release 1.4 against release 1.5
-------------------------------

Release 1.4 figures are from run 17 and release 1.5 figures from the record
run. Slack is sign-off's.

============================  ====================  ====================
figure                        release 1.4           release 1.5
============================  ====================  ====================
setup, ``func``, SS           +84.5 ps              +84.5 ps
setup, ``func``, TT           +288.4 ps             +288.6 ps
setup, ``func``, FF           +328.2 ps             +329.6 ps
setup, ``shift``, SS          +317.0 ps             +314.8 ps
hold, both modes, SS          +36.8 ps              +36.8 ps
hold, both modes, TT          +24.5 ps              +20.5 ps
hold, both modes, FF          +14.1 ps              +11.5 ps
placed cells                  32,501                32,501
cell area                     5,809.9 um2           5,809.9 um2
spares free                   633                   606
wire length                   276,102 um            276,858 um
vias                          349,411               349,788
leakage power                 2.331 mW              2.331 mW
power, workload window        77.69 mW              77.69 mW
of which clock tree           2.43 mW               2.43 mW
static drop, VDD              0.68% (4.78 mV)       0.68% (4.78 mV)
static drop, VSS              0.57% (4.02 mV)       0.57% (4.02 mV)
clock skew figure             27.8 ps               28.2 ps
port register skew            18.4 ps               18.7 ps
============================  ====================  ====================

Hold at FF fell by 2.6 ps, to the new scan input links of the three flops,
where a release flop's output reaches a group flop that is clocked 12 to 18
ps after the registers' mean at SS. TT hold fell by 4.0 ps on the same
links. The wire grew by 756 um, the new nets and their reroutes.
