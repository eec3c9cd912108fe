Runs
====

Each run that decided something has a record in this folder. Slack figures
are at SS for setup and FF for hold in ``func`` mode, in ps. Figures that rest
on the macros' typical-only Liberty are estimates.

===  ==========================  =======  ============  =====  =====  =====  ========  =====  =============
run  what                        commit   stage         WNS    TNS    hold   overflow  DRC    cell area um2
===  ==========================  =======  ============  =====  =====  =====  ========  =====  =============
01   trial synthesis, width 2    45b2a05  synthesis     -14.8  n/a    n/a    n/a       n/a    4,368
01   trial synthesis, width 3    45b2a05  synthesis     -7.7   -34.1  n/a    n/a       n/a    4,369
02   first layout to GDS         6ef42e4  routed        +80.3  0      +7.9   1 track   0      5,688
03   whole sign-off, FAIL        9d2d079  sign-off      +78.0  0      +10.0  1 track   0      5,673
03   whole sign-off, PASS        78ddc8e  sign-off      +78.0  0      +10.0  1 track   0      5,673
03   whole sign-off, no record   a61f1d6  sign-off      +78.0  0      +10.0  1 track   0      5,673
03   whole sign-off              d1fe1a5  sign-off      +78.0  0      +10.0  1 track   0      5,673
04   reset alignment, flow       8b88c0f  routed        +78.2  0      +5.4   0         0      5,712
05   whole sign-off, RTL freeze  dcd8ca6  sign-off      +87.0  0      +4.6   0         0      5,712
05   DRC alone, seeds 2 to 6     dcd8ca6  sign-off      n/a    n/a    n/a    n/a       0      5,712
05   whole sign-off, repeat      26daa96  sign-off      +87.0  0      +4.6   0         0      5,712
06   gating and ECO, sign-off    fc5b78b  sign-off      +72.8  0      +14.1  0         0      5,697
07   release 1.0                 5509525  sign-off      +72.8  0      +14.1  0         0      5,697
08   IR diagnosis, release 1.0   bc28c89  sign-off      +72.8  0      +14.1  0         0      5,697
09   release 1.0 grid            bc28c89  global route  +53.3  0      +10.0  0         n/a    5,684
09   grid G1                     bc28c89  global route  +66.4  0      +10.0  0         n/a    5,683
09   grid G3                     bc28c89  global route  +64.9  0      +9.9   0         n/a    5,682
09   grid G4                     bc28c89  global route  +80.4  0      +10.1  0         n/a    5,682
09   grid G1, sign-off in part   1a09e52  routed        +85.3  0      +15.1  0         n/a    5,694
10   whole sign-off, --record    1a09e52  sign-off      +85.3  0      +15.1  0         0      5,694
10   release 1.1                 1c8c86f  sign-off      +85.3  0      +15.1  0         0      5,694
10   DRC alone, seeds 2 to 6     1c8c86f  sign-off      n/a    n/a    n/a    n/a       0      5,694
11   release 1.1 rebuilt         a95d0db  sign-off      +85.3  0      +15.1  0         0      5,694
11   release 1.2 ECO, --record   a95d0db  sign-off      +84.8  0      +15.1  n/a       0      5,722
11   release 1.1 rebuilt         98f8d0b  sign-off      +85.3  0      +15.1  0         0      5,694
11   release 1.2                 98f8d0b  sign-off      +84.8  0      +15.1  n/a       0      5,722
11   DRC alone, 19 seeds         98f8d0b  sign-off      n/a    n/a    n/a    n/a       0      5,722
12   release 1.2 at 0.800 ns     bb7b499  routed        -67.3  -7430  met    n/a       n/a    5,722
13   grade, global route         bb7b499  global route  +39.2  0      +9.1   1 track   n/a    n/a
13   grade, ECO stage            bb7b499  routed        +46.3  0      +16.0  1 track   0      5,733
13   grade, sign-off             bb7b499  sign-off      +60.0  0      +13.0  1 track   0      5,733
14   grade, DRC alone, 6 seeds   bb7b499  sign-off      n/a    n/a    n/a    n/a       0      5,733
15   release 1.1 rebuilt         b05a5bb  sign-off      +85.3  0      +15.1  0         0      5,694
15   release 1.2 rebuilt         b05a5bb  sign-off      +84.8  0      +15.1  n/a       0      5,722
15   release 1.3                 b05a5bb  sign-off      +60.0  0      +13.0  1 track   0      5,733
16   spare stage, build 1        work     routed        +70.1  0      +13.2  n/a       0      5,782
16   spare stage, build 3        work     routed        +67.2  0      +14.6  n/a       0      5,810
16   spare stage, build 4        work     sign-off      +84.5  0      +14.1  n/a       0      5,810
16   build 5, gatesim killed     a17821d  sign-off      +84.5  0      +14.1  n/a       0      5,810
17   release 1.4, --record       192216c  sign-off      +84.5  0      +14.1  n/a       0      5,810
17   release 1.1 rebuilt         a17821d  sign-off      +85.3  0      +15.1  0         0      5,694
17   release 1.2 rebuilt         a17821d  sign-off      +84.8  0      +15.1  n/a       0      5,722
17   release 1.3 rebuilt         a17821d  sign-off      +60.0  0      +13.0  1 track   0      5,733
17   release 1.4                 213c704  sign-off      +84.5  0      +14.1  n/a       0      5,810
17   1.4, DRC alone, 30 seeds    213c704  sign-off      n/a    n/a    n/a    n/a       0      5,810
18   change stage, build 1       e17c4ea  routed        +73.0  0      +8.4   n/a       0      5,810
18   build 1, sign-off in part   e17c4ea  sign-off      +84.5  0      +11.7  n/a       n/a    5,810
18   change stage, build 2       f876991  routed        +73.5  0      +8.4   n/a       0      5,810
18   release 1.1 rebuilt         b8ba582  sign-off      +85.3  0      +15.1  0         0      5,694
18   release 1.2 rebuilt         b8ba582  sign-off      +84.8  0      +15.1  n/a       0      5,722
18   release 1.3 rebuilt         b8ba582  sign-off      +60.0  0      +13.0  1 track   0      5,733
18   release 1.4 rebuilt         b8ba582  sign-off      +84.5  0      +14.1  n/a       0      5,810
18   1.5, no synthesis, FAIL     28e18c1  sign-off      +84.5  0      +11.5  n/a       0      5,810
18   release 1.5, --record       a140e7f  sign-off      +84.5  0      +11.5  n/a       0      5,810
18   release 1.5                 4d397f4  sign-off      +84.5  0      +11.5  n/a       0      5,810
18   1.5, DRC alone, 27 seeds    work     sign-off      n/a    n/a    n/a    n/a       0      5,810
19   1.6, first floorplan        10a63f5  global route  +66.4  0      +10.1  0         n/a    5,862
19   1.6, macros 1.08 um east    work     global route  +76.7  0      +10.0  0         n/a    n/a
19   1.6, M5 offset 1.65 um      work     global route  +59.9  0      +10.0  0         n/a    5,885
19   1.6, 5.94 um channels       work     global route  +59.4  0      +8.5   0         n/a    n/a
19   1.6, trial without spares   ece3e50  routed        +76.5  0      +10.2  n/a       0      5,896
20   1.6, first build to GDS     ece3e50  routed        +79.7  0      +15.8  n/a       0      5,950
20   1.6, sign-off, no record    ece3e50  sign-off      +92.6  0      +14.7  n/a       0      5,835
20   release 1.1 rebuilt         ca87685  sign-off      +85.3  0      +15.1  0         0      5,694
20   release 1.2 rebuilt         ca87685  sign-off      +84.8  0      +15.1  n/a       0      5,722
20   release 1.3 rebuilt         ca87685  sign-off      +60.0  0      +13.0  1 track   0      5,733
20   release 1.4 rebuilt         ca87685  sign-off      +84.5  0      +14.1  n/a       0      5,810
20   release 1.5 rebuilt         ca87685  sign-off      +84.5  0      +11.5  n/a       0      5,810
20   1.6, --record, no rule      61ddbe4  none          n/a    n/a    n/a    n/a       n/a    n/a
20   1.6, --record, ERROR        ce55588  sign-off      +92.6  0      +14.7  n/a       0      5,835
20   1.6, --record               ce55588  sign-off      +92.6  0      +14.7  n/a       0      5,835
20   release 1.6                 1b00992  sign-off      +92.6  0      +14.7  n/a       0      5,835
20   1.6, DRC alone, 36 seeds    work     sign-off      n/a    n/a    n/a    n/a       0      5,835
21   1.7, flag unconstrained     work     routed        -244   -244   +16.1  n/a       0      n/a
21   1.7, flag constrained       work     routed        +67.5  0      +16.0  n/a       0      n/a
21   1.7, timing groups          work     sign-off      +72.2  0      +13.0  n/a       n/a    n/a
21   1.7, spares on level SDC    work     routed        +73.9  0      +16.0  n/a       0      n/a
21   1.7, three clear reads      e92fb05  routed        +79.0  0      +16.0  n/a       0      5,847
21   1.7, --record, time-out     6e0b7e8  sign-off      n/a    n/a    n/a    n/a       0      5,847
21   1.7, --record, stopped      37a1e2d  sign-off      +87.9  0      +14.5  n/a       0      5,847
22   1.8, --record               2ddebb5  sign-off      +87.9  0      +14.5  n/a       0      5,847
22   release 1.8                 deffa28  sign-off      +87.9  0      +14.5  n/a       0      5,847
22   1.8, DRC alone, 12 seeds    deffa28  sign-off      n/a    n/a    n/a    n/a       0      5,847
===  ==========================  =======  ============  =====  =====  =====  ========  =====  =============

