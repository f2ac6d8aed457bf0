.. ===========================================================================
.. release.rst   Ithaca-FPA releases 1.2.4 to 1.0
.. ===========================================================================

==========================
Ithaca-FPA releases
==========================

1. Release 1.2.4
================

1.1 Change
----------

Release 1.2.4 repairs a fault of the ring side of the update handshake,
at both grades. Release 1.2.3 took an update only while the handshake was
idle, or while a request waited unacknowledged, and from the edge at
which the ring side saw the acknowledge rise until the edge at which it
saw it fall, it ignored every update. After ``rst_n``, the handshake of
an update taken during the reset ends at any distance from that update,
so an update sampled then was lost, however long after the last one it
came, and every later pass used the values of the reset's update until
the next update, with no error reported, where the interface takes it
(Ithaca-FPA interface, section 4.1).

An update is now taken when the handshake is idle, and in any state of
the handshake once 8 or more ``ring_clk`` cycles have passed since the
last update taken. The ``clk`` side acknowledges a copy of each of the
two shadows on a line of its own, and the ring side ends a request only
on the acknowledge of the shadow written last, so an acknowledge of an
earlier copy, or one raised before ``rst_n`` and still crossing back,
ends no request for a later update (Ithaca-FPA specification, section
7). The request stays up, or rises again, until the ``clk`` side has
copied the new update. Every other ring rule of the interface's sections
4, 4.1 and 6 stands as in release 1.2.3, with ``clk`` at 3.9 ns or less,
and so do every port, the cycle timing of both streams, the outline,
floorplan, pins and supply grid. The tiles of both grades are unchanged.
The top gains five registers (12,971 in synthesis), so both grades'
tops were synthesized and laid out again by the release's flow, and
release 1.1's pin stage (``ithaca_fpa_eco1``) and the grade's run on the
new tops as before. Record tags (release 1.3) are not part of this
release.

The directed bench's case ``reset_window`` sweeps the update over the
whole end of the handshake after ``rst_n``, and meets each state of it,
with every synchronizer late in turn and all at once, at 941 ps and at
3.9 ns. It runs by default in ``make check-ring-values``, and so in
``make checks`` and CI. ``make check-ring-formal`` proves the ring rules
on the handshake's RTL for every state and every order in which its four
synchronizers resolve (run 22). Both fail on the RTL of release 1.2.3.

1.2 Build and sign-off
----------------------

The release is built and signed off by one ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``2769de0`` with an
empty build folder (run 23). It laid out every level of both grades from
the committed files, equal in every final DEF to the layouts from which
run 22 renewed the record of the tops' figures, and gave SIGNOFF PASS at ``fpa_tile``,
``ithaca_fpa_eco1``, ``ithaca_fpa``, ``fpa_tile_1125mhz`` and
``ithaca_fpa_1125mhz``, with every project check of both grades passing
and a second DRC draw of release 1.1's top passing.
The release commit, tagged ``v1.2.4``, changes only documents, comments of the
directed bench, run records and excerpts against commit ``2769de0``.

1.3 Views and figures
---------------------

``make handoff`` and ``make handoff GRADE=1125mhz`` build the views of
each grade from run 23's layouts, as for release 1.2.3, with manifests
that name commit ``2769de0`` and the source levels. In run 23 every
read-back check passed: timing within 0.30 ps (tile) and 0.91 ps (top) of
the sign-off at 941 ps and within 0.22 ps and 1.47 ps at 888 ps
(tolerance 3 ps), the LEF pins against the GDS, the layout, and the
grade's top LEF against that of release 1.1's grade, 513 of 513 pins
equal. Each check failed on its damaged view.

The main figures are given in the following table, for release 1.1's
grade (941 ps) and the 1.125 GHz grade (888 ps).

==============================  ==================  ==========  ==========
Figure                          Specification       941 ps,     888 ps,
                                                    run 23      run 23
==============================  ==================  ==========  ==========
Update at the end of a          taken if 8 or more  pass        pass
handshake (``reset_window``)    ring cycles after
                                the last one
