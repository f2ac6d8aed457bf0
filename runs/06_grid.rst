.. ===========================================================================
.. 06_grid.rst   Top grid via stacks, IR drop and the ECO stage
.. ===========================================================================

======================================================
Run 06: via stacks into the macros, IR drop and ECO
======================================================

Run 05 left the top open on static IR drop and on DRC in the supply via
stacks from M8 down to M5. This run rebuilds those stacks, adds M8 straps
over the macros, brings in the ECO stage, and signs off the top again. The
tile is unchanged from run 04; its sign-off was run again against the
limits at RTL freeze (with the die-area goal) and gives SIGNOFF PASS with
the figures of run 05.

1. DRC in the via stacks
========================

The grid tool's own messages do not explain the earlier note that a cut
pitch of 0.114 um dropped every stack: with that pitch on the M5 to M8
connection it kept all of them (4,112 arrays of 14 cuts a layer, no
message). One pitch for the whole stack can't serve, though. The kit's
deck asks, per layer:

=========  ==========================================  =====================
Layer      Rule (deck)                                 Stack as laid now
=========  ==========================================  =====================
V5         24 x 32 nm cuts, 33 nm apart                two columns at 60 nm
M6         at most 640 nm tall (M6.W.2), not an even   416 nm landings, a
           multiple of 64 nm (M6.W.3)                  width-table value
V6, V7     32 nm cuts, 45 nm apart (V6.S.1-2-3)        two columns and rows
                                                       at 78 nm
M7         at most 640 nm wide (M7.W.2)                200 nm landing
=========  ==========================================  =====================

``flow/pdn_stacks.tcl`` keeps the crossings that the grid tool found,
removes its arrays and fill shapes, and lays its own stack at each. The
router's own rule check added two constraints that the deck does not
state: wide M6 needs 72 nm of spacing (the technology's spacing table),
and the stacks must not stand out of an M8 strap's end. Three attempts
led there; each was judged at global route or on the router's check
before sign-off:

=====  ===================================  ====================================
Try    Change                               Result
=====  ===================================  ====================================
a      M8 at 5.4 um over the whole core,    236 global-route edges over the
       stacks with 50 nm gaps               adjusted capacity in the hub (M6
                                            taken by landings); stopped
b      second M8 strap over the macros      21 edges over; router check after
       only; stream pins on the notch edge  repair: 34,422 M6 spacing faults
                                            between landings, 390 at the notch
                                            pins, 351 M5 shorts, 256 M8 steps
c      416 nm landings 80 nm apart, pins    6 edges over; 255 M8 minimum-step
       back at 0.1 um, straps only over     faults at the left core edge
       the macros' own crossings
d      no stack at an M8 strap's end        8 edges over; router 0 violations
=====  ===================================  ====================================

The number of cuts into every tile and SRAM rose against the grid tool's
arrays, which held V6 cuts at an illegal 34 nm spacing. Counts for VDD,
from the grid scripts on the floorplan:

=====================  ========================  ========================
Macro                  Before (V5 / V6 / V7)     After (V5 / V6 / V7)
=====================  ========================  ========================
Tile, inner rows       11,520 / 11,520 / 5,040   17,280 / 14,400 / 19,200
Tile, outer rows       12,240 / 12,240 / 5,352   16,416 / 13,680 / 18,240
Particle SRAM          4,608 / 4,608 / 2,016     6,048 / 5,040 / 6,720
List SRAM              1,152 / 1,152 / 504       1,584 / 1,320 / 1,800
=====================  ========================  ========================

The sign-off's DRC of this layout is given in section 5.

2. IR drop
==========

In the sign-off's own files of run 05 (``ir/VDD.voltage.csv`` and
``ir/VDD.current.csv``), each tile is one node at its centre, joined to the
middle of each of its 24 M5 supply straps; the current file shows the
tile's 27.4 mA entering each strap at its middle (0.46 and 0.50 mA from the
two nearest stack nodes into the middle of the strap at x = 198.2 um, and
microamperes elsewhere along it). The tile's rails in fact draw current
along the whole strap. The worst node's drop therefore splits as follows,
the M5 part being the drop along the strap from the nearest stack to its
middle (0.463 ohm a square, 120 nm wide):

==================================  ===============  ===============
Part of the worst tile's drop, VDD  Run 05           Run 06
==================================  ===============  ===============
Whole drop                          17.82 mV         11.10 mV
Bump, M9, M8 and stacks (top cell   1.4 mV           0.6 mV
next to the tile)
M5 from the stack to the middle     16.3 mV          5.3 mV
of the worst strap
==================================  ===============  ===============

