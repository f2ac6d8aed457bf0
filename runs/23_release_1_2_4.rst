.. ===========================================================================
.. 23_release_1_2_4.rst   Release 1.2.4: one make signoff in a fresh clone
.. ===========================================================================

====================================================================
Run 23: release 1.2.4, one ``make signoff`` with the release bars
====================================================================

Run 23 is release 1.2.4's build and sign-off in one command: ``make
signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``2769de0``
(``/work/rel124``), whose build folder is a link to a new, empty folder.
Commit ``2769de0`` holds the mend of the ring handshake, its two checks,
the ECO's hold margin of the top and the record of the tops' figures that
run 22 renewed. The release commit, tagged ``v1.2.4``, changes only
documents, run records and excerpts against it.

1. Run
======

The run started at 08:11 and ended at 12:06 with status 0. The
layouts of both grades, synthesis included, ran side by side from 08:11
to 08:24 (release 1.1's on CPUs 0 to 7, the grade's on 7 to 14, at 8
threads each). Every level's final DEF and both tops' synthesized
netlists equal run 22's byte for byte, the grade's top after its ECO at
8 ps of hold included, so run 22's record applies as it stands; the GDS
files differ in their time stamps. The lanes followed, each job leaving
its done mark and none a failure mark. The jobs are given in the following table.

====================================  ======  =====  =====  =======
Job                                   Lane    Start  End    Minutes
====================================  ======  =====  =====  =======
``fpa_tile``                          first   08:24  08:37  13
``ithaca_fpa_eco1``                   first   08:37  09:38  61
``ithaca_fpa_1125mhz``                first   09:38  10:42  64
``ithaca_fpa``                        first   10:42  11:51  69
``fpa_tile_1125mhz``                  second  08:24  09:16  52
checks, release 1.1's grade           second  09:16  09:22  6
checks, ``GRADE=1125mhz``             second  09:22  09:28  6
``ithaca_fpa_eco1``, draw 2           second  09:28  12:06  158
====================================  ======  =====  =====  =======

The hand-off of release 1.1's grade ran beside the lanes from 09:38 to
10:03 on CPU 11, once the tile's and ``ithaca_fpa_eco1``'s reports were
written, and the grade's from 10:42 to 11:12 once its top's report was
(section 4).

2. Verdicts and figures
=======================

The verdict lines are given below (``runs/excerpts/signoff_run23.txt``;
the check lines of each level are in ``runs/excerpts/release_*_run23.txt``,
and the second draw's in
``runs/excerpts/signoff_ithaca_fpa_eco1_seed2_run23.txt``)::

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
rows of release 1.2.1, and the tops' against run 22's rows. Every figure equals its record to the
record's rounding but power, which lies within 0.4% of release 1.2.1's
rows (344.94 against 346.23 mW, and 363.77 against 363.44 mW), and the
grade's hold, +3.9 ps against the -0.13 ps that run 22's record run
measured before the ECO at 8 ps, within the record's 17.8 ps (2% of the
period).
The main figures are given in the following table.

==========================  ==============  ==============  ==============  ==============
Figure                      ``fpa_tile``    ``ithaca_fpa``  ``fpa_tile``    ``ithaca_fpa``
                            941 ps          ``_eco1``       ``_1125mhz``    ``_1125mhz``
==========================  ==============  ==============  ==============  ==============
Setup slack, slow           +30.5 ps        +63.0 ps        +33.7 ps        +28.9 ps
Hold slack, fast            +7.9 ps         +9.7 ps         +4.3 ps         +3.9 ps
Cells, synthesized          32,922          54,454          33,238          54,270
Cells, placed               36,433          72,456          36,277          75,484
Cell area                   5,408.9 um^2    10,543.0 um^2   5,433.0 um^2    10,733.3 um^2
Static IR drop, worst rail  0.16%           1.68%           0.19%           1.79%
Power, workload             19.2 mW         344.9 mW        20.4 mW         363.8 mW
Mutants, all / control      90% / 75%       86.7% / 85%     90% / 75%       86.7% / 85%
Verdict                     PASS, 28        PASS, 31        PASS, 28        PASS, 30
==========================  ==============  ==============  ==============  ==============

The top's power and IR drop rest on the SRAMs' stated power and are
estimates, and so are the paths through the SRAMs, whose timing views are
typical only. The tiles' mutants are counted by the top-level bench
alone, as at every release. ``ithaca_fpa_eco1``'s pin stage adds,
removes, resizes and moves no cell, and its frozen check passes on 25 of
25 items. The mutation runs of the tops leave seven
survivors at both grades: the five of release 1.2.3 (14, 16, 95, 106 and
113) and two in the new handshake logic (26 and 29, section 3).

3. Project checks
=================

The second lane's ``make checks`` of both grades' pin-stage tops passed
(``runs/excerpts/checks_run23.txt``): scan shift through 4 tile chains
and 8 top chains (12,971 of 12,971 flops, the longest 1,810, the ring's
301), the four-state and random-start resets, the directed bench's 45
runs (the three earlier cases, the 30 of ``sync_order`` and the 12 of
``reset_window``), the ring handshake's property check (proof and three
covers, about 2.5 minutes), SLVT share (13.8% and 11.9% at the tops),
relay hops, skew through the hierarchy (81.4 and 86.7 ps slow, 56.6 and
70.5 ps fast, against 100 ps), flat timing into the tiles (every hop met,
worst +180.9 and +136.7 ps setup slow, +38.7 and +8.0 ps hold fast), and
the floorplan, channel and notch checks with their three damaged copies
caught.

The sign-off's mutation run of the tops leaves two survivors in the new
handshake logic, 26 (``request_delayed`` stuck at 1) and 29 (the first
stage of ``u_acknowledge_b_sync`` stuck at 1). Each was applied to a
scratch copy of the RTL and ``make check-ring-values`` run on it: 42 of
45 runs fail on 26 (every ``sync_order`` run, where the copy at the
second edge after reset puts values from before it into the holding
register), and 14 of 45 on 29 (``reset_updates``, ``reset_spacing`` and
every ``reset_window`` run, where an update into shadow b taken during
``rst_n`` is lost).

4. Hand-off
===========

``make handoff`` and ``make handoff GRADE=1125mhz`` ran in the fresh
clone on CPU 11 (section 1) and ended with status 0
(``runs/excerpts/handoff_run23.txt``). The manifests name commit
``2769de0`` and the source levels (``ithaca_fpa_eco1`` and
``ithaca_fpa_1125mhz``). Every read-back check passed, and every damaged
view failed its check. The results are given in the following table.

==================================  ====================  ====================
Read-back check                     941 ps                888 ps
==================================  ====================  ====================
Timing, both modes, three corners   tile within 0.30 ps,  tile within 0.22 ps,
(tolerance 3 ps)                    top within 0.91 ps    top within 1.47 ps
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
- The record-tag ECO levels, whose script stopped on the tops of
  releases 1.2.1 to 1.2.3; it was not tried on these tops.
- The directed ring-value bench and the property check on the netlists.
  Both run on the RTL only.
- DRC over the whole die.