Ring rules of the handshake's   interface,          proved      proved
RTL (property check)            sections 4, 4.1, 6
Setup slack, slow corner, top   at least 0          +63.0 ps    +28.9 ps
Setup slack, slow corner, tile  at least 0          +30.5 ps    +33.7 ps
Hold slack, fast corner, top    at least 0          +9.7 ps     +3.9 ps
Hold slack, fast corner, tile   at least 0          +7.9 ps     +4.3 ps
Skew through the hierarchy      at most 100 ps      81.4 ps     86.7 ps
Static IR drop, top, worst      2.25% share         1.68%       1.79%
rail
Registers, top's own            none                12,971      12,971
SLVT share, top                 at most 25%         13.8%       11.9%
pass_cycles                     at most 6,600       6,366       6,366
Power, workload                 none                345 mW,     364 mW,
                                                    estimate    estimate
Sign-off and release bars,      SIGNOFF PASS        PASS        PASS  
every level
==============================  ==================  ==========  ==========

The first row is the directed bench's case ``reset_window`` (``make
check-ring-values``) and the second ``make check-ring-formal``; both fail
on the RTL of release 1.2.3. The tiles' figures are release 1.2's.

1.4 Open items
--------------

The sign-off's mutation run of the tops leaves two survivors in the new
handshake logic (``request_delayed`` stuck at 1, and the first stage of
the synchronizer of shadow b's acknowledge stuck at 1). Both show at the
ports, but only in cases that the locked sign-off bench does not drive: a
pass started after ``rst_n`` before any update, a request that resolves
after its pointer, and an update taken during ``rst_n``. The directed
bench catches both on mutated copies, outside the sign-off's count. The
routed-database ECO stage read the 888 ps top's hold 3.9 ps above the
sign-off, so it now repairs the tops to 8 ps. The other open items of
release 1.2.3 stand but the fault of the ring side (Ithaca-FPA
integration notes, section 11).

2. Release 1.2.3
================

2.1 Change
----------

Release 1.2.3 repairs a fault in the copy of the ring values that the
``clk`` side makes when it leaves ``rst_n`` while an update request
waits, at both grades. While ``rst_n`` is low, an update taken behind an
earlier one whose request still waits changes only the pointer to the
shadow written last. With that update shortly before ``rst_n`` rose and
the pointer's synchronizer taking its change one ``clk`` edge late, the
copy at the first edge out of reset took the earlier update's shadow, and
a start command accepted at the next edge, the first that can accept one,
kept those values for its whole pass with no error reported, where the
interface gives zero or the last update taken (Ithaca-FPA interface,
sections 4, 4.1 and 6).

That copy is now made at the second ``clk`` edge after reset, by when a
pointer changed while ``rst_n`` was low has crossed, so every copy takes
the shadow that the last update taken wrote, whichever of the allowed
edges each synchronizer, the reset's included, takes its change at
(Ithaca-FPA specification, section 7). A start command accepted at edge 3
after ``rst_n`` uses zero or an update taken during the reset, and one
from edge 4 on uses it, where release 1.2.2 gave it from edge 3 when the
synchronizers resolved at once (Ithaca-FPA interface, sections 4 and 6).
The first write beat is still accepted at edge 3, and every other ring
rule, port, cycle timing of both streams, the outline, floorplan, pins
and supply grid are those of release 1.2.2. The interface now also
states that an update taken while both resets are applied, before
``ring_rst_n`` ends, never crosses, and that the ring rules hold with
``clk`` at 3.9 ns or less (section 4.1), not 10 ns. The tiles of both
grades are unchanged. The top gains one register, so both grades' tops
were synthesized and laid out again by the release's flow, and release
1.1's pin stage (``ithaca_fpa_eco1``) and the grade's run on the new
tops as before. Record tags (release 1.3) are not part of this release.

2.2 Build and sign-off
----------------------

The release is built and signed off by one ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``61273ad`` with an
empty build folder (run 21). It laid out every level of both grades
from the committed files, equal byte for byte to the layouts from which
run 20 renewed the record of the tops' figures, and gave SIGNOFF PASS at
``fpa_tile``, ``ithaca_fpa_eco1``, ``ithaca_fpa``, ``fpa_tile_1125mhz``
and ``ithaca_fpa_1125mhz``, with every project check of both grades
passing and a second DRC draw of release 1.1's top passing. The release
commit, tagged ``v1.2.3``, changes only documents, run records and
excerpts against commit ``61273ad``.

2.3 Views and figures
---------------------

``make handoff`` and ``make handoff GRADE=1125mhz`` build the views of
each grade from run 21's layouts, as for release 1.2.2, with manifests
that name commit ``61273ad`` and the source levels. In run 21 every
read-back check passed: timing within 0.30 ps (tile) and 1.05 ps (top) of the sign-off at 941 ps and within 0.22 ps and 1.28 ps at 888 ps (tolerance 3 ps), the LEF pins
against the GDS, the layout, and the grade's top LEF against that of
release 1.1's grade, 513 of 513 pins equal. Each check failed on its
damaged view.

The main figures are given in the following table, for release 1.1's
grade (941 ps) and the 1.125 GHz grade (888 ps).

==============================  ==================  ==========  ==========
Figure                          Specification       941 ps,     888 ps,
                                                    run 21      run 21
==============================  ==================  ==========  ==========
Copy when the ``clk`` side      zero or the update  pass        pass
leaves ``rst_n``                at edge 3, the
                                update from edge 4
First crossing after a reset,   zero or the new     pass        pass
synchronizers a ``clk`` edge    values, the new
apart                           from edge 6
Setup slack, slow corner, top   at least 0          +32.7 ps    +6.7 ps
Setup slack, slow corner, tile  at least 0          +30.5 ps    +33.7 ps
Hold slack, fast corner, top    at least 0          +7.8 ps     +8.8 ps
Hold slack, fast corner, tile   at least 0          +7.9 ps     +4.3 ps
Skew through the hierarchy      at most 100 ps      73.5 ps     88.5 ps
Static IR drop, top, worst      2.25% share         1.68%       1.79%
rail
Registers, top's own            none                12,966      12,966
SLVT share, top                 at most 25%         13.5%       13.1%
pass_cycles                     at most 6,600       6,366       6,366
Power, workload                 none                346 mW,     364 mW,
                                                    estimate    estimate
Sign-off and release bars,      SIGNOFF PASS        PASS        PASS
every level
==============================  ==================  ==========  ==========

The first two rows are the directed bench's case ``sync_order`` (``make
check-ring-values``), whose sweep of two updates while ``rst_n`` is low
fails on the RTL of release 1.2.2. The tiles' figures are release 1.2's.

