.. ===========================================================================
.. 22_ring_window.rst   Ring values: updates at the end of a handshake
.. ===========================================================================

==========================================================================
Run 22: an update at the end of a handshake is taken in every state of it
==========================================================================

Release 1.2.3's ring side took an update only when its handshake was idle,
or while a request waited unacknowledged with 8 or more ``ring_clk``
cycles since the last update taken. From the edge at which its
synchronized acknowledge rose until the edge at which it fell again, no
update was taken. Outside a reset the handshake ends within 8 ring cycles
of its update, so the interface's rule held there. An update taken while
``rst_n`` is low waits through the reset, and its handshake ends after
``rst_n`` rises, at any distance from that update, so an update sampled
while the ring side saw that acknowledge high was lost, however long after
the last one it came (Ithaca-FPA interface, section 4.1). The case
``reset_window`` of the directed bench showed it at 0 to 2 ring edges
after the acknowledge rose (run 20, section 2).

1. First mend and its fault
===========================

Commit ``8c80e66`` let an update be taken in any state of the handshake
once 8 or more ring cycles had passed (``take_update = ring_update &&
(!busy || since_take == 7) && !ring_rst``). An update taken while an old
acknowledge is still seen would then have its request ended by that old
acknowledge. To tell the acknowledges apart, the ``clk`` side returned the
pointer of its last copy beside the acknowledge, and the ring side ended
the request only when that pointer named the shadow written last.

Both new checks (sections 2 and 3) found the same fault in it. The
acknowledge and the returned pointer change at the same ``clk`` edge and
cross through two synchronizers, which may resolve them a ring edge apart,
so the ring side can see the new acknowledge with the pointer of the copy
before it. After two updates that pointer names the shadow written last
again. With ``rst_n`` low again within about two ring cycles of the copy
after a first reset, and an update taken in that second reset, the
request ended on the torn pair while the ``clk`` side was in reset, and
after it the update never crossed: the holding register stayed zero. The
property check's counterexample has ``rst_n`` high for 3 ``clk`` cycles
between the resets; the bench's round (c) shows it with the returned
pointer's synchronizer late, at 941 ps and 3.9 ns.

2. Mend
=======

