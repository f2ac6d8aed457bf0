.. ===========================================================================
.. README.rst   Table of runs
.. ===========================================================================

====
Runs
====

Each run that decided something has a record in this folder. The figures
are at the slow corner with 5% derates and 25 ps of setup uncertainty,
from the commit that each record names. Hold is at the fast corner. DRC
is the router's violation count for routed runs and the sign-off deck's
verdict for sign-off rows (run 05: 145,384 markers in three rules). The
routed rows of runs 07 and 08 give the flow's own slack after the ECO
stage. The ECO rows of run 09 are on run 08's rebuilt layout; its
sign-off row is that of the whole run, whose frozen check failed on the
layer list and passed once that was corrected (run 09, section 4). Rows marked 888 are the 1.125 GHz
grade's levels at 888 ps. The first two rows of run 11 time release
1.1's layout at 888 ps with the project's own timing, the routed rows of
run 11 give the flow's own slack, and its try 1 tile failed the sign-off's
die-area goal. Run 12's sign-off of the grade's top was run again alone
after the first was ended by the out-of-memory killer, and the sign-off
of ``ithaca_fpa`` (release 1.0's top) in run 12 was ended the same way
and not run again. Rows marked "tags" are the record-tag ECO levels of
run 13 (build 8): ECO rows give the project's own timing of the ECO
stage on its own extraction, and the ECO draws no DRC deck of its own, so
0 there is the router's count. Run 14 is the clean run of all seven
levels, whose second lane was stopped after every sign-off had passed
("cl" is clean); its DRC column is the sign-off deck's verdict on the
first draw. Run 15 is the clean run of the seven levels in one piece, with
the same figures as run 14. Run 16 lays out both grades' tops again with
the ring-value repair; its routed rows give the flow's own slack after
the ECO stage, and its sign-off rows come from ``make signoff-lanes`` on
those layouts. Run 17 is the clean run of release 1.2.1 with the release
bars at every level; its layouts equal run 16's byte for byte. Run 18
lays out both grades' tops again with the synchronizer-order mend, from
an empty build folder; its routed rows give the flow's own slack after
the ECO stage, and its sign-off rows the sign-off's slack check alone.
Run 19 is release 1.2.2's ``make signoff-lanes`` with the release bars on
run 18's layouts. Run 20 lays out both grades again with the copy after ``rst_n``
mended; its routed rows give the flow's own slack after the ECO stage,
and its record rows the sign-off's slack from the runs that renewed the
record. Run 21 is release 1.2.3's one ``make signoff`` with the release
bars in a fresh clone with an empty build folder; its layouts equal run
20's byte for byte. Run 22 lays out both grades' tops again with one
acknowledge for each shadow; its routed rows give the flow's own slack
after the ECO stage at its old hold margin of 3 ps, its record rows the
sign-off's slack from the runs that renewed the record, and its last row
the sign-off's slack of the grade's top after the ECO at 8 ps. Run 23 is
release 1.2.4's one ``make signoff`` with the release bars in a fresh
clone with an empty build folder; its final DEFs equal run 22's byte for
byte.

The runs are listed in the following table.

===  ==========================  ===========  ========  =========  ========  ========  =====  ===========
Run  Level and stage             Commit       WNS ps    TNS ns     Hold ps   Overflow  DRC    Area um^2
===  ==========================  ===========  ========  =========  ========  ========  =====  ===========
01   both, synthesis             af35561      -59/-100  n/a        n/a       n/a       n/a    4,603/30,991
02   tile, placement             8dcab76      +7.9      0          +21       0         n/a    5,237
02   top, placement              8dcab76      -30.4     -0.461     +16       0.1%      n/a    9,998
03   tile, routed                4fe0b4c      +30.8     0          +7.5      0         0      5,400
03   top, routed                 4fe0b4c      +62.6     0          +9.8      16 tr.    0      n/a
04   tile, routed                eac93a3      +25.5     0          +6.7      1 edge    0      5,409
04   top, routed                 eac93a3      +4.7      0          +3.8      1 edge    0      10,330
05   tile, sign-off              eac93a3      +30.5     0          +7.9      n/a       0      5,409
05   top, sign-off               eac93a3      +19.2     0          +3.8      n/a       fail   10,330
06   tile, sign-off, freeze      eac93a3      +30.5     0          +7.9      n/a       0      5,409
06   top, routed                 670c347      +18.8     0          +5.6      8 edges   0      n/a
06   top, sign-off               670c347      +26.7     0          +5.4      n/a       open   n/a
07   tile, sign-off, clean       5779886      +30.5     0          +7.9      1 edge    0      5,409
07   top, routed, clean          5779886      +10.2     0          +5.7      2 edges   0      n/a
07   top, sign-off               5779886      +16.6     0          +5.4      n/a       pass   10,545
08   tile, sign-off, clean       6a6399a      +30.5     0          +7.9      1 edge    0      5,409
08   top, routed, clean          6a6399a      +10.2     0          +5.7      2 edges   0      n/a
08   top, sign-off, clean        6a6399a      +16.6     0          +5.4      n/a       pass   10,545
08   tile, release bars          6a6399a      +30.5     0          +7.9      n/a       pass   5,409
08   top, release bars           6a6399a      +16.6     0          +5.4      n/a       pass   10,545
09   top ECO, routed (flow)      925187d      +10.2     0          +5.7      n/a       0      n/a
09   top ECO, sign-off           592bce8      +16.6     0          +5.4      n/a       pass   10,545
10   tile, sign-off, clean       ff91d1b      +30.5     0          +7.9      1 edge    0      5,409
10   top, sign-off, clean        ff91d1b      +16.6     0          +5.4      n/a       pass   10,545
10   top ECO, sign-off, clean    ff91d1b      +16.6     0          +5.4      n/a       pass   10,545
10   top ECO, release bars       ff91d1b      +16.6     0          +5.4      n/a       pass   10,545
11   tile 888, 1.1 layout        ff91d1b      -22.6     -1.194     +6.7      n/a       n/a    5,409
11   top 888, 1.1 layout         ff91d1b      -36.3     -0.821     +5.4      n/a       n/a    10,545
11   tile 888, sign-off, try 1   c037689      +33.2     0          +7.2      0         0      5,456
11   top 888, routed, try 1      c037689      +37.2     0          +4.5      n/a       0      n/a
11   tile 888, routed, try 2     240a4cf      +27.1     0          +4.5      0         0      5,475
11   top 888, routed, try 2      240a4cf      +18.3     0          +5.5      6 edges   0      n/a
12   tile, sign-off, clean       240a4cf      +30.5     0          +7.9      n/a       pass   5,409
12   top ECO, sign-off, clean    240a4cf      +16.6     0          +5.4      n/a       pass   10,545
12   tile 888, sign-off, clean   240a4cf      +33.7     0          +4.3      0         pass   5,433
12   top 888, sign-off, clean    240a4cf      +24.6     0          +8.5      6 edges   pass   10,370
12   tile 888, release bars      240a4cf      +33.7     0          +4.3      n/a       pass   5,433
12   top 888, release bars       240a4cf      +24.6     0          +8.5      n/a       pass   10,370
13   top tags, ECO (own), b8     56555de      +5.1      0          +5.7      n/a       0      n/a
13   top tags, sign-off, b8      56555de      +8.5      0          +5.4      n/a       pass   10,560
13   top 888 tags, ECO (own)     56555de      +18.3     0          +5.5      n/a       0      n/a
13   top 888 tags, sign-off, b8  56555de      +24.6     0          +8.5      n/a       pass   10,385
14   tile, sign-off, clean       e5f8311      +30.5     0          +7.9      n/a       pass   5,409
14   tile 888, sign-off, clean   e5f8311      +33.7     0          +4.3      n/a       pass   5,433
14   top tags, sign-off, clean   e5f8311      +8.5      0          +5.4      n/a       pass   10,560
14   top 888 tags, sign-off, cl  e5f8311      +24.6     0          +8.5      n/a       pass   10,385
14   top ECO, sign-off, clean    e5f8311      +16.6     0          +5.4      n/a       pass   10,545
14   top 888, sign-off, clean    e5f8311      +24.6     0          +8.5      n/a       pass   10,370
14   top, sign-off, clean        e5f8311      +16.6     0          +5.4      n/a       pass   10,545
15   tile, sign-off, clean       d42a6a4      +30.5     0          +7.9      n/a       pass   5,409
15   tile 888, sign-off, clean   d42a6a4      +33.7     0          +4.3      n/a       pass   5,433
15   top tags, sign-off, clean   d42a6a4      +8.5      0          +5.4      n/a       pass   10,560
15   top 888 tags, sign-off, cl  d42a6a4      +24.6     0          +8.5      n/a       pass   10,385
15   top ECO, sign-off, clean    d42a6a4      +16.6     0          +5.4      n/a       pass   10,545
15   top 888, sign-off, clean    d42a6a4      +24.6     0          +8.5      n/a       pass   10,370
15   top, sign-off, clean        d42a6a4      +16.6     0          +5.4      n/a       pass   10,545
16   top, routed (flow)          7d0576d      +28.0     0          +9.6      3 edges   0      n/a
16   top 888, routed (flow)      7d0576d      +43.5     0          +9.0      9 edges   0      n/a
16   tile, sign-off              8d916ff      +30.5     0          +7.9      n/a       pass   5,409
16   tile 888, sign-off          8d916ff      +33.7     0          +4.3      n/a       pass   5,433
16   top ECO, sign-off           8d916ff      +35.4     0          +9.3      n/a       pass   10,450
16   top 888, sign-off           8d916ff      +49.9     0          +8.8      n/a       pass   10,448
16   top, sign-off               8d916ff      +35.4     0          +9.3      n/a       pass   10,450
17   tile, release bars, clean   d385507      +30.5     0          +7.9      n/a       pass   5,409
17   tile 888, release bars, cl  d385507      +33.7     0          +4.3      n/a       pass   5,433
17   top ECO, release bars, cl   d385507      +35.4     0          +9.3      n/a       pass   10,450
17   top 888, release bars, cl   d385507      +49.9     0          +8.8      n/a       pass   10,448
17   top, release bars, clean    d385507      +35.4     0          +9.3      n/a       pass   10,450
18   top, routed (flow)          3ad5f12      +0.8      0          +3.2      6 edges   0      n/a
18   top 888, routed (flow)      3ad5f12      +38.3     0          +8.0      3 edges   0      n/a
18   top, sign-off slack         3ad5f12      +22.0     0          +4.8      n/a       n/a    10,811
18   top 888, sign-off slack     3ad5f12      +46.5     0          +6.8      n/a       n/a    10,619
19   tile, release bars          008d80e      +30.5     0          +7.9      n/a       pass   5,409
19   tile 888, release bars      008d80e      +33.7     0          +4.3      n/a       pass   5,433
19   top ECO, release bars       008d80e      +22.0     0          +4.8      n/a       pass   10,811
19   top 888, release bars       008d80e      +46.5     0          +6.8      n/a       pass   10,619
19   top, release bars           008d80e      +22.0     0          +4.8      n/a       pass   10,811
20   top, routed (flow)          bc68232      +7.8      0          +7.9      3 edges   0      n/a
20   top 888, routed (flow)      bc68232      +1.4      0          +9.0      4 edges   0      n/a
20   top, record run             67888ec      +32.7     0          +7.8      n/a       n/a    10,484
20   top 888, record run         67888ec      +6.7      0          +8.8      n/a       n/a    10,411
21   tile, release bars, clean   61273ad      +30.5     0          +7.9      n/a       pass   5,409
21   tile 888, release bars, cl  61273ad      +33.7     0          +4.3      n/a       pass   5,433
21   top ECO, release bars, cl   61273ad      +32.7     0          +7.8      n/a       pass   10,484
21   top 888, release bars, cl   61273ad      +6.7      0          +8.8      n/a       pass   10,411
21   top, release bars, clean    61273ad      +32.7     0          +7.8      n/a       pass   10,484
22   top, routed (flow)          e9eab25      +52.0     0          +9.5      10 edges  0      n/a
22   top 888, routed (flow)      e9eab25      +20.3     0          +3.8      14 edges  0      n/a
22   top, record run             80f66fe      +63.0     0          +9.7      n/a       n/a    10,543
22   top 888, record run         80f66fe      +28.9     0          -0.1      n/a       n/a    10,733
22   top 888, ECO hold 8 ps      472d811      +28.9     0          +3.9      n/a       n/a    n/a
23   tile, release bars, clean   2769de0      +30.5     0          +7.9      n/a       pass   5,409
23   tile 888, release bars, cl  2769de0      +33.7     0          +4.3      n/a       pass   5,433
23   top ECO, release bars, cl   2769de0      +63.0     0          +9.7      n/a       pass   10,543
23   top 888, release bars, cl   2769de0      +28.9     0          +3.9      n/a       pass   10,733
23   top, release bars, clean    2769de0      +63.0     0          +9.7      n/a       pass   10,543
===  ==========================  ===========  ========  =========  ========  ========  =====  ===========