Synthesis slack is by ideal clocks and fan-out wires before repair. Rows of
run 16 marked work were built from the working tree before the spare stage
was committed, and their routed rows give the spare stage's own slack on
its extraction, which read +73.7 ps and +15.8 ps on release 1.2. The rows
of runs 12 to 14 and of release 1.3 are at 0.800 ns: run 12 times release
1.2's layout with the speed grade's constraints, and runs 13 and 14 are the
speed grade's own layout. The routed rows of run 18 give the change stage's
own slack, whose hold of +8.4 ps lies at an input port that the same script
reads alike on release 1.4, and its DRC row ran on a working build whose DEF
equals the release's byte for byte. The run
11 rows of release 1.2 are the ECO layout. Its incremental global route
prints no overflow figure, so that column is n/a; its detailed route ended
with no violation. Cell area excludes the 10,534 um2 of macros. Global route figures are the stage's own,
on estimated wires. The global route rows of run 09 were built at bc28c89,
the grids G1, G3 and G4 with the settings that run 09 names changed.

RTL freeze
----------

The RTL was frozen at commit 8b88c0f, with the outline below, which the
sign-off goals hold. An RTL change after the freeze names its reason from a
report, a review or a failing test in its commit message. One followed: the
clock gates of the lane front ends (commit 1e93631, Design review, row L4),
which left the outline as it was. Release 1.2 changes the RTL
only by the patch in eco/, applied to a copy in the build folder, and
releases 1.3 and 1.4 use that copy as it is. Release 1.5 adds its own RTL
patch in eco/, applied after release 1.2's to a copy of its own.

=========================  ====================================
item                       value
=========================  ====================================
die                        146.286 x 189.540 um, 27,727.0 um2
core                       144.126 x 187.380 um, 27,006.3 um2
starting utilization       56.0% of the core, macros included
=========================  ====================================