2.4 Open items
--------------

The 888 ps top's setup margin is +6.7 ps at sign-off (release 1.2.2:
+46.5 ps), the thinnest of any released top, and its skew through the
hierarchy is 88.5 ps at the slow corner (release 1.2.2: 69.7 ps), against
100 ps. A fault of release 1.2.1's ring side stands: an update sampled
0 to 2 ``ring_clk`` edges after the ring side's synchronized acknowledge
rises is ignored, and after ``rst_n`` the handshake of a request that
waited through the reset completes at any distance from the last update
taken, so such an update can be lost where the interface takes it
(Ithaca-FPA interface, section 4.1); the directed bench's case
``reset_window`` shows it, and release 1.2.4 repairs it (section 1). No
bench of the sign-off can catch the mutants
that would undo either synchronizer repair, and the sign-off's draw holds
none. The other open items of release 1.2.2 stand (Ithaca-FPA
integration notes, section 11).

3. Release 1.2.2
================

3.1 Change
----------

Release 1.2.2 repairs a fault in the crossing of the ring values to
``clk``, at both grades. In release 1.2.1 the update request and the
pointer to the shadow written last change at the same ``ring_clk`` edge
and cross through two synchronizers of their own. Where the request's
synchronizer took the change one ``clk`` edge before the pointer's, the
holding register took the shadow of the update before for one cycle.
After ``rst_n``, after both resets and after power-up that shadow holds
the values from before the reset or its power-up contents, and a start
command accepted in that cycle kept them for its whole pass, with no
error reported, where the interface gives zero or the new values
(Ithaca-FPA interface, sections 4, 4.1 and 6).