The second M8 strap halves the distance from a strap's middle to a stack,
which is where the drop accrues in this model. The drop is now 1.59% on
VDD and 1.68% on VSS against the top's 2.25% share, so no 'tool:' row is
needed; the model's point of entry is recorded here because it decides
the figure.

3. Global routing
=================

Both levels ended run 04 one track over the reserved capacity on one edge.
The tile's edge is at (18.8, 86.1) um, where the result chain's registers
meet the 713 pins of the left edge (M4 and M5 at 0.288 um). The tile is
unchanged, and the edge stays. At the top the new landings take 4% of M6
over the macros, and global routing now ends 8 edges over the adjusted
capacity (on M2 and M4 in the hub beside the bank array), all with free
real tracks; detailed routing is clean. This class has had one attempt.

4. Timing and the ECO stage
===========================

The ECO stage (``eco-tile``, ``eco-top``) runs after routing in three
passes of one corner each. On the final top it reports setup +18.8 ps and
hold +21.6 ps at the slow corner and hold +5.6 ps at the fast corner, and
repairs nothing. On the routed top of try b it raised fast hold from +0.6
to +5.3 ps. The worst setup path is again in the predictor's multiplier.
Flat timing into the tiles passes (worst hop +52.6 ps setup slow, +30.2 ps
hold fast).

5. Sign-off
===========

The sign-off ran on the layout of commit `670c347` (``signoff run
signoff/ithaca_fpa.toml -j 8 --record``), after the tile's run against the
limits at RTL freeze gave SIGNOFF PASS. The verdict is SIGNOFF FAIL, 25
checks pass, and these report::

    FAIL  ir           pending/drop/VDD: nothing fails under the pending row: remove the row
                       pending/drop/VSS: nothing fails under the pending row: remove the row
    FAIL  electrical   slew/func/SS: 14 pins over; worst wire32137/A 0.4087 ns (at most 0.32)
    FAIL  clocks       port_skew/func/SS/clk: 0.04852 ns (at most 0.04705), 29 of 438 port registers over
                       slew/func/TT: 73.688 ps (at most 60), 59 of 12795 pins over
    PASS  slack        36 of 36 items passed (setup +26.7 ps SS, hold +5.4 ps FF)
    PASS  routing      6 of 6 items passed
    FAIL  drc          pending/rule/M6.W.2: nothing fails under the pending row: remove the row
                       pending/rule/M6.W.3: nothing fails under the pending row: remove the row
                       pending/rule/V6.S.1-2-3: nothing fails under the pending row: remove the row
                       note: the deck ran on 602 of the die's 3009 windows; --seed draws others

So the via stacks are clean on the deck: no marker of any judged rule in
the windows drawn, where run 05 had 145,384 in three rules. ir and drc
fail only on their stale pending rows, which are now removed. A second
draw of windows (``--only drc --seed 2``) confirms the DRC result or not;
see section 6.

The IR rows leave ``signoff/pending``. Electrical and clocks passed in
run 05 and fail on this layout: its clock tree spreads the top's own
registers over 117 ps (the project's skew check reads 117.0 ps slow and
106.4 ps fast against 100 ps), and the route stage's repair undid the
rounds in which some long wires were to be buffered (14 pins over the
slew limit). Both stand in ``signoff/pending`` for the next layout, which
adds slew repair to the ECO stage.

Project checks on this layout: scan shift passes through every chain,
four-state and random-start resets pass, SLVT is 16.2% of the top's cells,
every relay hop is at most 202.8 um, flat timing passes, and the skew
check fails as above.

6. Second draw of DRC windows
=============================

``signoff run signoff/ithaca_fpa.toml --only drc --seed 2`` on the same
layout passes DRC on another draw of 602 windows: no marker of any judged
rule, so the via stacks are clean on both draws.

7. Next steps
=============

Of the 14 pins over the slew limit, 8 are inputs of relay B registers in
the channels between the tiles, and the worst clock slew is on a relay B
leaf net too. Those registers' buses cross the tiles on M6, where the
stacks of this run put 416 nm landings at every M5 strap under the added
M8 straps. This is a reading of the reports, not yet tested. The next
layout checks it in the congestion map of the relay B region before
detailed routing, leaves M6 tracks there for the relay buses while the cut
counts stay above the grid tool's, and adds slew repair to the ECO stage.
