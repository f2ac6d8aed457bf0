.. ===========================================================================
.. 21_release_1_2_3.rst   Release 1.2.3: one make signoff in a fresh clone
.. ===========================================================================

====================================================================
Run 21: release 1.2.3, one ``make signoff`` with the release bars
====================================================================

Run 21 is release 1.2.3's build and sign-off in one command: ``make
signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``61273ad``
(``/work/rel123``), whose build folder is a link to a new, empty folder.
Commit ``61273ad`` holds the mend of the copy after ``rst_n``, the
bench, the documents of that change and the record of the tops' figures
that run 20 renewed. The release commit, tagged ``v1.2.3``, changes only
documents, run records and excerpts against it.

1. Run
======

The run started at 18:52 and ended at 22:44 with status 0. The layouts
of both grades, synthesis included, ran side by side from 18:52 to 19:04
(release 1.1's on
CPUs 0 to 7, the grade's on 7 to 14, at 8 threads each). Every level's
final DEF and both tops' synthesized netlists equal run 20's byte for
byte, so run 20's record applies as it stands. The lanes followed, each
job leaving its done mark and none a failure mark:

====================================  ======  =====  =====  =======
Job                                   Lane    Start  End    Minutes
====================================  ======  =====  =====  =======
``fpa_tile``                          first   19:04  19:22  18
``ithaca_fpa_eco1``                   first   19:22  20:31  69
``ithaca_fpa_1125mhz``                first   20:31  21:35  64
``ithaca_fpa``                        first   21:35  22:34  59
``fpa_tile_1125mhz``                  second  19:04  20:08  64
checks, release 1.1's grade           second  20:08  20:13  5
checks, ``GRADE=1125mhz``             second  20:13  20:18  5
``ithaca_fpa_eco1``, draw 2           second  20:18  22:44  146
====================================  ======  =====  =====  =======

The hand-off of release 1.1's grade ran beside the lanes from 20:33 to
21:00 on CPU 11, once the tile's and ``ithaca_fpa_eco1``'s reports were
written, and the grade's from 21:35 to 22:01 once its top's report was
(section 4). The record-tag ECO was tried on run 20's build on CPU 11
(run 20, section 5) from 21:36 to 21:37.

2. Verdicts and figures
=======================

The verdict lines are given below (``runs/excerpts/signoff_run21.txt``;
the check lines of each level are in ``runs/excerpts/release_*_run21.txt``,
and the second draw's in
``runs/excerpts/signoff_ithaca_fpa_eco1_seed2_run21.txt``)::

    SIGNOFF PASS fpa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fpa_tile_1125mhz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    checks-release: PASS (build/signoff-logs/checks-release.log)
    checks-1125mhz: PASS (build/signoff-logs/checks-1125mhz.log)
    SIGNOFF PASS ithaca_fpa_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS ithaca_fpa_1125mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ithaca_fpa: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PARTIAL ithaca_fpa_eco1 (not signed off): 1 passed; not run: lock, design, bench, ... (--only drc --seed 2: drc passed, 602 windows)

The lock check compares the project's locked files and passes at every
level. The record check compares each level's main figures with
``runs/signoff.csv`` and passes at every level: the tiles' against their
rows of release 1.2.1, and the tops' against run 20's rows, every figure
equal to its record to the record's rounding but power, which lies
within 0.3% of release 1.2.1's rows (345.57 against 346.23 mW, and 364.24
against 363.44 mW). The main figures are given in the following table.

==========================  ==============  ==============  ==============  ==============
Figure                      ``fpa_tile``    ``ithaca_fpa``  ``fpa_tile``    ``ithaca_fpa``
                            941 ps          ``_eco1``       ``_1125mhz``    ``_1125mhz``
==========================  ==============  ==============  ==============  ==============
Setup slack, slow           +30.5 ps        +32.7 ps        +33.7 ps        +6.7 ps
Hold slack, fast            +7.9 ps         +7.8 ps         +4.3 ps         +8.8 ps
Cells, synthesized          32,922          53,991          33,238          54,406
Cells, placed               36,433          71,907          36,277          71,485
Cell area                   5,408.9 um^2    10,484.4 um^2   5,433.0 um^2    10,411.3 um^2
Static IR drop, worst rail  0.16%           1.68%           0.19%           1.79%
Power, workload             19.2 mW         345.6 mW        20.4 mW         364.2 mW
Mutants, all / control      90% / 75%       93.3% / 85%     90% / 75%       93.3% / 85%
Verdict                     PASS, 28        PASS, 31        PASS, 28        PASS, 30
==========================  ==============  ==============  ==============  ==============

The top's power and IR drop rest on the SRAMs' stated power and are
estimates, and so are the paths through the SRAMs, whose timing views are
typical only. The tiles' mutants are counted by the top-level bench
alone, as at every release. ``ithaca_fpa_eco1``'s pin stage adds,
removes, resizes and moves no cell, and its frozen check passes on 25 of
25 items. The mutation runs of the tops leave the five survivors of
release 1.2.2 (14, 16, 95, 106 and 113).

3. Project checks
=================

The second lane's ``make checks`` of both grades' pin-stage tops passed
(``runs/excerpts/checks_run21.txt``): scan shift through 4 tile chains
and 8 top chains (12,966 of 12,966 flops, the longest 1,810, the ring's
299), the four-state and random-start resets, the directed bench's 33
runs (the three earlier cases and the 30 of ``sync_order``, with its new
sweep), SLVT share (13.5% and 13.1% at the tops), relay hops, skew
through the hierarchy (73.5 and 88.5 ps slow, 64.4 and 75.8 ps fast,
against 100 ps), flat timing into the tiles (every hop met, worst +129.3
and +142.0 ps setup slow, +28.2 and +25.5 ps hold fast), and the
floorplan, channel and notch checks with their three damaged copies
caught. The case ``reset_window`` is not among these runs (run 20,
section 2).

4. Hand-off
===========

``make handoff`` and ``make handoff GRADE=1125mhz`` ran in the fresh
clone on CPU 11 (section 1) and ended with status 0
(``runs/excerpts/handoff_run21.txt``). The manifests name commit
``61273ad`` and the source levels (``ithaca_fpa_eco1`` and
``ithaca_fpa_1125mhz``). Every read-back check passed, and every damaged
view failed its check. The results are given in the following table.

==================================  ====================  ====================
Read-back check                     941 ps                888 ps
==================================  ====================  ====================
Timing, both modes, three corners   tile within 0.30 ps,  tile within 0.22 ps,
(tolerance 3 ps)                    top within 1.05 ps    top within 1.28 ps
LEF pins against the GDS            0 faults at both      0 faults at both
                                    levels                levels
Layout (GDS and DEF read back)      pass at both levels   pass at both levels
Top LEF against release 1.1's       not applicable        513 of 513 pins
grade, same build                                         equal
Damaged views                       4 of 4 caught         5 of 5 caught
==================================  ====================  ====================

The pin tables of the integration notes, generated again by
``doc/gen_pin_tables.py`` from the final DEFs of both grades' pin stages,
come out unchanged.

5. Not run
==========

- The grade's top's second DRC draw. Each top's DRC sign-off samples
  602 of its 3,009 windows; release 1.1's top also passed its second
  draw here.
- The record-tag ECO levels, whose script stops on these tops (run 20,
  section 5).
- The directed ring-value bench on the netlists. It runs on the RTL
  only.
- DRC over the whole die.