The ``clk`` side now makes the copy on a request one ``clk`` edge after
the synchronized request rises, by when the pointer has crossed, so each
such copy takes the shadow that the update behind it wrote, in whichever
order the synchronizers resolve. The copy at the first edge after
``rst_n`` while a request waits keeps the same cause in release 1.2.2,
and release 1.2.3 repairs it (section 2). A start
command accepted 6 or more ``clk`` cycles after an update still takes
its values, and every other ring rule, port, cycle timing of both
streams, the outline, floorplan, pins and supply grid are those of
release 1.2.1. The tiles of both grades are unchanged. The top gains one
register, so both grades' tops were synthesized and laid out again by
the release's flow, and release 1.1's pin stage (``ithaca_fpa_eco1``)
and the grade's run on the new tops as before. Record tags (release 1.3)
are not part of this release.

3.2 Build and sign-off
----------------------

The release's layouts are built from commit ``3ad5f12`` by ``make
signoff-layouts`` in a build folder emptied first (run 18). ``make
signoff-lanes SIGNOFF_FLAGS=--release`` on those layouts, at commit
``008d80e``, which adds the renewed record of the tops' figures (run 19),
gives SIGNOFF PASS at ``fpa_tile``, ``ithaca_fpa_eco1``, ``ithaca_fpa``,
``fpa_tile_1125mhz`` and ``ithaca_fpa_1125mhz``, with every project check
of both grades passing and a second DRC draw of release 1.1's top
passing. The release commit, tagged ``v1.2.2``, changes only documents
and run records against commit ``008d80e``.

3.3 Views and figures
---------------------

``make handoff`` and ``make handoff GRADE=1125mhz`` build the views of
each grade from run 18's layouts, as for release 1.2.1, with manifests
that name commit ``008d80e`` and the source levels. In run 19 every
read-back check passed: timing within 0.30 ps (tile) and 1.29 ps (top)
of the sign-off at 941 ps and within 0.22 ps and 0.50 ps at 888 ps
(tolerance 3 ps), the LEF pins against the GDS, the layout, and the
grade's top LEF against that of release 1.1's grade, 513 of 513 pins
equal. Each check failed on its damaged view.

The main figures are given in the following table, for release 1.1's
grade (941 ps) and the 1.125 GHz grade (888 ps).

==============================  ==================  ==========  ==========
Figure                          Specification       941 ps,     888 ps,
                                                    run 19      run 19
==============================  ==================  ==========  ==========
First crossing after a reset,   zero or the new     pass        pass
synchronizers a ``clk`` edge    values, the new
apart                           from edge 6
Setup slack, slow corner, top   at least 0          +22.0 ps    +46.5 ps
Setup slack, slow corner, tile  at least 0          +30.5 ps    +33.7 ps
Hold slack, fast corner, top    at least 0          +4.8 ps     +6.8 ps
Hold slack, fast corner, tile   at least 0          +7.9 ps     +4.3 ps
Skew through the hierarchy      at most 100 ps      75.6 ps     69.7 ps
Static IR drop, top, worst      2.25% share         1.68%       1.79%
rail
Registers, top's own            none                12,965      12,965
SLVT share, top                 at most 25%         11.4%       18.4%
pass_cycles                     at most 6,600       6,366       6,366
Power, workload                 none                346 mW,     365 mW,
                                                    estimate    estimate
Sign-off and release bars,      SIGNOFF PASS        PASS        PASS
every level
==============================  ==================  ==========  ==========

The first row is the directed bench's case ``sync_order`` (``make
check-ring-values``), which fails on the RTL of release 1.2.1 in 18 of
its 30 runs. The tiles' figures are release 1.2's.

3.4 Open items
--------------

