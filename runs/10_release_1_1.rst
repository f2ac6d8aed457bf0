.. ===========================================================================
.. 10_release_1_1.rst   The clean run of release 1.1
.. ===========================================================================

========================================
Run 10: the clean run of release 1.1
========================================

Release 1.1 is built and signed off from one ``make signoff`` in a
clean checkout, as release 1.0 was in run 08, now with the pin ECO of run
09 after the top and the tile-level bench in the tile's sign-off.

1. Final run
============

The final run is ``make signoff LAYOUT_THREADS=8 LAYOUT_CPUS=0-7
SIGNOFF_THREADS=12 CHECK_CPUS=8-11 CHECK_THREADS=4`` in a fresh clone of
commit ``ff91d1b`` with an empty build folder. It synthesized both
levels, built the tile and the top to GDS, applied the pin ECO, ran the
sign-off of the tile, the top and the ECO level with ``--record``, and
then the project checks. It took 144 min of wall time (started 09:01,
exit status 0). For part of it CI ran beside it on seven cores,
and the second DRC draw of run 09 on three.

The layout equals run 08's and run 09's: the final DEFs of the tile, the
top and the ECO level are byte for byte those of the release build
folder in which run 09 ran, and the ECO stage printed the same lines (390
pins and wire ends extended, 0 checker violations before and after). The
flow's own slack is +10.2 ps setup at the slow corner and +5.7 ps hold
at the fast corner, before and after the ECO.

The verdict lines of the three sign-off runs are these
(``runs/excerpts/signoff_*_run10.txt`` hold every check's line)::

    SIGNOFF PASS fpa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ithaca_fpa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  frozen       25 of 25 items passed, 489 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS ithaca_fpa_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The record runs wrote figures equal to the committed ones in every row
of ``runs/signoff.csv``. The ECO level's frozen check and goals give 0 cells added,
removed, resized or moved and 390 nets rerouted, every kept item and
every frozen layer at 0 changes.

The main figures are those of run 08 and run 09, and are given in the
following table.

==================================  ==========  ============  =================
Figure                              fpa_tile    ithaca_fpa    ithaca_fpa_eco1
==================================  ==========  ============  =================
Setup slack, slow corner            +30.5 ps    +16.6 ps      +16.6 ps
Hold slack, fast corner             +7.9 ps     +5.4 ps       +5.4 ps
Static IR drop, worst rail          0.16%       1.68% VSS     1.68% VSS
DRC (602 drawn windows)             pass        pass          pass
Mutants caught, all / control       90% / 90%   96.7% / 85%   96.7% / 85%
Stream pins on the outline          n/a         0 of 390      390 of 390
==================================  ==========  ============  =================

The tile's mutation figures count its tile-level bench as an extra bench,
which catches the three chain-valid mutants 99, 102 and 107. By the
top-level bench alone, which binds at a release, the sign-off gives 90%
and 75%. The tile's coverage is 99.6% of lines and 99.7% of branches, by
the top-level bench alone as well. The tile's RTL comparison rests on
random cycles for 365 of 19,890 compare points, as in run 08.

2. Project checks
=================

Every project check of ``make checks`` passed, on the ECO level as the
top (``runs/excerpts/checks_run10.txt``): scan shift through the tile's 4
chains (1,646 to 1,647 flops) and the top's own 8 (at most 1,798), the
four-state and random-start reset runs, the SLVT share (tile 11.1%, top
11.4%), the relay hops (at most 220 um, 0 faults), skew through the
hierarchy (73.5 ps slow, 57.7 ps fast), flat timing from the root
registers into every tile with each tile's arrival spread (worst
+154.6 ps setup slow, +31.7 ps hold fast), the floorplan check of both
final DEFs (tile at 59.0%, widest channel 10.78 um, nothing in the
notch), and the notch check's three damaged copies, each caught with its
one fault.

3. Release bars
===============

``signoff run signoff/ithaca_fpa_eco1.toml --release -j 12`` was started
on the final run's layout with its own output folder once the final run
had ended. It exited 0 with this verdict::

    SIGNOFF PASS ithaca_fpa_eco1: 31 passed; not applicable: antenna, rebuilt, faults

4. Hand-off views
=================

``make handoff-views``, ``make handoff-check`` and
``make handoff-check-damaged`` ran on the final run's layout, the top's
views from the ECO level (``runs/excerpts/handoff_run10.txt``). The
manifests name commit ``ff91d1b`` and the source level
``ithaca_fpa_eco1``. The LEF writer opened no pin channel. The results are
given in the following table.

==================================  ====================  ====================
Read-back check                     ``fpa_tile``          ``ithaca_fpa`` from
                                                          the ECO
==================================  ====================  ====================
Timing from the hand-off netlist,   pass, within 0.30 ps  pass, within 0.91 ps
SPEF, SDC and Liberty, against the  of sign-off           of the ECO level's
sign-off, both modes, three                               sign-off
corners (tolerance 3 ps)
LEF pins against the GDS            pass, 585 signal      pass, 511 signal
                                    pins                  pins, 0 faults
Layout (GDS and DEF read back)      pass                  pass
==================================  ====================  ====================

Each check failed on its damaged view, as it must: the tile's SPEF with
tripled capacitances, the tile's LEF with a pin moved 1 um, the top's LEF
with ``res_data[0]`` pulled back 0.1 um and its strip obstructed (shut
in), and the top's DEF with a tile moved 1 um.

5. Open
=======

- The top's margins stay thin: +16.6 ps setup at the slow corner, +5.4 ps
  hold at the fast corner.
- Global routing of release 1.0 ends 2 edges over the adjusted capacity at
  the top and 1 at the tile; detailed routing is clean at every level.
- DRC samples 602 of 3,009 windows at the top. Two draws of the ECO level
  (runs 09 and 10) passed; no deck ran over the whole die.
- The SRAMs have typical views and no layout, so timing through them,
  power and IR drop are estimates.
- The tile's RTL comparison rests on random cycles for 365 points.
- The sign-off counts the tile-level bench for mutants and coverage but
  not at a release, where the tile's control mutants score 75% by the
  top-level bench alone and 99, 102 and 107 survive there.
- CI passed in 1,742 s on seven cores beside this run, so its 20-minute
  aim was not measured on this landing.
