Design review
=============

The plan was reviewed before design work, against the requirements and the
plan alone. The reviewers worked concrete cases in ordinary operation, at
limits, errors and mode changes, and against the budgets, and reported only
faults that they could show. A second review of the plan, which ran nothing,
gave row R1, and the check named in its row showed the case on the design. Every finding below is fixed in the
specification. The last column names the bench run, assertion or layout run
that covers it. No requirement was eased.

====  =================================  ========  ==============================  ==================================
id    failing case                       severity  fix                             covered by
====  =================================  ========  ==============================  ==================================
O1    Markers stored in the FIFO cost    serious   Markers are consumed at the     Bench run ``workload``: figure
      one crossbar cycle a period at               write side and set a            ``drain_gbps`` (408.1) and the
      width 2 with three lanes, so P               marker-follows flag in the      width-2 reference model (272.2)
      rows take 1.5P + 1 cycles and                next block's sideband, so       in the same run, and the crossbar
      the drain rate stays under 272               marker rows cost no cycle.      assertion of one take per cycle.
      Gbps.
O2    The drain rate was overstated      minor     The rate is                     Bench run ``workload`` (three
      with two lanes, where a lane-row             min(``CROSSBAR_BLOCKS``, N) x   lanes) and ``two_lanes``.
      of two blocks is taken a cycle.              136 Gbps, measured with three
                                                   lanes.