The 941 ps top's margins are thinner than release 1.2.1's: +22.0 ps setup
and +4.8 ps hold at sign-off (release 1.2.1: +35.4 and +9.3 ps), since the
new layout's hold repair put more buffers on the result stream's
outputs. The skew through the hierarchy of the 941 ps top is down to
75.6 ps at the slow corner (release 1.2.1: 98.8 ps). No bench of the
sign-off can catch the mutant that would undo the repair, since its
synchronizers resolve together, and the sign-off's draw holds none; the
directed bench's case ``sync_order`` fails on release 1.2.1's RTL, but
was not run on such a mutant. The other
open items of release 1.2.1 stand (Ithaca-FPA integration notes, section
11).

4. Release 1.2.1
================

4.1 Change
----------

Release 1.2.1 repairs two faults in the ring values (softening, system
time, time scale and position scale) of both grades. In releases 1.0 to
1.2 a pass could use other values than the interface gives, with no
error reported, in two cases:

* A start command accepted behind a waiting start took the holding
  register when the start ahead of it was taken, up to a whole pass after
  its own acceptance, where the interface gives the holding register as
  it stood at the acceptance (Ithaca-FPA interface, section 5).
* While ``rst_n`` was low, only the first ring update sampled was kept,
  and a later update 8 or more ring cycles after it was lost, where the
  interface takes it (Ithaca-FPA interface, sections 4 and 4.1).

A start command now copies the holding register with the beat that
carries it, and the ring side keeps two shadows written in turn, so that
each update taken while ``rst_n`` is low reaches the ``clk`` side once
the reset ends (Ithaca-FPA specification, section 7). The cycle timing of
both streams, every port, the outline, the floorplan, the pins and the
supply grid are those of release 1.2, and so are the tiles of both grades,
whose RTL is unchanged. The top's own logic gains 169 registers, so both
grades' tops were synthesized and laid out again by the release's flow,
and release 1.1's pin stage (``ithaca_fpa_eco1``) and the grade's run on
the new tops as before. Record tags (release 1.3) are not part of this
release.

4.2 Build and sign-off
----------------------

The release's layouts are built from commit ``d385507``: one ``make
signoff`` from a clean checkout of it with an empty build folder, run
with the release bars (run 17), gives SIGNOFF PASS at ``fpa_tile``,
``ithaca_fpa_eco1``, ``ithaca_fpa``, ``fpa_tile_1125mhz`` and
``ithaca_fpa_1125mhz``, with every project check of both grades passing
and a second DRC draw of release 1.1's top passing. A second draw of the
grade's top, run after it on the same build, passes too. The release commit,
tagged ``v1.2.1``, changes only documents and run records against
commit ``d385507``.

4.3 Views and figures
---------------------

``make handoff`` and ``make handoff GRADE=1125mhz`` build the views of
each grade from run 17's layouts, as for release 1.2, with manifests that
name the commit and the source levels. On run 17's layouts every
read-back check passed: timing within 0.30 ps (tile) and 0.74 ps (top)
of the sign-off at 941 ps and within 0.22 ps and 0.26 ps at 888 ps, the
LEF pins against the GDS, the layout, and the grade's top LEF against
that of release 1.1's grade, 513 of 513 pins equal. Each check failed on
its damaged view.

The main figures are given in the following table, for release 1.1's
grade (941 ps) and the 1.125 GHz grade (888 ps).

==============================  ==================  ==========  ==========
Figure                          Specification       941 ps,     888 ps,
                                                    run 17      run 17
==============================  ==================  ==========  ==========
Start command behind a          holding register    pass        pass
waiting start                   at its acceptance
Ring updates while ``rst_n``    by the rules of     pass        pass
is low                          the interface,
                                section 4.1
Setup slack, slow corner, top   at least 0          +35.4 ps    +49.9 ps
Setup slack, slow corner, tile  at least 0          +30.5 ps    +33.7 ps
Hold slack, fast corner, top    at least 0          +9.3 ps     +8.8 ps
Hold slack, fast corner, tile   at least 0          +7.9 ps     +4.3 ps
Skew through the hierarchy      at most 100 ps      98.8 ps     57.2 ps
Static IR drop, top, worst      2.25% share         1.68%       1.79%
rail
Registers, top's own            none                12,964      12,964
SLVT share, top                 at most 25%         13.3%       18.3%
pass_cycles                     at most 6,600       6,366       6,366
Power, workload                 none                346 mW,     363 mW,
                                                    estimate    estimate
