.. ===========================================================================
.. 19_release_1_2_2.rst   Release 1.2.2 with the release bars
.. ===========================================================================

=================================================
Run 19: release 1.2.2, sign-off with release bars
=================================================

Run 18 laid out both grades from an empty build folder at commit
``3ad5f12`` and renewed the record of the tops' figures (commit
``008d80e``). Run 19 is the release's sign-off: ``make -j2 signoff-lanes
SIGNOFF_FLAGS=--release`` on run 18's layouts, in a checkout of commit
``008d80e`` whose build folder is run 18's, followed by the hand-off
views of both grades. It is the second of two make commands on one build
folder, not one ``make signoff``; the layouts come from the committed
files alone, and ``make signoff`` builds the same.

1. Run
======

A first start at 13:14, as ``make signoff-lanes`` without ``-j2``, ran the
lanes one after the other, and its first job stopped at once: the
sign-off refused a folder that held run 17's tile report, copied in by
run 18 (section 5 of its record). It was stopped, both tile folders and
the job marks were removed, and run 19 started again at 13:17 with the
two lanes side by side as ``make signoff`` runs them: release 1.1's tile
and the three tops at 12 threads on CPUs 0 to 11, and the grade's tile,
the project checks of both grades and release 1.1's top's second DRC
draw at 3 threads on CPUs 12 to 14. It ended at 16:44 with status 0,
after 3 hours 27 minutes, and every job left its done mark and none a
failure mark. The jobs ran at the following times (ends from the done
marks).

====================================  ======  =====  =====  =======
Job                                   Lane    Start  End    Minutes
====================================  ======  =====  =====  =======
``fpa_tile``                          first   13:17  13:33  16
``ithaca_fpa_eco1``                   first   13:33  14:31  58
``ithaca_fpa_1125mhz``                first   14:31  15:35  64
``ithaca_fpa``                        first   15:35  16:38  63
``fpa_tile_1125mhz``                  second  13:17  14:08  51
checks, release 1.1's grade           second  14:08  14:12  4
checks, ``GRADE=1125mhz``             second  14:12  14:16  4
``ithaca_fpa_eco1``, draw 2           second  14:16  16:44  148
====================================  ======  =====  =====  =======

The hand-off of release 1.1's grade ran beside the lanes from 14:33 on
CPU 11, once the tile's and ``ithaca_fpa_eco1``'s reports were written,
and the grade's after its top's report (section 4).

2. Verdicts and figures
=======================

The verdict lines are given below (``runs/excerpts/signoff_run19.txt``;
the check lines of each level are in
``runs/excerpts/release_*_run19.txt``, and the second draw's in
``runs/excerpts/signoff_ithaca_fpa_eco1_seed2_run19.txt``)::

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
rows of release 1.2.1, every figure equal to its record to the record's
rounding, and the tops' against run 18's rows, every figure equal but
power, which lies within 0.3% of release 1.2.1's rows (345.87 against
346.23 mW, and 364.52 against 363.44 mW). The tiles' reports equal run
17's but for the simulator's time, and count the tiles' mutants by the top-level bench
alone, 90% of all and 75% of control, as at every release. The main
figures are given in the following table.

==========================  ==============  ==============  ==============  ==============
Figure                      ``fpa_tile``    ``ithaca_fpa``  ``fpa_tile``    ``ithaca_fpa``
                            941 ps          ``_eco1``       ``_1125mhz``    ``_1125mhz``
==========================  ==============  ==============  ==============  ==============
Setup slack, slow           +30.5 ps        +22.0 ps        +33.7 ps        +46.5 ps
Hold slack, fast            +7.9 ps         +4.8 ps         +4.3 ps         +6.8 ps
Cells, synthesized          32,922          53,994          33,238          54,343
Cell area                   5,408.9 um^2    10,810.6 um^2   5,433.0 um^2    10,618.8 um^2
Static IR drop, worst rail  0.16%           1.68%           0.19%           1.79%
Power, workload             19.2 mW         345.9 mW        20.4 mW         364.5 mW
Mutants, all / control      90% / 75%       93.3% / 85%     90% / 75%       93.3% / 85%
Verdict                     PASS, 28        PASS, 31        PASS, 28        PASS, 30
==========================  ==============  ==============  ==============  ==============

The top's power and IR drop rest on the SRAMs' stated power and are
estimates, and so are the paths through the SRAMs, whose timing views are
typical only. ``ithaca_fpa_eco1``'s pin stage adds, removes, resizes and
moves no cell and reroutes 390 nets, and its frozen check passes on 25
of 25 items. The mutation runs of the tops leave the five survivors of
release 1.2.1 (14, 16, 95, 106 and 113).

3. Project checks
=================

The second lane's ``make checks`` of both grades' pin-stage tops passed
(``runs/excerpts/checks_run19.txt``): scan shift through 4 tile chains
and 8 top chains (12,965 of 12,965 flops, the longest 1,810, the ring's
299), the four-state and random-start resets, the directed bench's 33
runs (the three earlier cases and the 30 of ``sync_order``), SLVT share
(11.4% and 18.4% at the tops), relay hops, skew through the hierarchy
(75.6 and 69.7 ps slow, 62.1 and 53.0 ps fast, against 100 ps), flat
timing into the tiles (every hop met, worst +154.9 and +157.9 ps setup
slow, +30.2 and +46.3 ps hold fast), and the floorplan, channel and notch
checks with their three damaged copies caught.

4. Hand-off
===========

``make handoff`` ran in the checkout of commit ``008d80e`` from 14:32 to
14:58 on CPU 11, beside the lanes, once the reports of ``fpa_tile`` and
``ithaca_fpa_eco1`` were written, and ``make handoff GRADE=1125mhz`` from
15:35 to 16:02 once that of ``ithaca_fpa_1125mhz`` was. Both ended with
status 0 (``runs/excerpts/handoff_run19.txt``). The manifests name
commit ``008d80e`` and the source levels (``ithaca_fpa_eco1`` and
``ithaca_fpa_1125mhz``). Every read-back check passed, and every damaged
view failed its check. The results are given in the following table.

==================================  ====================  ====================
Read-back check                     941 ps                888 ps
==================================  ====================  ====================
Timing, both modes, three corners   tile within 0.30 ps,  tile within 0.22 ps,
(tolerance 3 ps)                    top within 1.29 ps    top within 0.50 ps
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

- The grade's top's second DRC draw, which run 17 ran after its lanes.
  Each top's DRC sign-off samples 602 of its 3,009 windows; release 1.1's
  top also passed its second draw here.
- The record-tag ECO levels, whose script stops on these tops (run 18,
  section 4).
- The directed ring-value bench on the netlists. It runs on the RTL
  only.
- DRC over the whole die.
