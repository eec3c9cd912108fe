Spare stage
===========

Run 16 built the spare stage of release 1.4 (Spare cell plan) on release
1.2's final database in the working build, whose release 1.1 and 1.2 layouts
were built from the same sources as run 15's, and judged it with the
sign-off command and the spare check. The builds below are in the order they
ran, each started from the same copy of release 1.2's database. Slack is the
stage's own, on its extraction, which read +73.7 ps setup and +15.8 ps hold
at FF on release 1.2 before any spare (sign-off reads +84.8 and +15.1).

.. image:: 16_layout_spare.png
   :width: 300

The routed block of release 1.4 with only the spare cells drawn in colour:
clusters over the control logic in green, over the datapath in cyan, and
the flop groups in yellow, among the 18 macros.

Builds
------

=====  ===========================================  ========  ======  =====  =====  ======
build  change                                       clusters  cells   nets   setup  hold
=====  ===========================================  ========  ======  =====  =====  ======
1      reach 20 and 30 um from the plan's formula,  29        393     70     70.1   13.2
       clusters on ungated leaves only
2      clusters on any leaf of ``core_clk``         29        393     70     72.2   14.6
3      reach from the trial, for each register;     34        633     86     67.2   14.6
       15-cell clusters, 41-cell groups
4      leaves that clock a register under 80 ps     34        633     86     73.6   14.6
       of setup slack left alone
5      group gates on leaves timed to the tree      34        633     86     73.7   14.6
6      clusters on leaves of flops only             34        633     86     73.6   14.6
=====  ===========================================  ========  ======  =====  =====  ======

Build 1 gave one cluster a leaf 75.6 um away (``spare_c28``, in the north
west corner of lane 2). Only 66 of the 542 leaves of ``core_clk`` are
ungated, since most registers sit behind clock gates, and the nearest free
ungated leaf was in lane 1. Its clock arrival figures were also read after
the spares were joined to the leaves, while the leaves still had their old
parasitics. From build 2 a cluster takes the nearest leaf, gated or not, and
the arrivals are read before the join. Every cluster's leaf then has a sink
within 3 um of the cluster but two (7.9 and 17.3 um, beside the register
slice, whose own clock is ``apb_pclk``).

The review of the plan (Design review, rows P1 and P2) showed that the reach
of 23.1 um left out the slow edges and the derate, and that one gate of each
kind could not build a compare or a field. Build 3 takes each register's
reach from the trial, on release 1.2's database with the placement's wire
estimates::

    distance_um  avail[7]  locked  bad_count[5]  avail[1]  avail[3]
    0            29.8      29.0    28.5          5.8       25.0
    10           51.0      58.3    51.6          22.4      50.4
    20           78.2      86.0    75.2          39.2      77.5
    30           105.1     114.7   100.6         58.8      104.8

The most of the five at each distance is the detour's cost. The least
control slack, 73.7 ps, gives a reach of 12.0 um, and 31 control and 218
datapath registers are under their caps of 20 and 30 um. The covering then
needs 17 control and 17 datapath sites.

In build 3 setup fell to +67.2 ps, on ``request_seen`` to the
``g_counter[7]`` counter::

    (67.21, 'u_control_registers.request_seen$_SDFF_PP1_', 'u_control_registers.g_counter[7].count[3]$_SDFF_PP0_')

``request_seen`` is on ``clknet_leaf_28_core_clk``, which flop group
``spare_g1`` had taken, and its clock came 4.3 ps later. Build 4 leaves
alone every leaf that clocks a register with less than 80 ps of setup slack,
and setup came back to +73.6 ps.

Sign-off of build 4
-------------------

The sign-off command on build 4, with the views and the patched bench runs,
passed every check but ``record``, which has no row for the new level until
a run with ``--record``::

    PASS  frozen       8 of 8 items passed, 113 s
    PASS  constrained  19 of 19 items passed, 334 s
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  drc          3 of 3 items passed, 668 s
    PASS  goals        18 of 18 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lane_aggregator_spare: run once with --record, and commit it
    SIGNOFF FAIL lane_aggregator_spare (not signed off): 29 passed; failed: record

Its clock skew figure rose from release 1.2's 20.8 ps to 73.6 ps. The flop
groups' flops were clocked 50 to 60 ps after the tree's registers, which
arrive between 269.5 and 292.1 ps at SS: each group gate had taken a leaf of
flops, and the gate's own delay (35.9 ps for a release ``ICGx4``) came on
top. Build 5 gives a group's gate the nearest ungated leaf whose arrival and
a gate's delay come within 10 ps of the registers' mean of 280.1 ps. Its
groups' flops are clocked at 292.2 to 298.2 ps. No ungated leaf is early
enough to bring them lower (a window 15 ps earlier found none), so they stay
up to 6.1 ps after the latest release register, which the plan lists as a
cost.

Build 5 was committed as b5af413 and signed off on a clean checkout of
a17821d, which adds only tool notes, as the first try of run 17's record
run. That run failed in ``gatesim``, where the compiler of the routed
netlist's model was killed for lack of memory while two other sign-off runs
and two DRC runs shared the machine::

    ERROR gatesim      12 of 13 items passed, 970 s
            error final/build: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus

Every other check passed, and its clock skew figure was still 46.4 ps. A
cluster on a leaf that clocks gates is clocked with the gates, a gate's delay
(about 35 ps) before the flops. Build 6 (192216c) gives clusters leaves of
flops only, and the stage then reads every flop, spares included, between
269.5 and 298.9 ps at SS. Its whole sign-off (run 17) reads a skew of
27.8 ps.

The clock of a touched leaf moved by +1.1 to +8.5 ps at SS and +0.4 to
+3.5 ps at FF at one of its old sinks. The most was on the ``BUFx4`` leaf of
flop group ``spare_g0``, which had two sinks and takes 8.5 um of new wire,
more than the plan's estimate of 5.5 and 2.8 ps. Hold stayed at +14.6 ps.
Between builds 4 and 5 the spares of a kind with several cells were renamed
with an index after an underscore (``spare_c03_nand2_0``).

Build 6 is the one that run 17 rebuilds from a clean checkout. Its spare
check passed, and failed on the bad input (a NAND2 of cluster 3 joined to
the data net of ``u_controller.aligned``)::

    spare cells: 633 in 34 clusters and 3 flop groups
    least margin, control: g_lane[1].u_front_end.good_run[2]$_SDFFE_PP0P_, 16.8 um from its nearest cluster, reach 20.0 um
    least margin, datapath: g_lane[2].u_fifo.fill_data[84]$_DFF_P_, 28.0 um from its nearest cluster, reach 30.0 um
    spare check: PASS
    FAIL spare_c03_nand2_0/A is on _28840_, not on a TIELOx1 of spare_c03

The legalizer moved a spare at most 12.1 um from its first place, a cell of
the controller's flop group, which stands in a dense part of the controller.
Cluster cells moved at most 4.2 um, more than the plan's allowance of
2 um, but the check measures each register's reach after placement, from
the cluster's mean place, and every register is within it. 754 fill
cells gave way to the spares, almost all of them decap.