Sign-off and release bars,      SIGNOFF PASS        PASS        PASS
every level
==============================  ==================  ==========  ==========

The ring-value rows are the directed bench's cases (``make
check-ring-values``), which fail on the RTL of release 1.2. The tiles'
figures are release 1.2's.

4.4 Open items
--------------

The skew through the hierarchy of the 941 ps top is 98.8 ps at the slow
corner, against a limit of 100 ps (release 1.2: 73.5 ps), while the
sign-off's own clock check passes. One mutant of the ring's new logic
survives the top-level bench, since the interface leaves its outcome
free, and only the directed bench, which reads inside the design,
catches it. The record-tag ECO of release 1.3 does not apply to the new
tops. The other open items of release 1.2 stand (Ithaca-FPA integration
notes, section 11).

5. Release 1.2
==============

5.1 Change
----------

Release 1.2 adds a second speed grade of the same design, with the compute
clock at 1.125 GHz (888 ps) in place of 1.0625 GHz (941 ps). Its levels
are ``fpa_tile_1125mhz`` and ``ithaca_fpa_1125mhz``. The RTL, the function
and cycle behaviour, the tile count, the outlines, the floorplan
structure and the top-level pins are release 1.1's, so a chip floorplan
takes either grade. The limits are the release's but for the period, and
the budgets derived from the period are given in the specification
(Ithaca-FPA specification, section 10). Release 1.1's levels, settings and
figures are unchanged, and ``make signoff`` builds both.

The grade was closed by synthesis and layout at the new period with the
release's flow settings, and by keeping the release's tile outline (run
11). No Vt, fence, clock-tree or ECO change was needed. The top's stream
pins reach the notch's edges by the same pin stage as release 1.1's, run
on the grade's routed top.

5.2 Build and sign-off
----------------------

The grade's layout is built from commit ``240a4cf``: one ``make signoff``
from a clean checkout of it with an empty build folder (run 12) builds
release 1.1's levels and the grade's side by side. It gave SIGNOFF PASS
at ``fpa_tile``, ``ithaca_fpa_eco1`` and ``fpa_tile_1125mhz``, and, run
again alone after the out-of-memory killer ended the first run, at
``ithaca_fpa_1125mhz``, with a second DRC draw of the grade's top and
every project check of both grades passing. ``signoff run --release``
gives SIGNOFF PASS at ``fpa_tile_1125mhz`` and ``ithaca_fpa_1125mhz`` on
the same layout, the top's in a second run after the first stopped on a
full disk.
Release 1.1's layouts and record figures came out as in run 10. The
release commit, tagged ``v1.2``, changes only documents, run records,
CI and the hand-off scripts against commit ``240a4cf``.

5.3 Views and figures
---------------------

``make handoff GRADE=1125mhz`` builds the grade's views into
``build/handoff_1125mhz/`` under the design's file names, beside release
1.1's, with manifests that name the commit and the level. On run 12's
layout every read-back check passed: timing within 0.22 ps (tile) and
0.88 ps (top) of the sign-off, the LEF pins against the GDS, the layout,
and the grade's top LEF against release 1.1's, 513 of 513 pins equal.
Each check failed on its damaged view. The main figures are given in the
following table.

==============================  ======================  ======================
Figure                          Specification           Run 12
==============================  ======================  ======================
Compute clock, slow corner      888 ps                  +33.7 ps tile,
                                                        +24.6 ps top
Hold, fast corner               8 ps uncertainty        +4.3 ps tile,
                                                        +8.5 ps top
Skew through the hierarchy      at most 100 ps          53.7 ps
Static IR drop, top             2.25% share             1.69% VDD, 1.79% VSS
Static IR drop, tile            0.75% share             0.19%
SLVT share, tile / top          at most 25%             11.7% / 18.4%
pass_cycles, pass time          at most 6,600           6,366, 5.653 us
Power, workload                 none                    363 mW, estimate
Sign-off, tile / top            SIGNOFF PASS            PASS / PASS
Release bars, tile / top        SIGNOFF PASS            PASS / PASS      
==============================  ======================  ======================


