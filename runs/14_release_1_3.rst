.. ===========================================================================
.. 14_release_1_3.rst   The clean run of release 1.3
.. ===========================================================================

=====================================
Run 14: the clean run of release 1.3
=====================================

Release 1.3 is built from one ``make signoff`` in a clean checkout, which
now builds both grades' layouts with their record-tag ECO levels and
signs off all seven levels, one top-level sign-off at a time.

1. A first start, stopped
=========================

The first start, at 04:03 from a fresh clone of commit ``5ddd2ce`` with an
empty build folder, was stopped by hand after 28 minutes. The grade's
layout ended about four minutes before release 1.1's, and make's two job
slots then went to the second lane's first two jobs (the grade's tile
sign-off and the second DRC draw of the grade's ECO level), both on the
second lane's three CPUs, while release 1.1's tile sign-off, which heads
the first lane, waited for a slot and CPUs 0 to 11 stood idle. The lanes
of run 13's Makefile were only a CPU set and an order among the first
lane's jobs, not a limit of one job a lane.

Commit ``e5f8311`` makes each lane one loop that runs its jobs in turn,
the two lanes side by side, after both layouts. A top-level sign-off
waits for its grade's tile sign-off to end (a done mark), since its
levels check reads that verdict. A failed layout marks its grade, whose
jobs are then marked failed without running.

2. Final run
============

The final run is ``make signoff`` in a fresh clone of commit ``e5f8311``
with an empty build folder, at the Makefile's defaults: the layouts of
release 1.1 on CPUs 0 to 7 and of the grade on CPUs 7 to 14, each at 8
threads; then the first lane on CPUs 0 to 11 at 12 threads and the second
on CPUs 12 to 14 at 3 threads. Nothing else ran on the machine beside it.
It started at 04:32.

The layouts ended at 04:47 (15 minutes), each with its pin stage, its
record-tag ECO and the ECO level's synthesis and equivalence (both
proofs EQUIVALENT), and the straps of every top matched the bump feed
points. The ECO stage came out as build 8 of run 13: its own timing gave
+5.1 ps setup and +5.7 ps hold at release 1.1's ECO top and +18.3 ps and
+5.5 ps at the grade's, with 85 and 93 cells placed and 542 and 549 fill
cells removed. Every cell that the ECO adds, with its place, its
distance from its anchor and, for each new register, its anchor's clock
leaf and enable, is listed in
``runs/excerpts/eco_tags_cells_ithaca_fpa_eco2_run14.txt`` and
``runs/excerpts/eco_tags_cells_ithaca_fpa_1125mhz_eco2_run14.txt``.

The sign-offs ran at the following times.

====================================  ======  =====  ========  =======
Level                                 Lane    Start  End       Minutes
====================================  ======  =====  ========  =======
``fpa_tile``                          first   04:47  05:00     13
``fpa_tile_1125mhz``                  second  04:47  05:37     50
``ithaca_fpa_eco2``                   first   05:00  05:59     59
``ithaca_fpa_1125mhz_eco2``           first   05:59  06:52     53
``ithaca_fpa_eco1``                   first   06:52  07:41     49
``ithaca_fpa_eco2``, draw 2           second  05:37  07:42     125
``ithaca_fpa_1125mhz``                first   07:41  08:24     43
``ithaca_fpa_1125mhz_eco2``, draw 2   second  07:42  09:39     117
``ithaca_fpa``                        first   08:24  09:12     48
====================================  ======  =====  ========  =======

A top-level sign-off at 12 threads took 43 to 59 minutes, and a second
DRC draw at 3 threads 117 to 125 minutes, about 10 of them before its first
window. The first lane ended at 09:12, 4 hours 40 minutes after the
start.

3. Verdicts and figures
=======================

The verdict lines are given below (``runs/excerpts/signoff_*_run14.txt``
hold every check's line)::

    SIGNOFF PASS fpa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fpa_tile_1125mhz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ithaca_fpa_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS ithaca_fpa_1125mhz_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS ithaca_fpa_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS ithaca_fpa_1125mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PARTIAL ithaca_fpa_eco2 (not signed off): 1 passed; ...   (--only drc --seed 2: drc passed, 602 windows)
    SIGNOFF PASS ithaca_fpa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PARTIAL ithaca_fpa_1125mhz_eco2 (not signed off): 1 passed; ...   (--only drc --seed 2: drc passed, 602 windows)

Every ``--record`` run wrote ``runs/signoff.csv``, and the file came out
byte for byte the committed one: the record figures of releases 1.1 and
1.2 are unchanged, and those of both ECO levels equal run 13's build 8.
Every figure of both ECO levels' reports equals build 8's but the
simulator's time. The main figures are given in the following table.

===========================  =========  ========  =======  ======  ======  =======  ========
Level                        Setup, ps  Hold, ps  Cells    Nets    IR, %   Power,   Mutants,
                                                  added    routed          mW       all /
                                                           again                    control
===========================  =========  ========  =======  ======  ======  =======  ========
``fpa_tile``                 +30.5      +7.9      n/a      n/a     0.16    19.2     90 / 90
``fpa_tile_1125mhz``         +33.7      +4.3      n/a      n/a     0.19    20.4     90 / 90
``ithaca_fpa_eco1``          +16.6      +5.4      0        390     1.68    345.4    96.7 / 85
``ithaca_fpa_eco2``          +8.5       +5.4      85       154     1.68    345.5    96.7 / 85
``ithaca_fpa_1125mhz``       +24.6      +8.5      n/a      n/a     1.79    363.5    96.7 / 85
``ithaca_fpa_1125mhz_eco2``  +24.6      +8.5      93       181     1.79    363.5    96.7 / 85
``ithaca_fpa``               +16.6      +5.4      n/a      n/a     1.68    345.4    96.7 / 85
===========================  =========  ========  =======  ======  ======  =======  ========

Four mutants survive at both ECO levels, the same faults as at their
start levels: the sign-off numbers them 15, 95, 106 and 112, and its
first is release 1.1's survivor 14, ``u_sequencer.fields_issued[6]``
stuck at 0, at line 201 of the patched ``sequencer.sv`` (line 191 as
released). None lies in the ECO's new logic.

4. The second lane, stopped
===========================

The second lane was longer than the first. After the grade's tile (50
minutes) it held two second DRC draws of about 125 minutes each at 3
threads, and then the four project checks, so it would have ended more
than an hour after the first lane, beyond the time set aside for the
run. At 09:15, when the first lane had ended, the second lane's loop was
stopped, while the grade's second draw went on running to its end. So
run 14 is not one ``make signoff`` that passed in one piece: every
sign-off of the seven levels passed in it, and the grade's second draw
and the project checks ran outside it (section 5).

