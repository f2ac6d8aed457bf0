.. ===========================================================================
.. 07_closure.rst   Relay B fences, slew repair and the final sign-off run
.. ===========================================================================

======================================================
Run 07: relay B fences, slew repair and the final run
======================================================

Run 06 left the top open on two checks that had passed in run 05:
electrical (14 pins over the 320 ps slew limit at the slow corner) and
clocks (port skew 48.5 ps against 47.05 ps, clock slew 73.7 ps against
60 ps at the typical corner). The project's skew check through the
hierarchy failed as well (117.0 ps slow against 100 ps). This run finds
the cause of all three in the relay B fences, fixes it in the flow, adds
slew repair to the ECO stage, and ends with one ``make signoff`` from a
clean checkout. The RTL is that of commit ``8815030``, unchanged.

1. Diagnosis
============

Run 06's record guessed that the new M6 landings of the via stacks over
the tiles lengthened the relay buses. The layout says otherwise. Every
failing pin lies at a relay B fence, and each is a cell that belongs to no
fence, standing just outside a fence's end:

=================================  ===================  =====================
Cell (run 06 layout)               Placed at (um)       Fence edge (um)
=================================  ===================  =====================
``clkbuf_leaf_246_clk``, 19        (214.7, 378.0)       relay_b_1 ends at
relay B registers at x 153 to 160                       213.06
``clkbuf_leaf_265_clk`` to         x 391.0 to 398.2     relay_b_3 ends at
``_270``, relay B registers at                          396.66, relay_b_2
x 401 to 427                                            starts at 399.06
``wire32137`` (scan enable),       (213.1, 378.8)       relay_b_1 ends at
driven from ``load_slew26579``                          213.06; relay_b_0
at (95.6, 376.4)                                        starts at 96.66
``wire31827``, driven from         (456.1, 124.2)       relay_b_2 ends at
(336.2, 128.8)                                          456.06
=================================  ===================  =====================

The fences are exclusive regions. The clock tree builder and every
repair add buffers that belong to no group, and the legalizer moves such
a buffer out of the fence to the nearest free place at its edge. So each
relay B leaf net ran from a buffer at the fence's end across the whole
57 um fence (a 52 um detour on M7 for ``clknet_leaf_246_clk``), and the
scan enable crossed two adjacent fences on one 117 um wire, its
repeaters pushed to both ends (409 ps of slew at ``wire32137/A``). The
late, slow leaf nets also put relay B 60 to 90 ps behind the rest of the
tree (0.565 to 0.570 ns at the slow corner against 0.47 to 0.54), which is
most of the 117 ps of skew, and the tree builder's balancing against them
left the port registers of the host interface up to 48.5 ps from their
mean.

2. Fixes
========

- ``flow/fence_buffers.tcl`` runs before every detailed placement of the
  top (placement, clock tree, global-route repair). A buffer or inverter
  that belongs to no group joins a fence when every cell it drives is a
  member of that fence, and starts from its loads' centre; one whose
  centre lies inside a fence joins it too. The fences hold 19 to 36% of
  their area before the join, so there is room.
- The ECO stage's slow pass repairs pins over the slew or capacitance
  limit as well as setup and hold, and its check pass mends those that
  the fast pass's hold buffers break (run 07's trial 09 had 12 such pins).

3. Trials
=========

Each trial was judged on the flow's own timing and, for the one taken
forward, on the sign-off's ``--only clocks,electrical,slack``. Thread
counts differ between trials, so their layouts are not bit-for-bit
those of the final run.