5.4 Open items
--------------

The grade's tile holds +4.3 ps at the fast corner against release 1.1's
+7.9 ps, and global routing of its top ends six edges over the adjusted
capacity with detailed routing clean. Run 12 was not one ``make
signoff`` that passed in full: release 1.0's top was not signed off
again in it. The other open items of release 1.1 stand for both grades
(Ithaca-FPA integration notes, section 11).

6. Release 1.1
==============

6.1 Change
----------

Release 1.1 puts the top's 390 stream pins on the notch's edges. The write
pins (M6) and the result pins (M7) stood 0.1 um inside the outline in
release 1.0, so the chip's router had to reach into the block. A
metal-only ECO on the routed top of release 1.0 extends each pin and the
end of its wire by 0.1 um to the edge, and opens the router's reserved
obstructions over the notch at the pins' ends. No cell is added, removed,
resized or moved, no via changes, and only the 390 stream nets are
rewired. The RTL, constraints and flow scripts of release 1.0 are
unchanged, and ``make layout`` rebuilds its database before the ECO runs.
The ECO is its own level, ``ithaca_fpa_eco1``, with its own sign-off
configuration on the top's locked limits and a frozen table on release
1.0's routed DEF. The diagnosis and the change are recorded in run 09.

The tile's result-chain valid bits are specified (Ithaca-FPA
specification, section 6.4), and a tile-level bench checks them at the
tile's own pins. As an extra bench of the tile's sign-off it catches the
three tile mutants that showed only there.

6.2 Build and sign-off
----------------------

The release's layout is built from commit ``ff91d1b``: one
``make signoff`` from a clean checkout of it with an empty build folder
(run 10) gives SIGNOFF PASS at ``fpa_tile``, ``ithaca_fpa`` and
``ithaca_fpa_eco1`` with every project check passing, and
``signoff run --release`` then gives SIGNOFF PASS at
``ithaca_fpa_eco1`` on the same layout. The release commit, tagged
``v1.1``, changes only documents and run records against commit
``ff91d1b``.

6.3 Views and figures
---------------------

``make handoff`` builds the top's views from the ECO database and the
tile's as before, with manifests that name the commit and the source
level. The views of release 1.0 are built by ``make handoff
HANDOFF_TOP_LEVEL=ithaca_fpa``. The read-back checks of run 10 are
given in the following table.

==================================  ====================  ====================
Read-back check                     ``fpa_tile``          ``ithaca_fpa`` from
                                                          the ECO
==================================  ====================  ====================
Timing read-back, both modes,       pass, within 0.30 ps  pass, within 0.91 ps
three corners (tolerance 3 ps)
LEF pins against the GDS            pass, 585 pins        pass, 511 pins, 0
                                                          faults
Layout (GDS and DEF read back)      pass                  pass
==================================  ====================  ====================

The main figures of run 10 are given in the following table. Every
figure but the pins equals release 1.0's.

==============================  ======================  ====================
Figure                          Specification           Run 10
==============================  ======================  ====================
Stream pins on the outline      every pin               390 of 390
Hand-off pin check, top         no fault                0 faults
Compute clock, slow corner      941 ps                  +16.6 ps setup slack
Hold, fast corner               8 ps uncertainty        +5.4 ps
Skew through the hierarchy      at most 100 ps          73.5 ps
Static IR drop, top             2.25% share             1.58% VDD, 1.68% VSS
Cells added, removed, resized   none, a metal-only      0, 0, 0, 0
or moved by the ECO             change
Nets rewired by the ECO         the 390 stream nets     390
Sign-off, tile / top / ECO      SIGNOFF PASS            PASS / PASS / PASS
Release bars, ECO               SIGNOFF PASS            SIGNOFF PASS
==============================  ======================  ====================

6.4 Open items
--------------

