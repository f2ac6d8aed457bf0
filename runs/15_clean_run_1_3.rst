.. ===========================================================================
.. 15_clean_run_1_3.rst   The clean run of release 1.3, in one piece
.. ===========================================================================

==================================================
Run 15: the clean run of release 1.3, in one piece
==================================================

Run 14 signed off all seven levels, but its second lane was stopped, so
it was not one ``make signoff`` that passed in one piece (run 14, section
4). Run 15 is that run, with the schedule of commits ``e1b829a`` and
``0cc5edf``: the project checks of both grades ahead of release 1.1's
second DRC draw in the second lane, the grade's second draw after the
run, and a run that fails on any job without a done mark.

1. Run
======

``make signoff`` ran in a fresh clone of commit ``d42a6a4`` with an empty
build folder, at the Makefile's defaults: the layouts of release 1.1 on
CPUs 0 to 7 and of the grade on CPUs 7 to 14, each at 8 threads; then the
first lane on CPUs 0 to 11 at 12 threads and the second on CPUs 12 to 14
at 3 threads. Nothing else ran on the machine beside it. It started at
10:08 and ended at 15:16 with status 0, after 5 hours 8 minutes
(18,468 s). Every job left its done mark and none a failure mark.

The layouts ended at about 10:26, when the first sign-off logs were
written (18 minutes after the start), each with its pin stage, its
record-tag ECO and the ECO level's synthesis and equivalence (both
proofs EQUIVALENT, at 10:21 and 10:26), and the straps of every top
matched the bump feed points. The jobs ran at the following times (ends
from the done marks, starts from the end of the job before it in the
same lane).

====================================  ======  =====  =====  =======
Job                                   Lane    Start  End    Minutes
====================================  ======  =====  =====  =======
``fpa_tile``                          first   10:26  10:41  15
``ithaca_fpa_eco2``                   first   10:41  11:43  62
``ithaca_fpa_1125mhz_eco2``           first   11:43  12:43  60
``ithaca_fpa_eco1``                   first   12:43  13:36  53
``ithaca_fpa_1125mhz``                first   13:36  14:24  48
``ithaca_fpa``                        first   14:24  15:16  52
``fpa_tile_1125mhz``                  second  10:26  11:20  54
checks, ``ithaca_fpa_eco2``           second  11:20  11:24  4
checks, ``ithaca_fpa_1125mhz_eco2``   second  11:24  11:28  4
checks, ``ithaca_fpa_eco1``           second  11:28  11:32  4
checks, ``ithaca_fpa_1125mhz``        second  11:32  11:36  4
``ithaca_fpa_eco2``, draw 2           second  11:36  13:51  135
====================================  ======  =====  =====  =======

The second lane ended at 13:51, 1 hour 25 minutes before the first.
The first lane's top-level sign-offs took 48 to 62 minutes at 12
threads, 3 to 7 minutes more each than in run 14 (43 to 59 minutes);
the last two, which ran with the second lane ended, took 5 and 4
minutes more, so the draw beside them does not explain it. Five readings of the machine's memory
during the run (of 47 GB) showed at most 31 GB in use, with 15 GB still
available (11:57, a top-level sign-off beside the draw), and the
kernel's log holds no process ended by the out-of-memory killer during
the run.

2. Verdicts and figures
=======================

The verdict lines of ``make signoff`` are given below
(``runs/excerpts/signoff_run15.txt``; the check lines of both ECO levels
are in ``runs/excerpts/signoff_ithaca_fpa_eco2_run15.txt`` and
``runs/excerpts/signoff_ithaca_fpa_1125mhz_eco2_run15.txt``)::

    SIGNOFF PASS fpa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fpa_tile_1125mhz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    checks-release-eco2: PASS (build/signoff-logs/checks-release-eco2.log)
    checks-1125mhz-eco2: PASS (build/signoff-logs/checks-1125mhz-eco2.log)
    checks-release: PASS (build/signoff-logs/checks-release.log)
    checks-1125mhz: PASS (build/signoff-logs/checks-1125mhz.log)
    SIGNOFF PASS ithaca_fpa_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS ithaca_fpa_1125mhz_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS ithaca_fpa_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PARTIAL ithaca_fpa_eco2 (not signed off): 1 passed; ...   (--only drc --seed 2: drc passed, 602 windows)
    SIGNOFF PASS ithaca_fpa_1125mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ithaca_fpa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every ``--record`` run wrote ``runs/signoff.csv``, and the file came out
byte for byte the committed one. Every check line of every level's
report equals run 14's excerpt, apart from the build folder's name in
the four survivor notes of each ECO level, and every figure of the
reports of ``fpa_tile``, ``fpa_tile_1125mhz``, ``ithaca_fpa_eco2`` and
``ithaca_fpa_1125mhz_eco2`` equals run 13's build 8 but the simulator's
time (86, 86, 99 and 99 figures compared). So the table of run 14,
section 3, stands for run 15: +8.5 ps setup and +5.4 ps hold at
``ithaca_fpa_eco2``, +24.6 ps and +8.5 ps at
``ithaca_fpa_1125mhz_eco2``, 85 and 93 cells added, 154 and 181 nets
routed again, 1.68% and 1.79% IR drop, 345.5 and 363.5 mW, 96.7% of
all and 85% of control mutants caught. The second draw of
``ithaca_fpa_eco2`` (``--seed 2``) found no rule broken on its 602
windows.

3. Project checks
=================

The second lane ran ``make checks`` on both ECO tops and both pin-stage
tops, about 4 minutes each, and every check passed
(``runs/excerpts/checks_run15.txt``): scan shift through 8 chains and
12,815 of 12,815 flops (longest 1,818) at each ECO top, the four-state
and random-start resets, SLVT share (11.4% and 18.4%), relay hops (at
most 220 um), skew through the hierarchy (73.5 and 53.7 ps slow, 57.7
and 42.2 ps fast), flat timing into the tiles (worst +154.6 and +107.2
ps setup slow, +31.7 and +34.3 ps hold fast, over 36 hops each), and
the floorplan, channel and notch checks with their three damaged copies
caught. The lines equal run 14's apart from two lines a check that give
the clock period, which run 14's excerpt left out.

4. After the run
================

The grade's second DRC draw (``make
signoff-draw-ithaca_fpa_1125mhz_eco2 SIGNOFF_SIDE_CPUS=0-14
SIGNOFF_SIDE_THREADS=14``) started on the same build folder at 15:16,
when ``make signoff`` had ended, and passed at 15:51 after 35 minutes
(2,110 s; its drc check 2,106 s): no rule broken on its 602 windows, with
check lines equal to run 14's second draw of this level. Beside nothing
else, at 14 threads, a draw takes about a quarter of its time at 3
threads (117 to 135 minutes).

5. Not done
===========

- ``signoff run --release`` at ``ithaca_fpa_eco2`` and
  ``ithaca_fpa_1125mhz_eco2``, about 51 minutes each, one at a time.
- The hand-off views from this build folder: ``make handoff``, ``make
  handoff GRADE=1125mhz``, then ``make handoff ECO2=1`` with and without
  ``GRADE=1125mhz``. They ran on run 14's build (run 14, section 5),
  whose sign-off figures and check lines equal this run's.
- The release notes of 1.3 and the tag ``v1.3``, which wait for the
  release bars.