O3    With a deep head queue the         minor     The figure runs from the read   FIFO and crossbar assertions in
      4-cycle read figure was                      decision register to the        every bench run.
      ill-defined (about d + 9 to                  write into the crossbar's
      the queue's first entry).                    input queue.
O4    One lane-row counter flags valid   minor     Each lane counts its own        Bench run ``workload``, with no
      markers at width 2, where lanes              blocks since its last marker.   marker fault counted by the
      reach the period boundary in                                                 design or the width-2 model.
      different cycles.
O5    Marker-to-row latency depends on   minor     The reference model takes       Latency comparison in every run.
      the crossbar width.                          ``CROSSBAR_BLOCKS`` as a
                                                   parameter. Only the memory
                                                   plan is frozen in it.
L1    Realignment kept stale or gapped   serious   Every realignment flushes       Bench runs ``skew_overflow``,
      FIFO contents (overflow with                 FIFOs, holding registers,       ``lock_thresholds`` and
      ENABLE clear, lock loss on the               reads in flight and head        ``lane_modes``.
      leading lane, a 2 to 3 change                queues, aligns only on markers
      with a stale lane 2 sequence).               written after the flush, and a
                                                   newly active lane re-hunts.
L2    A core reset did not reach         serious   The clock gate wrapper forces   Bench run ``core_reset`` (counters
      registers behind a closed clock              its enable on during its        read back after a mid-traffic
      gate.                                        domain's reset.                 reset) and gate-level simulation.
L3    An APB access overlapping a short  serious   Core reset flag on the APB      Bench runs ``core_reset`` and
      core reset could take effect and             clock, read-data holding        ``apb_reset`` (accesses in
      be answered with an error.                   register outside the core       mid-transfer and in the first
                                                   reset, and the reset handshake  cycle after each reset, and
                                                   of release 1.7: after its       back-to-back writes around
                                                   reset the core takes no         short core resets in release
                                                   request until it has seen the   1.7). Releases 1.1 to 1.6 lack
                                                   flag set and clear, and the     the handshake (rows P1 and P3).
                                                   slice raises one only after
                                                   three clear reads of the flag.
L4    The packer carry survived          serious   Every realignment clears the    Bench run ``two_lanes``
      realignment, shifting every later            packer carry and take           (realignment at each carry phase
      row by two blocks in two-lane                position.                       in two-lane mode).
      mode.
L5    The test-mode constraints left     serious   ``func`` holds the scan inputs  CI placement run and the early
      ports and endpoints                          at 0 by case analysis;          sign-off run in both modes.
      unconstrained.
                                                   ``shift`` holds ``scan_mode``
                                                   at 1 and times ``scan_en`` and
                                                   ``scan_in``.
L6    Reset synchronizers cannot be      minor     Their asynchronously cleared    The scan chain check and the
      scanned in ASAP7.                            stages are the only non-scan    floorplan and scan check in CI.
                                                   registers, listed in the
                                                   specification.
L7    A wrong-lane marker was accepted   minor     The marker's lane number is     Bench run ``marker_faults``
      at alignment with two PHY lanes              checked at the write side; a    (wrong-lane marker and lanes
      crossed.                                     wrong one counts a marker       0 and 1 crossed).
                                                   fault and never aligns.
B1    The drain goal at width 2 had no   serious   With O1, width 2 reaches 272    The width-2 reference model in
      margin while marker rows cost a              Gbps exactly. The goal stays    bench run ``workload`` (272.2
      cycle.                                       at 272.                         Gbps).
B2    Read data cannot run east on M5    minor     Read data runs on M6, and M6    Global route of layout runs 02
      or M7 over the macros.                       straps over the macros take at  and 03 (16% of tracks used, one
                                                   most a third of its tracks.     edge one track over).
B3    A 50 ps SRAM clock lead shrinks    minor     The lead is sized at the fast   Hold at FF on every macro input
      to about 26 ps at FF, leaving no             corner, at least 40 ps.         in the first full layout pass.
      hold slack on the macro inputs.
B4    Sign-off adds ``macro_mw`` on top  minor     ``macro_mw`` adds 1.01 mW to    The IR-drop run of sign-off.
      of the Liberty power, which would            each 64-bit macro only.
      put 117 mW into the IR run.
B5    The input budget was overstated.   minor     About 445 ps from pin to        Input paths at SS in the
                                                   register, so every ``rx_`` bit  placement run.
                                                   is registered beside its pin.
R1    The asynchronously cleared         serious   Two stages without reset        ``check-resets`` on the
      reset synchronizer output drove              follow the cleared stages of    synthesized, placed and final
      synchronous resets, clock gate               each synchronizer, and every    netlists (1,448 endpoints failed
      enables and, through the                     register and clock gate takes   before the fix, none after), and
      core-reset flag, the register                the last one, so the assertion  bench runs ``core_reset`` and
      slice's launch logic. A reset                is aligned to the clock and     ``apb_reset``.
      just before an edge could be                 timed.
      taken by some registers and
      missed by others, so that a row
      could leave with ``row_valid``
      high and part of ``row_data``
      cleared, or a request could rise
      over stale held address and data.
L1    Hold at FF was +4.6 ps, on         serious   A post-route ECO stage pads     Sign-off goal ``hold_slack_ns``
      ``apb_paddr[3]`` into the                    every end under 16 ps at both   of at least 10 ps, and the ECO
      register slice. A top level that             corners and modes on extracted  stage's own floor of 10 ps on its
      times the block flat reads hold              wires, and the block keeps at   extraction (runs, run 06).
      inside it 4 to 6 ps worse, so                least 10 ps of hold.
      the integrator had no margin.
L2    The scan shift and                 moderate  ``make signoff`` runs both on   The own checks of run 06, on the
      reset-from-unknown simulations               the final routed netlist.       netlist after the ECO.
      read the placed and synthesized
      netlists. The clock tree, hold
      repair and ECO changed the
      netlist after them.
L3    The mutant that holds lane 2       moderate  The bench counts every macro    ``make sim-bad-write-enable``
      bank 1's macro write enable at               write and checks it against     applies that mutant to a copy of
      1 survived. It turns every read              the blocks that the FIFO        the RTL and passes only if the
      of that bank into a write of                 accepted.                       bench fails on it.
      stale data, which costs power
      and corrupts data on a macro
      that does not return the old
      word during a write.
L4    The input word and window of       moderate  Every front-end bank of 32      ``make report-gating`` (share and
      lanes 0 and 1 ran on the                     bits or more has its own gate   duty, specification section
      ungated clock, and the block                 on its load enable (RTL after   "Clock gating") and the power
      registers of every lane were                 freeze).                        figure of run 06.
      gated only while the lane was
      idle, although two cycles in
      five carry no word.
L5    The planned size of about          minor     The plan is corrected to about  ``make report-units`` (cells by
      50,000 cells did not match the               32,000 cells as placed, with    unit, specification section
      first synthesis, and no table                a table by unit.                "Cells by unit").
      showed each unit at full size.
H1    The hand-off SDC sourced the       moderate  The hand-off SDC has the port   ``make check-handoff-sdc``, which
      sign-off command's helper, so an             budgets as numbers against a    fails on a copy without the
      integrator could not read it.                reference register.             reference register.
H2    The hand-off views were not        moderate  A check of LEF, Liberty and     ``make check-views`` in ``make
      checked above the block. A view              the withdrawn shape against     signoff``, and ``make
      written with several corners                 the routed layout.              check-views-bad`` (a moved pin
      loaded hides hold at the top.                                                and a two-corner fast view).
I1    The block's own static drop was    serious   The grid was rebuilt from a     Sign-off goal ``ir_drop_pct`` of
      1.76% on VDD, which left the                 diagnosis by layer: M5 straps   at most 1.0, the global route
      router's grid 0.24% (1.6 mV) of              every 2.7 um and M8 straps      stage's analysis of both rails,
      the specification's 2% from its              every 5.4 um. The block keeps   and runs 08 to 10.
      bumps to each copy's M9 pins.                at most 1.0% a rail, and the
                                                   router the other 1.0%.
====  =================================  ========  ==============================  ==================================

Rows L1 to L5 come from a reading of the signed-off RTL, constraints, flow and
run records, rows H1 and H2 from the same reading of the hand-off views, and
row I1 from the share of the drop that integration needs between the two
levels.

The run names above are those of the testbench's plusargs. A row whose run is
not yet in place is listed as open in the README.

Release 1.2 change
------------------

The FILL_MAX change plan was reviewed against the requirements and the plan,
with the interface reference's description of the register, before its RTL
patch was final. The reviewer read the release 1.1 layout and netlist for the
figures and ran no tool. The fixes are in the plan and, for E1, in the
testbench and model patch.

====  =================================  ========  ==============================  ==================================
id    failing case                       severity  fix                             covered by
====  =================================  ========  ==============================  ==================================
E1    The release 1.1 bench lists        serious   The bench and model change is   Bench runs of the patched copy
      0x018 as unmapped and expects                a patch in the ECO folder.      (``make eco-sim``) and the
      ``apb_pslverr`` there, so it                 0x018 is mapped in the model,   sign-off command's bench,
      fails on the patched RTL, and no             and runs test the register,     coverage and mutants on the
      run reads the new register.                  its collisions and each reset.  patched RTL.
E2    The chain that takes the fields    moderate  The ECO writes a new chain      ``make eco-signoff-own``: scan
      grows by 30 flops, while the                 report with the inserted        shift through every chain at
      scan check reads the stitch                  members, and the own checks     its new length, reset from
      step's report of 1,367.                      run on the ECO layout.          unknown, reset alignment and
                                                                                   the targets.
E3    The smallest clock gate driving    moderate  The new gates get the           The sign-off command's clock
      10 flops over about 25 um gives              counters' cell                  slew check on the ECO layout.
      about 85 ps of clock slew at TT,             (``ICGx4_ASAP7_75t_L``), and
      above the 60 ps limit, and no                each field is legalized next
      repair step would see it.                    to its gate.
E4    Hold was repaired before           moderate  Legalize first, repair hold to  The ECO's own hold floor of 10 ps
      legalization, and a first                    16 ps at FF, and time the       after extraction, and the sign-off
      position inside a macro moves a              extracted layout with a floor   goal ``hold_slack_ns``.
      flop 4 um or more afterwards.                of 10 ps.
E5    The frozen table listed no         minor     Removed gates, fill that gave   The sign-off command's ``frozen``
      exception, so ``placement`` and              way and the new gates and       check on the ECO layout.
      ``clock_tree`` fail on the first             flops of the tree are listed,
      removed gate or new sink.                    each with its reason.
E6    The plan said no path crosses a    minor     The plan names the channel      The layout picture of the ECO
      macro row, but the lane 2 paths              between the lane 0 ``hi``       and the router's markers.
      run 44 um down the channel                   macros as the placement area.
      between the lane 0 ``hi``
      macros.
E7    The estimates of hold buffers      minor     60 hold buffers and 350 cells   Sign-off goals ``cells_added``
      (30 for up to two a bit) and of              for the read multiplexer, 580   and ``nets_rerouted`` at twice
      the read multiplexer (330 for                cells added and 1,000 nets      the corrected estimates.
      317 cells plus 30 terms) were                rerouted.
      below their parts.
====  =================================  ========  ==============================  ==================================

Run 11 in runs/ gives the outcome of each: the patched bench passed in the
simulator and in the sign-off command, with coverage and mutants at their
levels (E1); the scan shift check passed through every chain, chain 4 at
1,397 flops, with reset from unknown, reset alignment and the targets (E2);
the clock, slack and goal checks passed, with hold at +15.1 ps at FF (E3,
E4); ``frozen`` passed with every exception matching a change (E5); the
router's detailed route ended with no violation and the layout picture of
the README is drawn from the ECO layout (E6); and the ECO added 442 cells,
removed 216 and rerouted 1,200 nets by the sign-off command's count, within
its goals (E7).

Speed grade
-----------

The speed grade plan was reviewed against the requirements, the plan and the
timing of release 1.2 at 0.800 ns (run 12), before the grade's layout was
final. The reviewer read the reports, the constraints and the RTL, and ran no
tool. Rows S1 to S9 are its findings. Rows S10 to S12 come from a reading of
the plan against release 1.2's figures, and were fixed before the plan was
written. Row S13 comes from a reading of release 1.3's record after its
release, and is fixed for the release of release 1.4. The fixes are in the Speed grade plan and, where named, in the
grade's make file, constraints and sign-off configuration.

====  =================================  ========  ==============================  ==================================
id    failing case                       severity  fix                             covered by
====  =================================  ========  ==============================  ==================================
S1    Only the inputs were said to       moderate  Budgets inside the block of     Sign-off ``slack`` of the grade;
      lose the 141 ps of period, and               203, 302 and 322 ps for         each port group's worst slack in
      the input budget was given as                ``rx_*``, ``row_*`` and         runs 13 and 15.
      322 ps. Every port group loses               ``st_*``, with the binding
      it, and ``rx_lane2_valid`` to                path of each.
      the word gate's enable has
      203 ps.
S2    The budget table had no row for    moderate  Rows for each group, with       ``make fast-size`` (run 12)
      the capture registers into the               their worst slack and failing   reports every group.
      crossbar input registers, the                endpoints from run 12.
      controller (-54.5 ps), the
      crossbar (-35.6 ps) and the
      request crossing (+86.7 ps,
      down from +297.8).
S3    The preamble gave 690 ps for       minor     670 ps on the slip loop,        Run 12.
      logic on the slip loop, which                setup times of 18 to 57 ps,
      loses 15.5 ps to skew, and 9%                and misses stated with the
      of gain where the counter path               10 ps repair margin.
      needs 10.7% at the flow's
      margin.
S4    The slip loop's row quoted         minor     Both slip groups are given,     ``checks/targets.tcl`` per lane
      ``avail`` to ``bad_count``,                  ``avail`` to ``avail`` first.   on the grade's placement and
      which changes only while                                                     final layout (runs 13 and 15).
      locked, when no slip happens.
S5    The check at placement could       moderate  Placement repair may take       ``make fast-ci`` in CI: design
      count no SLVT cell, the grade                SLVT cells, so the count is     check, placement, floorplan and
      was in no CI or sign-off                     real there (2.5% in run 13).    scan check, target check, resets,
      target, CI had no reset check                ``fast-ci`` joins ``make        equivalence and ``--early``.
      for it, and the grade's own                  test`` with a reset check,
      bench runs used 0.941 ns.                    and the simulator runs take
                                                   ``+period_ns=0.800``.
S6    A goal of 0.83% lets the two       minor     The router's share scales by    Sign-off ``ir`` and goal
      levels add to 2.006%: the                    1.25 / 1.0625 to 1.18%, and     ``ir_drop_pct`` of the grade.
      router's share is 1.1765% and                the block's goal is 0.82%.
      the block's 0.8235%.
S7    Release 1.2's drop scaled to the   moderate  The drop is judged at global    Run 13: the global route
      grade is 0.771%, and a new                   route and in the first          stage's solution and the first
      placement moved the drop by 8%               sign-off run, with the grid     sign-off run's ``ir``.
      on one grid, which would give                of run 09 with denser M7 as
      0.832%.                                      the fallback.
S8    The plan said the crossing         minor     The plan gives both sets of     Sign-off ``sdc`` and
      bounds follow the period; they               bounds and why the shared       ``exceptions`` of the grade.
      are typed in, and the shared                 ``shift`` bounds stand.
      ``shift`` constraints keep 941
      and 1,411 ps.
S9    The plan quoted 219 hold           minor     702 cells, 0.86% of cell        Hold buffer share in
      buffers for the release, which               area.                           ``checks/targets.tcl``.
      is what one ECO stage added.
S10   A period of 0.800 ns given as a    serious   The grade's design file gives   The grade's ``design`` and
      plusarg of a 0.941 ns design                 ``core_clk`` 0.800 ns, and the  bench checks, and a drain of
      file fails either the design                 plusargs stay release 1.2's.    480 Gbps (run 13).
      check or the drain goal and the
      power check.
S11   The block's share of the drop      serious   Derived at the grade's current  Goal ``ir_drop_pct`` of 0.82%
      was the 1.0% given for release               (S6).                           in the grade's sign-off.
      1.2's 111 mA; at 130 mA the
      router's part grows.
S12   A grade patch in the ECO folder    serious   The grade's patches and make    ``make releases`` with
      would be applied to release                  file live in ``fast/``.         ``record`` equal (run 15).
      1.2's copy, change its netlist,
      frozen list and figures, and
      run in its CI bench.
S13   The grade's outline, pins and      moderate  The grade's configuration       Sign-off ``frozen`` of the grade
      macro places were said to equal              keeps ``ports``, ``pins``,      and ``make fast-check-macros``,
      release 1.2's, but the                       ``pin_order`` and ``outline``   which fails on a moved macro, in
      comparison was an unkept Python              against release 1.2's final     run 17.
      session, so no check holds them.             DEF, and the floorplan check
                                                   compares the macros' places
                                                   with release 1.2's.
====  =================================  ========  ==============================  ==================================

Release 1.4 spare cells
-----------------------

The spare cell plan was reviewed against the requirements and release 1.2's
layout, netlist, parasitics and Liberty, before the spare stage was final.
The reviewer worked a one-bit register change and a lock-counter fix through
the nearest spares with their own scripts and ran no place-and-route,
timing or sign-off tool. Rows P1 to P9 are its findings. Rows P10 to P12
come from a reading of the plan against the sign-off command's rules and
release 1.2's files, and were taken into the plan before it was reviewed.

====  =================================  ========  ==============================  ==================================
id    failing case                       severity  fix                             covered by
====  =================================  ========  ==============================  ==================================
P1    The reach formula took a 20 ps     serious   The reach comes from a trial    ``make spare-layout``: the trial's
      input slew and no derate, and                on release 1.2's database, a    table and each register's reach
      gave 23.1 um. With the slow                  spare on the five least-slack   (run 16). The spare check holds
      edges at the end of the wires                control registers at 0 to       every register to it.
      and the 5% derate a detour at                40 um, and each register gets
      23.1 um adds 98 to 111 ps                    its own reach from its slack,
      against the 63.7 ps budget.                  12.0 um at the least.
P2    One gate of each kind a cluster    serious   Clusters of 15 cells with two   The spare check's count by type
      cannot build a 6-bit compare                 NAND2, NOR2 and XOR2, and       and set (run 16).
      within reach of lane 2's                     groups with a clear gate and
      ``bad_count``, and a field with              a read select a bit.
      a clear and read-back needs
      about five cells a bit, not
      one or two.
P3    The change procedure named         serious   A change is a netlist patch     The plan, section "How a change
      ``eco/cones.py``, which needs a              on spare cells, proved by the   in metal alone is made". No
      new register and copies whole                equivalence check against the   change is made in release 1.4.
      input cones (324 cells for                   patched RTL.
      ``locked``) with cell types that
      no spare has.
P4    An inverter on a flop's data and   moderate  The reset-value row takes a     The plan's table. No change is
      output paths does not change its             NAND2 or NOR2 with the clear.   made in release 1.4.
      reset value, since the core
      flops reset through their data
      input.
P5    A group flop put on a chain gets   moderate  The change joins the group      The plan's procedure, step 3.
      no clock in shift mode, because              gate's test enable to the       The scan shift check of the
      its gate's test enable stays                 scan enable with the flops'.    changed release.
      tied low.
P6    The groups sat at the mean of      moderate  Groups over the west and east   The spare stage's report of group
      the control registers, 31 to                 halves of the response          places (run 16).
      33 um from some fields, and the              registers, where a field is
      check held only clusters.                    read back, and one over the
                                                   controller. The plan says a
                                                   far field uses cluster flops.
P7    The fill is 7,856 um2 of decap     minor     The plan says the spares take   Sign-off ``ir`` and the spare
      in 8,280, and a group takes                  decap's place and gives the     stage's count of fill that gave
      about a third of the free sites              group's share.                  way (run 16).
      of its windows, not 3%.
P8    The leaf load left out the FF      minor     Up to 4.4 fF, 5.5 ps at SS      The stage's clock arrival change
      pin capacitance and the M5                   and 2.8 ps at FF on a           on every touched leaf, and
      wire: up to 4.4 fF and 2.8 ps at             ``BUFx4``.                      sign-off hold (run 16).
      FF, not 3.8 fF and 2.3 ps.
P9    The floorplan check fails on a     minor     None. The floorplan check       The spare check holds every
      spare flop, which is on no chain             runs on placement, before the   spare's scan input and enable to
      and whose scan enable is tied.               spares, and never on release    its tie (run 16).
                                                   1.4.
P10   A spare flop or clock gate with    serious   Spares are clocked from their   Sign-off ``constrained``,
      a tied clock pin fails                       nearest leaf, excepted from     ``slack`` and ``frozen`` of
      ``constrained``, which lists                 ``clock_tree`` by name, and     release 1.4, and hold of at
      every register clock pin that no             the group gates pass the        least 10 ps at FF (run 16).
      clock reaches.                               clock.
P11   One flop a cluster cannot build    serious   Flop groups of 12 under one     The spare check's count by type
      a field, and release 1.2's field             gate beside the response        and set (run 16).
      was 10 flops within about 25 um              registers and the controller.
      of one gate.
P12   A later release's patch in eco/    serious   Release 1.2's make file names   ``make releases`` and ``make
      would be applied to release                  its two patches, and release    fast-signoff`` with ``record``
      1.2 by pattern, change its                   1.4 has none.                   equal (run 17).
      netlist, frozen list and record,
      and enter the grade.
====  =================================  ========  ==============================  ==================================

Release 1.5 lock loss change
----------------------------

The lock loss change plan was reviewed against the requirements, the
interface reference and release 1.4's netlist, DEF, chain report and
Liberty, before the stage was final, and against the reports of a first
build of the stage. The reviewer traced every net that the plan finds, with
its polarity, drove the plan's gates from the netlist's own nets against the
patched RTL with 4,096 random vectors a lane, and checked the scan join, with
its own scripts. It ran no layout, timing or sign-off tool. Rows M2 to M7
are its findings. Row M1 comes from a reading of the change against release
1.4's files and was taken into the plan before it was reviewed.

====  =================================  ========  ==============================  ==================================
id    failing case                       severity  fix                             covered by
====  =================================  ========  ==============================  ==================================
M1    A used spare flop could be         serious   Each flop joins the             ``make metal-check-scan``: the
      stitched into chain 7, the                   ``core_clk`` chain of its       floorplan and scan check on the
      ``apb_pclk`` chain, since the                nearest release scan flop,      final layout finds no chain that
      flop group over the response                 after it, never at a chain's    mixes clocks, and fails on a copy
      registers shares its strip with              end and never on chain 7.       with a new flop on an
      the register slice. The shift                                                ``apb_pclk`` leaf. The scan shift
      constraints time both clocks                                                 check through all eight chains
      together, so such a link would                                               (run 18).
      be timed as in phase and would
      race on the tester.
M2    The stage's own report read        moderate  That end is the input port      Sign-off ``slack`` and the hold
      8.4 ps of hold at FF for the                 ``rx_lane2_data[23]``, which    goal of 10 ps at FF (run 18).
      block, below the goal, and the               the same session reads at
      plan's hold fix covered only the             8.4 ps on release 1.4's
      scan links.                                  database too. The plan now
                                                   gives it, and any end of the
                                                   change or release end that
                                                   sign-off reads under the goal
                                                   takes a spare ``BUFx2``.
M3    The write path was planned at      moderate  The state gates take spares     Sign-off ``slack`` (run 18); the
      about 100 um and several hundred             before the read OR, the data    stage's report of the new ends.
      ps of slack. Routed, lane 2's                inverter is a group NAND2
      new wire was 217.7 um and its                with its inputs joined, and
      slack 108.8 ps, since the read               each group gate is the one
      path had taken the nearest                   nearest its flop. Lane 2's
      inverters.                                   slack rose to 131.6 ps in the
                                                   stage.
M4    Release nets gain wire and their   minor     The plan names the nets, and    Sign-off ``slack`` (run 18).
      drivers slow down: ``event_n``               the block's least setup slack
      of lane 1 from 18.9 to 44.3 um               at SS stays at 73.5 ps in the
      (about 35 ps more at SS) and                 stage.
      ``wdata_n`` of bit 10 from 0.5
      to 26.7 um (about 41 ps).
M5    Counts were wrong: nine tie-low    minor     The counts are taken from the   The spare check's count of spares
      nets changed, not seven, so the              stage's report: 55 nets, 28     left by type (run 18).
      parts did not add to 57, and the             of them the release's, and 526
      spares left were not 600.                    spares left with the 80 ties.
M6    The plan said that                 minor     Reworded: two inverters from    The stage stops if the count from
      ``request_write_n`` comes from               the ``QN`` of                   ``QN`` is odd.
      ``request_write`` through an                 ``request_write``.
      even count of inverters. From
      the register's value it is
      three.
M7    The plan cited run 18, which had   minor     Run 18's record is written.     runs/, run 18.
      no record.
====  =================================  ========  ==============================  ==================================

Release 1.6 compact derivative
------------------------------

The compact derivative's plan was reviewed against the requirements and the
plan, with release 1.5's floorplan, flow settings, unit areas, spare stage
and drop figures. Rows C1 to C5 were raised before the plan was written and
are fixed in it. A second reviewer, with no part in the plan, then worked the
written plan against the level's first floorplan, placement, clock tree and
global route without spares, with its own scripts and the region script, and
ran no sign-off tool. Rows C6 to C11 are its findings.

====  =================================  ========  ==============================  ==================================
id    failing case                       severity  fix                             covered by
====  =================================  ========  ==============================  ==================================
C1    Rounding the core to the nearest   serious   Width and height are rounded    The floorplan check's floor of
      site and row gives 69.94% for                down to whole sites and rows:   70.0% on the placed level, with
      release 1.0's count, under the               128.952 x 167.4 um of core,     a bad input two rows taller
      70.0% that the floorplan check               70.1%, and 22,231 um2 of die.   (69.90%), and the ``die_area_um2``
      asks for.                                                                    goal (runs 19 and 20).
C2    The crossbar side (about 2,390     serious   The channels narrow from 8.64   The budget table in the Compact
      um2 with scan flip-flops and row             to 5.4 um, which widens the     derivative document, and the
      port buffers) does not fit the               column to 22.7 um, and every    density by region at placement,
      about 2,160 um2 east of the                  region is budgeted with scan,   global route and the final
      release's rows, and a strip                  tree, repair and spare area.    layout (run 19).
      cannot also take a third of the
      head queues.
C3    A spare's reach cannot come from   serious   The reach and the registers'    The spare check on the final
      placement timing, which has                  slacks come from a routed       layout against each register's
      ideal clocks and no repair (a                trial of the same placement     reach from the final routed
      spare adds about 30 ps at no                 without spares.                 timing, with its bad input (run
      distance).                                                                   20).
C4    The spare stage picks clock        serious   A mode of the stage and check   The spare check in that mode and
      leaves among tree nets, so                   for use before the tree:        its bad input, a group flop moved
      before the tree it stops, and                spares join ``core_clk``, and   onto a leaf that its gate does
      the check would fail group                   the check accepts tree          not reach; clock skew on the
      flops behind the tree's                      buffers between a group gate    final layout (run 20).
      buffers.                                     and its flip-flops.
C5    With six VSS pins in place of      serious   The split is derived again:     Sign-off goal ``ir_drop_pct`` of
      seven, each carries 18.5 mA                  0.83% for the block, the        0.83% (run 20).
      against 15.9 mA, so the router's             level's drop goal.
      part grows to about 1.17% and a
      block at 1.0% would let the sum
      reach 2.17%.
C6    Five of the nine channels were     moderate  The lo and hi channels are      Density by region at global route
      above 70% at global route, up to             budgeted at their measured      and on the final layout (runs 19
      74.9%, since the plan gave them              72 to 75%. Wider channels with  and 20), global route overflow
      no tree or repair cells and the              the pairs' halos overlapping    and router markers.
      64-bit pairs need more logic                 were tried (run 19): the
      than the sideband pairs.                     placer filled them to the same
                                                   74.7%, and the VSS drop rose,
                                                   so the 5.4 um channels stay.
                                                   Global route has no overflow
                                                   and routing no marker.
C7    A placement density of 0.70 is     moderate  The setting stays. Regions are  Density by region at placement,
      not a region cap, and the                    judged by measured density at   global route and the final layout;
      placer's cells grow by 8.7% up to            placement, global route and     the placer's final overflow,
      global route, so "matches the                the final layout, not by the    0.0987 (run 19).
      highest region" is not a reason.             setting.
C8    The trial's global route read      moderate  The M5 straps move by half      The flow's drop at global route
      VSS 1.02%: a VSS M5 strap fell on            their pitch (offset 1.65 um),   (0.82% VDD, 0.79% VSS) and the
      the row ends of the sideband                 which clears the row ends.      sign-off goal ``ir_drop_pct``
      channels, where the taps blocked             The straps that then cross a    (run 20).
      its vias.                                    sideband macro's edge lose 330
                                                   M4-to-M5 vias, listed in the
                                                   run record.
C9    The spare cover never ends when    moderate  A register whose reach is       Not run: the trial's least slack
      a register's reach is under the              within the allowance takes a    is 76.5 ps, so no register is in
      placing allowance (slack under               site of its own.                that case. The reviewer's own
      about 45 ps), because its radius                                             script showed the hang.
      is negative.
C10   The split scales the router's      minor     The 0.83% is kept as a bound    The integration notes' supply
      part by the current of a VSS pin,            that errs on the safe side,     section.
      but VDD's pins already carried               and the integration notes ask
      18.5 mA each at 1.0%, so the                 the router's owner to confirm
      rule is not consistent.                      its figure for six VSS pins.
C11   Scan enable pins exceed the        moderate  Release 1.1's tree stage shows  Sign-off's slew check on the final
      320 ps slew limit at placement               the same, and the release's     layout (run 20).
      and after the tree (up to 414                route stages repair them. The
      ps), and the scan enable tree is             final layout is judged by
      kept from repair.                            sign-off.
====  =================================  ========  ==============================  ==================================

Release 1.7 register path change
--------------------------------

Rows P1 and P2 are the faults that the change mends, each shown by a case in
the simulator on release 1.6's RTL. The Register path change plan was then
reviewed against the requirements and the plan by a reviewer with no part in
it, who worked the cases by hand and in a model of its own and ran no design
tool. Rows P3 to P10 are its findings.

====  =================================  ========  ==============================  ==================================
id    failing case                       severity  fix                             covered by
====  =================================  ========  ==============================  ==================================
P1    Back-to-back writes with a core    serious   After its reset the core takes  Bench run ``core_reset``: the
      reset of 200 to 500 ps, 0.3 to 2             no request until it has seen    writes around short core resets
      ns into the second transfer's                the core-reset flag set and     at several lengths and offsets,
      access phase: the core, out of               then clear again.               each register read back; it fails
      reset before the slice sees the                                              on release 1.6's RTL (run 21).
      flag, performs the write, which
      then ends with ``apb_pslverr``.
P2    A second write of ``INJECT`` in    minor     ``ARM`` clears in the accept    Bench run ``registers_parity``:
      the cycle in which the armed                 cycle, where a write already    the re-arm in the accept cycle,
      block is accepted is cleared by              wins.                           parity errors counted; it fails
      the FIFO's late done pulse, so                                               on release 1.6's RTL (run 21).
      one corruption is lost.
P3    Two core resets of 300 ps, 30 ns   serious   The slice raises a request      Bench run ``core_reset``: writes
      apart: the second clears the                 only after the flag has read    between two 300 ps core resets 26
      flag's first stages after the                clear at three ``apb_pclk``     to 37.5 ns apart; it fails on a
      first release has reached stage              edges in a row.                 slice with one clear read
                                                                                   (``make compact-sim-bad-slice``,
                                                                                   run 21).
      3, so the flag reads clear for
      one or two edges, the core
      becomes ready, and a write is
      performed and ended with
      ``apb_pslverr``.
P4    In ``scan_mode`` a core reset      minor     None in the design: the tester  Specification, section "Test
      pulse that spans a ``core_clk``              drives both resets in           modes", states the limit.
      edge but no ``apb_pclk`` edge                ``scan_mode``. The
      leaves a high request not new,               specification limits the
      so the transfer never ends.                  handshake to a reset that
                                                   spans an edge of both clocks.
P5    A core reset overlapping an APB    minor     The interface reference gives   None beyond the existing
      reset: the row for a transfer                the row for an APB reset alone  ``apb_reset`` and ``core_reset``
      after an APB reset promised a                and one for both.               runs, which reset one domain at a
      normal end, but the flag can                                                 time.
      still be set.
P6    The plan gave 20 to 30 ns for      minor     10 to 30 ns.                    The plan.
      two or three ``apb_pclk`` edges.
P7    With ``apb_pclk`` above about 266  minor     The sentence is removed. A      None: the design runs the APB
      MHz the slice can raise a                    request that arrives before     clock at 100 MHz.
      request before the core is                   the core is ready is held and
      ready, which the specification               taken once it is.
      denied.
P8    A write of ``LANE`` alone in the   minor     A write wins over the clear in  Bench run ``registers_parity``: a
      accept cycle: its outcome was                each byte that it writes, so    write of ``LANE`` alone in the
      not given.                                   ``ARM`` clears.                 release sweep (run 21).
P9    A block offered in a flush cycle:  minor     It is not accepted, so ``ARM``  The interface reference,
      whether it clears ``ARM`` was                stays set.                      ``INJECT``. Not in the bench.
      not given.
P10   The plan's term ``block_accept &   minor     The plan says that each lane's  Bench run ``registers_parity``
      inject_arm`` selected no lane,               arm bit is set only for the     (``LANE`` of 3 arms nothing).
      and ``LANE`` of 3 as an index                lane that ``LANE`` names.
      could differ between RTL and
      netlist.
====  =================================  ========  ==============================  ==================================