Commit ``e9eab25`` replaces the acknowledge and the returned pointer by
one acknowledge for each shadow. ``acknowledge_a`` and ``acknowledge_b``
are registers of ``ring_holding``, high while the request is seen and the
last copy took that shadow, and clear in reset. The ring side
synchronizes each on its own and ends the request only on the
acknowledge of the shadow written last (``done``); an update is taken
when the handshake is idle, and in any state of it 8 or more ring cycles
after the last one. An acknowledge rises only at a copy of its shadow and
each line crosses alone, so no acknowledge of an earlier copy, or one
raised before ``rst_n`` and still crossing, ends the request for a later
update. The request stays up, or rises again, until the ``clk`` side has
copied the new update. The ``clk`` side's copies are unchanged. The top
gains five registers against release 1.2.3 (``copied_b``, the two
acknowledges and a second synchronizer's two stages): 12,971 in
synthesis.

3. Checks
=========

The directed bench's case ``reset_window`` now sweeps the update over
ring edges 1 to 20 after ``rst_n`` rises, with ``rst_n`` released 4 to 23
``clk`` cycles after the shifts, and adds a round for each state that an
update can meet at the end of a handshake: (a) the request up and the
acknowledge seen, (b) the request down and the acknowledge still seen,
and (c) a second ``rst_n`` that starts while the first copy's acknowledge
crosses back, with an update taken during it, once with 8 ``clk`` cycles
and once held until two ring edges after the update. Each round checks
the state it met, the pass's ring values and the holding register's order
(zero, V1, V2, never back and never a mix). ``make check-ring-values``
runs it with no synchronizer late, with each of the four late
(``request``, ``latest``, ``acknowledge_a``, ``acknowledge_b``) and with
all four, at 941 ps and at 3.9 ns, by default, so ``make checks`` and CI
run it. The 45 runs of ``make check-ring-values`` took 70 s on 12 CPUs,
and all pass on this RTL and on the record-tag ECO's patched copy of it
(``make check-ring-values ECO2=1``, 45 of 45, 166 s on one CPU).

``make check-ring-formal`` is a property check of the handshake with sby
on the RTL of ``ring_segment``, ``ring_holding`` and the reset
synchronizers. Each first stage takes a change at the first or the second
edge after it, as a free input chooses; ``clk`` has 5 or more edges
strictly between two ``ring_clk`` edges, and otherwise any number; both
resets are free, with their minimum lengths and no minimum time high. It
proves, with PDR and no bound, that an update 8 or more ring cycles after
the last one is taken, that no copy reads a shadow within a ``clk``
period of a write to it, that the holding register never goes back to an
older update but at reset, that a start command 6 or more ``clk`` cycles
after an update sees it, that the last update taken while ``rst_n`` alone
is low is there from edge 4 after ``rst_n``, and that with both sides out
of reset a request ends by the fourth ring edge. A cover task reaches
three states of the handshake. It follows one freely chosen update rather
than the data, and the 80-bit data paths are cut away.

The results on each RTL are given below.

===============================  ==========================  ==========================
RTL                              ``reset_window``            property check
===============================  ==========================  ==========================
release 1.2.3 (``v1.2.3``)       fails all 16 runs made      property 4 fails (step 76);
                                 (the ring-side late modes   with it masked, property 1
                                 it lacks left out), 41 to   (step 120)
                                 55 faults each
release 1.2.3 with the new       fails round (c) only        property 4 fails (step 84)
``take_update`` alone
commit ``8c80e66``               fails round (c) with the    property 4 fails (step 105)
                                 returned pointer late
commit ``e9eab25``               45 of 45 runs pass          every property proved, 3 of
                                                             3 covers reached
===============================  ==========================  ==========================

4. Layouts and record
=====================

``make -k -j2 signoff-layouts`` laid out both grades at commit
``e9eab25`` in 15 minutes (07:10 to 07:25, release 1.1's grade on CPUs 0
to 7 and the grade's on 7 to 14, at 8 threads each). The tiles are those
of release 1.2.3. The flow's own figures at the end of the tops'
layouts are given below (``reports/final_slow.txt`` and
``final_fast.txt``).

=========================  ===========  ===========
Figure                     941 ps top   888 ps top
=========================  ===========  ===========
Setup, slow corner         +52.0 ps     +20.3 ps
Hold, fast corner          +9.5 ps      +3.8 ps
Registers in synthesis     12,971       12,971
=========================  ===========  ===========

``signoff run --only
size,placement,routing,slack,constrained,exceptions --record`` then ran
on each top, each in a checkout of commit ``80f66fe`` of its own with
this build folder, the three side by side at 5 threads (CPUs 0-4, 5-9
and 10-14), from 07:25 to 08:07. Those of ``ithaca_fpa`` and
``ithaca_fpa_eco1`` ended SIGNOFF PARTIAL with the six checks passed.
That of ``ithaca_fpa_1125mhz`` failed slack on one hold endpoint, in both
modes::

    fail hold/func/FF: -0.000133 ns (at least 0), g_arm[0].g_group[1].u_relay_b.bus_out[290]$_DFF_P_/QN
         to g_arm_tiles[0].g_tile[4].u_tile/bc_mass[23]; 1 of 33259 endpoints miss, by 0.000133 ns in all

The routed-database ECO stage had read 3.8 ps of hold at worst on that
layout, above its margin of 3 ps, and repaired nothing. Sign-off times the
tile by its Liberty view with its own extraction of the top, and read the
relay B path 3.9 ps lower. The stage's hold margin is now a setting
(``ECO_HOLD_MARGIN``, commit ``4b17801``), 8 ps at the top (commit
``472d811``). The 941 ps top reads 9.5 ps there, so its layout is not
touched. ``make eco-top final-top eco-pins-top GRADE=1125mhz`` on CPUs 7
to 14 redid the grade's top from the routed database in 4 minutes: the
fast pass raised the stage's worst hold from 3.8 to 8.1 ps, with setup
unchanged. ``signoff run --only slack`` then read setup +28.9 ps and hold
+3.9 ps.

The records' figures were merged into ``runs/signoff.csv`` by hand (commit
``2769de0``), all but power, which stays as release 1.2.1 recorded it.
The grade's hold row is the failing -0.13 ps; the repaired +3.9 ps lies
within the record's 2% of the period of it. The recorded figures are
given below, run 20's in parentheses.

=========================  ======================  ======================
Figure                     941 ps tops             888 ps top
=========================  ======================  ======================
Setup slack                +63.0 ps (+32.7)        +28.9 ps (+6.7)
Hold slack                 +9.7 ps (+7.8)          -0.1 ps (+8.8)
Synthesized cells          54,454 (53,991)         54,270 (54,406)
Cell area                  10,543 um2 (10,484.4)   10,732.7 um2 (10,411.3)
Wire length                1.3659 m (1.3645)       1.3856 m (1.3678)
Timed endpoints            66,906 (66,886)         66,906 (66,886)
=========================  ======================  ======================

The layout pictures in ``doc/pictures`` of both tops were made again by
``make layout-pictures`` from these layouts, the grade's after its ECO.
The tiles' are unchanged.
