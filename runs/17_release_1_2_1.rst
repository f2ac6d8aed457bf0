.. ===========================================================================
.. 17_release_1_2_1.rst   Clean run of release 1.2.1 with the release bars
.. ===========================================================================

=========================================================
Run 17: the clean run of release 1.2.1, with release bars
=========================================================

Run 16 signed off the ring-value repair at its five levels, but with
``make signoff-lanes`` on the layouts of an earlier ``make
signoff-layouts`` in the same build folder, and without the release bars
(run 16, section 7). Run 17 is the release's run: one ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``d385507`` with an
empty build folder, which builds both grades from the RTL and applies the
release bars at every level, followed by the hand-off views of both
grades.

1. Run
======

The run took the Makefile's default schedule: the layouts of release
1.1's grade on CPUs 0 to 7 and of the 1.125 GHz grade on CPUs 7 to 14,
each at 8 threads, then the first lane on CPUs 0 to 11 at 12 threads and
the second on CPUs 12 to 14 at 3 threads. Nothing else ran on the
machine beside it until its first lane had ended. It started at 06:09
and ended at 09:50 with status 0, after 3 hours 41 minutes (13,246 s).
Every job left its done mark and none a failure mark.

A first start of the same command, in a clone in the cache folder, was
stopped after 44 minutes, once the first verdict showed that
the sign-off had found no locked files beside that clone and had taken
its lock check as not applicable (``SIGNOFF PASS fpa_tile: 27 passed;
not applicable: lock, ...``). Run 17 was started again in a clone beside
the project, where the lock check compares the locked files and passes
at every level.

The layouts ended at 06:24, 14 minutes after the start. The jobs ran at
the following times (ends from the done marks, starts from the end of
the job before it in the same lane).

====================================  ======  =====  =====  =======
Job                                   Lane    Start  End    Minutes
====================================  ======  =====  =====  =======
``fpa_tile``                          first   06:24  06:42  18
``ithaca_fpa_eco1``                   first   06:42  07:50  68
``ithaca_fpa_1125mhz``                first   07:50  08:46  56
``ithaca_fpa``                        first   08:46  09:40  54
``fpa_tile_1125mhz``                  second  06:24  07:25  61
checks, release 1.1's grade           second  07:25  07:30  5
checks, ``GRADE=1125mhz``             second  07:30  07:34  4
``ithaca_fpa_eco1``, draw 2           second  07:34  09:50  136
====================================  ======  =====  =====  =======

The hand-off of both grades (section 5) ran on CPUs 0 to 11 once the
first lane had ended, beside the second lane's draw, which kept CPUs 12
to 14.

2. Layouts
==========

Every layout came out as run 16's. The final DEF and the routed database
(``6_final.odb``) of each of the six layout folders (both tiles, both
tops and both pin stages) are equal byte for byte to run 16's, and so is
each GDS but for the dates in its library and structure headers, which
were left out of the comparison. The flow's figures, read from run 17's
global and detailed routing logs, are therefore run 16's: global routing
ends over the adjusted capacity on 3 edges of
release 1.1's top, 9 of the grade's top and 1 of release 1.1's tile, and
none of the grade's tile, and detailed routing ends with 0 violations at
every level. The pin tables of the integration notes, generated again
from the final DEFs of both grades' pin stages, come out unchanged.

3. Verdicts and figures
=======================

The verdict lines of ``make signoff`` are given below
(``runs/excerpts/signoff_run17.txt``; the check lines of each level are
in ``runs/excerpts/release_*_run17.txt``)::

    SIGNOFF PASS fpa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fpa_tile_1125mhz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    checks-release: PASS (build/signoff-logs/checks-release.log)
    checks-1125mhz: PASS (build/signoff-logs/checks-1125mhz.log)
    SIGNOFF PASS ithaca_fpa_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS ithaca_fpa_1125mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ithaca_fpa: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PARTIAL ithaca_fpa_eco1 (not signed off): 1 passed; not run: lock, design, bench, ... (--only drc --seed 2: drc passed, 602 windows)