``make signoff`` then ended with status 0, since a stopped lane left no
failure mark and the run judged only the marks that were there. Commit
``0cc5edf`` makes it fail when a layout or a lane stops, and when any
job leaves no done mark; run with no jobs (``MAKE=true``) it reports
every job as not run to its end and fails. Commit ``e1b829a`` moves the
grade's ECO draw out of ``make signoff`` (it runs after it on all CPUs,
``make signoff-draw-ithaca_fpa_1125mhz_eco2 SIGNOFF_SIDE_CPUS=0-14
SIGNOFF_SIDE_THREADS=14``) and puts the four checks ahead of release
1.1's ECO draw in the second lane. By this run's times the second lane
then takes about 50 + 4 x 4 + 125, about 190 minutes (the checks took
about 3.5 minutes each outside the run, section 5), against the first
lane's 265, and the whole run about 5 hours with the layouts.

5. Checks and hand-off outside the run
======================================

On the same build folder, after the first lane had ended, four jobs ran
side by side on CPUs 0 to 11, three each, beside the grade's second draw
on CPUs 12 to 14: ``make checks ECO2=1``, ``make checks ECO2=1
GRADE=1125mhz``, ``make handoff ECO2=1`` and ``make handoff ECO2=1
GRADE=1125mhz``.

Every project check passed, each ``make checks`` in about 3.5 minutes
(208 to 225 s; ``runs/excerpts/checks_run14.txt``), and the two pin-stage
tops were checked too, since ``make signoff`` would have run them. The
ECO tops' figures are given in the following table.

=================================  ======================  ======================
Check                              ithaca_fpa_eco2         ithaca_fpa_1125mhz_eco2
=================================  ======================  ======================
Scan shift                         8 chains, 12,815 of     8 chains, 12,815 of
                                   12,815 flops, longest   12,815 flops, longest
                                   1,818                   1,818
Four-state and random-start        pass, each reset alone  pass, each reset alone
resets                             and both, two seeds     and both, two seeds
SLVT share                         11.4% of 74,050 cells   18.4% of 71,127 cells
Relay hops                         at most 220 um, 0       at most 220 um, 0
                                   faults                  faults
Skew through the hierarchy, clk    73.5 ps slow, 57.7 ps   53.7 ps slow, 42.2 ps
                                   fast                    fast
Flat timing into the tiles         worst setup +154.6 ps   worst setup +107.2 ps
                                   slow, worst hold        slow, worst hold
                                   +31.7 ps fast           +34.3 ps fast
Floorplan and notch                pass, the three         pass, the three
                                   damaged copies caught   damaged copies caught
=================================  ======================  ======================

The flat timing and skew figures equal those of the start levels (runs
10 and 12): the ECO changes no hop into the tiles.

``make handoff ECO2=1`` and ``make handoff ECO2=1 GRADE=1125mhz`` built
both ECO levels' views and passed the timing, pin and layout read-backs,
but stopped (exit 2) at the comparison with release 1.1's top LEF, which
is built by ``make handoff`` without ``GRADE`` or ``ECO2`` and was not in
the fresh build folder: the check failed as it must on a missing
reference. ``make handoff`` and ``make handoff GRADE=1125mhz`` then
built the views of releases 1.1 and 1.2 (exit 0 each, about 11 minutes),
and ``make handoff-check handoff-check-damaged ECO2=1``, with and
without ``GRADE=1125mhz``, passed (exit 0 each): every read-back check
passed, each ECO top's LEF equals release 1.1's in all 513 pins, size
and origin, and each of the five damaged views failed its check
(``runs/excerpts/handoff_eco2_run14.txt``).

6. Not done
===========

- One ``make signoff`` that passes in one piece: the next clean run, with
  the schedule of commit ``0cc5edf``.
- ``signoff run --release`` at both ECO levels.
- ``make handoff ECO2=1`` needs release 1.1's hand-off views first; the
  release job must run ``make handoff`` before it.