The open items of release 1.0 stand but the pin check: thin margins at
the top, global routing edges with detailed routing clean, the SRAMs'
typical views and missing layout, and the tile's RTL comparison resting
on random cycles for 365 points. The sign-off counts the tile-level
bench for mutants and coverage but not at a release, so a release judges
the tile's mutants by the top-level bench alone. The full list is in the
integration notes (Ithaca-FPA integration notes, section 11).

7. Release 1.0
==============

7.1 Release
-----------

Release 1.0 hands the hard block ``ithaca_fpa`` (12 tiles of ``fpa_tile``
under the top, ten SRAMs) to chip integration. Placement and hook-up are
given in the integration notes (Ithaca-FPA integration notes). The
release's layout is built from commit ``6a6399a``: one ``make signoff``
from a clean checkout of it with an empty build folder (run 08) gives
SIGNOFF PASS at both levels with every project check passing, and
``signoff run --release`` then gives SIGNOFF PASS at both levels on the
same layout. The release commit, tagged ``v1.0``, changes only documents,
run records and the hand-off scripts against commit ``6a6399a``, and
none of the layout's inputs. Its hand-off views were built on run 08's
layout with the hand-off scripts of commit ``0f82fc7``, which are the
release commit's, and their manifests name that commit.

7.2 Views
---------

``make handoff`` builds every view of both levels from their final
layouts into ``build/handoff/``, with a manifest of checksums that names
the commit. It was run on the layout of run 08. The views are listed in
the following table.

==========================  ================================================
View                        Contents
==========================  ================================================
GDS                         the tile's own, and the top with the tiles
                            merged and the SRAMs as empty abstracts
LEF                         abstract of each level
Liberty                     slow, fast and typical views of each level,
                            from the routed layout with its parasitics
Netlists                    each level with and without supply connections
SPEF                        each level, one for each extraction corner
SDC                         standalone, one for each mode (functional and
                            scan shift), for each level
DEF                         each routed level
Floorplan and grid scripts  the floorplan generator's output and the power
                            grid scripts of each level, as they ran
Manifest                    every file of a level's hand-off with its
                            checksum and the commit
==========================  ================================================

The read-back checks of ``make handoff`` passed on run 08's layout except
one: timing from the hand-off netlist, SPEF, SDC and Liberty came within
0.3 ps (tile) and 0.9 ps (top) of the sign-off's slack in both modes at
the three corners, and the GDS and DEF read back with their cells and
outlines. The top's LEF pin check fails (section 7.4). Each of these
checks fails on a damaged copy of a view (a SPEF with tripled
capacitances, a LEF pin moved off its place, a DEF with a tile moved),
as ``make handoff-check-damaged`` shows.

7.3 Figures
-----------

The main figures are given in the following table. They come from run
08, ``make signoff`` from a clean checkout of commit ``6a6399a``.

==============================  ======================  ====================
Figure                          Specification           Run 08
==============================  ======================  ====================
Compute clock, slow corner      941 ps                  +16.6 ps setup slack
Hold, fast corner               8 ps uncertainty        +5.4 ps
Skew through the hierarchy      at most 100 ps          73.5 ps
Static IR drop, top             2.25% share             1.58% VDD, 1.68% VSS
Static IR drop, tile            0.75% share             0.16%
DRC, top                        no rule beyond a stock  none, on the drawn
                                block's                 windows
Cells, all levels               about 450,000           448,258 synthesized,
                                                        511,161 routed
pass_cycles                     at most 6,600           6,366
Power, workload                 none                    345 mW, estimate
Sign-off, tile / top            SIGNOFF PASS            PASS / PASS
Release bars, tile / top        SIGNOFF PASS            PASS / PASS
==============================  ======================  ====================

7.4 Open items
--------------

The hand-off's pin check fails on the top's 390 stream pins, which stand
0.1 um inside the notch's edges, so the chip's router must reach 0.1 um
into the outline there, through channels that the LEF's obstruction
leaves. Global routing ends two edges over the reserved
capacity at the top and one at the tile, with detailed routing clean. The
SRAMs have typical views and no layout, so timing through them, power and
IR drop are estimates. The full list, with what each item means for the
chip, is in the integration notes (Ithaca-FPA integration notes, section
11).