The release bars add two checks to run 16's. The lock check compares
the project's locked files and passes at every level, and the record
check compares each level's main figures with ``runs/signoff.csv`` as
run 16 wrote it, and passes at every level (16 of 16 items at each tile,
17 of 17 at each top), each figure equal to its record to the record's
rounding. A release
also counts the tiles' mutants by the top-level bench alone, without the
tile-level bench: 90% of all and 75% of control at both tiles (bars 85%
and 70%), where run 16 gave 90% and 90% with the tile-level bench,
leaving the three survivors 99, 102 and 107 that only the tile-level
bench catches. Apart from that figure and the simulator's time, every
figure of the reports of ``fpa_tile``, ``fpa_tile_1125mhz``,
``ithaca_fpa_eco1`` and ``ithaca_fpa_1125mhz`` equals run 16's (86, 86, 99
and 94 figures compared). The 15 recorded figures of ``ithaca_fpa``, whose
run 16 report was not kept, equal their record to its rounding. The main
figures are therefore those of run 16, section 4, and are given in the
following table.

==========================  ==============  ==============  ==============  ==============
Figure                      ``fpa_tile``    ``ithaca_fpa``  ``fpa_tile``    ``ithaca_fpa``
                            941 ps          ``_eco1``       ``_1125mhz``    ``_1125mhz``
==========================  ==============  ==============  ==============  ==============
Setup slack, slow           +30.5 ps        +35.4 ps        +33.7 ps        +49.9 ps
Hold slack, fast            +7.9 ps         +9.3 ps         +4.3 ps         +8.8 ps
Cells, synthesized          32,922          53,542          33,238          53,950
Cell area                   5,408.9 um^2    10,449.9 um^2   5,433.0 um^2    10,447.6 um^2
Static IR drop, worst rail  0.16%           1.68%           0.19%           1.79%
Power, workload             19.2 mW         346.2 mW        20.4 mW         363.4 mW
Mutants, all / control      90% / 75%       93.3% / 85%     90% / 75%       93.3% / 85%
Verdict                     PASS, 28        PASS, 31        PASS, 28        PASS, 30
==========================  ==============  ==============  ==============  ==============

The top's power and IR drop rest on the SRAMs' stated power and are
estimates, and so are the paths through the SRAMs, whose timing views are
typical only.

4. Project checks
=================

The second lane's ``make checks`` of both grades' pin-stage tops passed
(``runs/excerpts/checks_run17.txt``). Their result lines equal run 16's
(``runs/excerpts/checks_run16.txt``) line for line, with the directed
bench's third case ``reset_spacing`` added, which passes at both grades:
scan shift through 4 tile chains and 8 top chains (12,964 of 12,964
flops, the longest 1,810, the ring's 299), the four-state and
random-start resets, the three ring-value cases, SLVT share (13.3% and
18.3% at the tops), relay hops, skew through the hierarchy (98.8 and
57.2 ps slow, 89.1 and 61.1 ps fast, against 100 ps), flat timing into
the tiles, and the floorplan, channel and notch checks with their three
damaged copies caught.

5. Hand-off
===========

``make handoff`` and then ``make handoff GRADE=1125mhz`` ran in the same
clone on run 17's layouts, from 09:40 to 10:02, and both ended with
status 0 (``runs/excerpts/handoff_run17.txt``). The manifests name commit
``d385507`` and the source levels (``ithaca_fpa_eco1`` and
``ithaca_fpa_1125mhz``). Every read-back check passed, and every damaged
view failed its check. The results are given in the following table.

==================================  ====================  ====================
Read-back check                     941 ps                888 ps
==================================  ====================  ====================
Timing, both modes, three corners   tile within 0.30 ps,  tile within 0.22 ps,
(tolerance 3 ps)                    top within 0.74 ps    top within 0.26 ps
LEF pins against the GDS            0 faults at both      0 faults at both
                                    levels                levels
Layout (GDS and DEF read back)      pass at both levels   pass at both levels
Top LEF against release 1.1's       not applicable        513 of 513 pins
grade, same build                                         equal
Damaged views                       4 of 4 caught         5 of 5 caught
==================================  ====================  ====================

6. After the run
================

The grade's second DRC draw (``make signoff-draw-ithaca_fpa_1125mhz
SIGNOFF_SIDE_CPUS=0-14 SIGNOFF_SIDE_THREADS=14``) started on the same
build folder at 10:03, once the hand-off had ended, and passed at 10:38
after 35 minutes (its drc check 2,078 s): no rule broken on its 602
windows (``runs/excerpts/signoff_ithaca_fpa_1125mhz_seed2_run17.txt``).
Each top's DRC thus passed on two draws of 602 of its 3,009 windows in
run 17, as in run 16.

7. Not run
==========

- The record-tag ECO levels, whose script stops on these tops (run 16,
  section 3).
- The directed ring-value bench on the netlists. It runs on the RTL
  only.
- DRC over the whole die. Each draw samples 602 of the top's 3,009
  windows.
