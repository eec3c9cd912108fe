DRC draws on the speed grade
============================

The sign-off command runs the DRC deck on 57 of the die's 285 windows of
10 um, which it draws anew with each seed. The speed grade's GDS of run 13
(the same DEF as the release's clean build, byte for byte, the GDS differing
only in its dates) was therefore checked again with DRC alone for seeds 1 to
6, taken in order from 1 as ``FAST_DRC_SEEDS`` gives them (``make
fast-drc-seeds``, ``signoff run signoff/lane_aggregator_fast.toml --only drc
--seed N -j 4``). No seed was picked or screened. The runs took 6 to 11
minutes each, beside other runs.

=====================  ======  =======================  ==================
run                    result  judged markers           stock markers
=====================  ======  =======================  ==================
sign-off run, run 13   PASS    0                        49,469 in 16 rules
seed 1                 PASS    0                        51,770 in 15 rules
seed 2                 PASS    0                        50,008 in 16 rules
seed 3                 PASS    0                        49,984 in 16 rules
seed 4                 PASS    0                        50,630 in 16 rules
seed 5                 PASS    0                        50,225 in 16 rules
seed 6                 PASS    0                        51,273 in 16 rules
=====================  ======  =======================  ==================

``make fast-drc-windows`` counts the windows that the seven runs drew, from
the marker shapes in each window file, against the die (``#`` drawn, ``.``
not drawn, north at the top)::

    drawn: 145 of 285 windows in 7 runs, 51% of the die
      180 um  ..######..#....
      170 um  ..######.......
      160 um  .......#.#.....
      150 um  ..#...#..##....
      140 um  .....##..#.#.#.
      130 um  .........#..###
      120 um  .##############
      110 um  #######.#######
      100 um  ..#..##..##.###
       90 um  .#.......#..###
       80 um  ..#..##..#..###
       70 um  ..#..##..######
       60 um  ###############
       50 um  .##############
       40 um  #.#..##..#..###
       30 um  ..#.#.#.#...##.
       20 um  ..#..#...#...#.
       10 um  ..#..##..###...
        0 um  ....#######....
    drc windows: OPEN, 140 windows not drawn

The draws favour the strips above each macro row (y 50 to 70, 110 to 130 um)
and the crossbar column, and leave most windows over the macros and the
strip above lane 2 undrawn. The windows over the macros hold only the
macros' LEF abstracts, the straps and the wires that cross them. The draw
also depends on the layout: release 1.2's sign-off run drew 53 of the same 57
windows as this one.

140 windows, about half of the die, were not checked by the DRC deck on the
grade's GDS. The count is a listed open item: ``make fast-drc-windows`` fails
while a window is undrawn. More seeds would cover more, at about 7 minutes
each on 4 cores, and were not run.