=====  ============================  ===========================================
Trial  Change                        Result
=====  ============================  ===========================================
09     tree skew bound 30 ps (was    flow setup +2.7 ps; sign-off: 12 pins over
       40), ECO slew repair, run     the slew limit (hold buffers of the fast
       06's placement                pass), port skew 68.5 ps, clock slew
                                     74.4 ps; the bound alone made it worse
10     fence join by position,       0 buffers joined: the legalizer had
       then by loads                 already put them outside the fences;
                                     the join by loads then found the tree's
                                     leaf buffers and put them beside their
                                     registers
11     from the floorplan, join at   flow setup +0.4 ps (ECO from -13.6 ps)
       every detailed placement,
       bound 30 ps
12     trial 11's placement, bound   flow setup +10.2 ps, hold +5.7 ps fast;
       40 ps, ``-useful_skew 0``     sign-off: slack passes (+16.6 ps setup,
                                     +5.4 ps hold), electrical passes (worst
                                     312.7 ps), clocks pass (port skew
                                     22.5 ps, clock slew 30.1 ps); skew check
                                     73.5 ps slow, 57.7 ps fast
13     as 12 without                 identical to trial 12: the option changes
       ``-useful_skew 0``            nothing here, so it is not kept
=====  ============================  ===========================================

The skew bound stays at 40 ps. Global routing of trial 12 ends 2 edges
over the adjusted capacity (8 in run 06), both at relay B fences: one
inside relay_b_3 at (375.6, 128.8) um, one below the gap between relay_b_0
and relay_b_1 at (153.9, 373.4) um. Detailed routing is clean.

4. Final run
============

The final run is ``make signoff`` in a fresh clone of commit ``5779886``
with an empty build folder, 8 layout threads, 1 h 31 min of wall time. It
synthesized both levels, built the tile and the top to GDS, ran the two
sign-off runs side by side with ``--record``, and ran the project checks.
The top's layout is byte-for-byte that of trial 12 (the same DEF), and
the tile gives the figures of runs 04 to 06.

The tile gives SIGNOFF PASS with run 06's figures. The top gives SIGNOFF
FAIL on one check alone::

    FAIL  levels       fail fpa_tile: no run of its own has judged this GDS
    SIGNOFF FAIL ithaca_fpa (not signed off): 28 passed; failed: levels

The top's levels check reads the tile's own verdict on the same GDS, and
with the two runs side by side that verdict did not exist yet. Without
it the top also counted no tile power (115.5 mW, IR 1.14% VDD). The
Makefile now runs the tile first (commit ``8127281``). In the same build
folder, after the tile's SIGNOFF PASS, the top's sign-off was then run
again alone, as the Makefile now runs it (``signoff run
signoff/ithaca_fpa.toml -j 14 --record``)::

    PASS  electrical   13 of 13 items passed, 1736 s
    PASS  slack        36 of 36 items passed, 1747 s
    PASS  ir           2 of 2 items passed, 2227 s
    PASS  clocks       16 of 16 items passed, 3055 s
    PASS  drc          3 of 3 items passed, 3689 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ithaca_fpa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It gives SIGNOFF PASS. Static IR drop is 1.58% on VDD (11.1 mV) and
1.68% on VSS (11.8 mV) against the top's 2.25% share, at the tile
g_arm_tiles[0].g_tile[5], and the workload power is 345.4 mW with the
tiles, an estimate since the SRAMs count at their stated power. DRC
judges no marker in the 602 windows drawn.

Every other check of the first top run passed, with the same figures.
The project checks all pass on this layout
(``runs/excerpts/checks_run07.txt``):

==================================  ====================  ====================
Check                               Run 06                Run 07
==================================  ====================  ====================
Slew, slow corner (limit 320 ps)    14 pins over, worst   0 over, worst
                                    409 ps                312.7 ps
Port skew, ``clk``, slow (47.05)    48.5 ps, 29 over      22.5 ps, 0 over
Clock slew, typical (60 ps)         73.7 ps, 59 over      30.1 ps, 0 over
Skew through the hierarchy (100)    117.0 / 106.4 ps      73.5 / 57.7 ps
                                    slow / fast           slow / fast
Setup, slow corner                  +26.7 ps              +16.6 ps
Hold, fast corner                   +5.4 ps               +5.4 ps
Flat timing, worst hop              +52.6 / +30.2 ps      +154.6 / +31.7 ps
(setup slow / hold fast)
SLVT share, top                     16.2%                 11.4%
Global routing, top                 8 edges over          2 edges over
==================================  ====================  ====================

The worst setup path now runs from the host interface's start fields into
the read skid (``u_host_interface.start_fields[4]`` to
``u_read_skid.field_left[0]``, +16.6 ps); the worst hold path is a scan
hop inside relay B (+5.4 ps).

5. Open
=======

- The requirement of one ``make signoff`` run giving SIGNOFF PASS at both
  levels is met only with the top's run repeated after the tile's, as
  described above. A clean ``make signoff`` of commit ``8127281`` was
  started beside that repeated run: its layout and its tile's SIGNOFF
  PASS came out as above, and its top's sign-off was killed for memory
  (two top sign-off runs at once, 16.6 GB in the one killed). Its project
  checks passed. A clean run of that commit with the machine to itself
  has not been made in this run. Run 08 made it.
- Global routing ends 2 edges over the adjusted capacity at the top, at
  the relay B fences (section 3), and 1 edge at the tile's left pin column
  (run 04). Detailed routing is clean at both levels. No attempt aimed at
  these edges was made in this run.
- ``signoff run --release`` has not been run on this layout.
