.. ===========================================================================
.. 12_release_1_2.rst   The clean run of release 1.2
.. ===========================================================================

========================================
Run 12: the clean run of release 1.2
========================================

Release 1.2 is built from one ``make signoff`` in a clean checkout, which
now builds release 1.1's levels and the 1.125 GHz grade's side by side
and signs off all five levels.

1. Final run
============

The final run is ``make signoff`` in a fresh clone of commit
``240a4cf`` with an empty build folder, at the Makefile's defaults: 8
layout threads and 7 sign-off threads a grade, release 1.1 on CPUs 0 to 7
and the grade on CPUs 7 to 14. It started at 17:05 and ended at 19:32
(147 min) with exit status 2.

The layouts came out byte for byte as expected: the final DEFs of
``fpa_tile``, ``ithaca_fpa`` and ``ithaca_fpa_eco1`` equal run 10's, and
those of ``fpa_tile_1125mhz``, ``ithaca_fpa_1125mhz`` and its pin stage
equal the second build of run 11.

Two sign-off runs did not finish. The sign-off of ``ithaca_fpa`` and
that of ``ithaca_fpa_1125mhz`` were ended by the kernel's out-of-memory
killer (the sign-off's own process, 9.8 and 13.0 GB resident), while a
third run outside ``make signoff``, the release bars of
``fpa_tile_1125mhz``, was started beside them::

    Out of memory: Killed process 8098 (python3) ... anon-rss:9796764kB
    Out of memory: Killed process 11806 (python3) ... anon-rss:12975012kB

Each stream then went on with its next step, so the ECO level, the
grade's second DRC draw and the project checks of both grades ran. Two
top-level sign-offs at a time fit in the machine's 48 GB; three did not.
``make signoff`` itself runs at most two at a time, so its own schedule
stands, and nothing else may run beside it.

The sign-off of ``ithaca_fpa_1125mhz`` was then run again alone, on the
same build folder, with the same command and 12 threads
(``signoff run signoff/ithaca_fpa_1125mhz.toml -j 12 --record``), from
19:28 to 20:28. The sign-off of ``ithaca_fpa``, release 1.0's
top, was not run again. Its layout equals run 10's byte for byte, where it
gave SIGNOFF PASS, and the ECO level built on it passed here.

The verdict lines are given below (``runs/excerpts/signoff_*_run12.txt``
hold every check's line)::

    SIGNOFF PASS fpa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fpa_tile_1125mhz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ithaca_fpa_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PARTIAL ithaca_fpa_1125mhz (not signed off): 1 passed; not run: ...   (--only drc --seed 2)
    SIGNOFF PASS ithaca_fpa_1125mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record   (run again alone)

The record rows of ``fpa_tile`` and ``ithaca_fpa_eco1`` came out equal to
the committed ones of run 10, so release 1.1's figures are unchanged. The
grade's rows are new.

2. Figures of the grade
=======================

The main figures of the grade are given in the following table, beside
release 1.1's of run 10.

==================================  ================  ====================
Figure                              Release 1.1       1.125 GHz grade
                                    (run 10)          (run 12)
==================================  ================  ====================
Period                              941 ps            888 ps
Setup slack, tile / top, slow       +30.5 / +16.6     +33.7 / +24.6 ps
Hold slack, tile / top, fast        +7.9 / +5.4       +4.3 / +8.5 ps
Port skew, top (limit 5%)           22.5 ps           14.2 ps
Static IR drop, tile                0.16%             0.19%
Static IR drop, top, worst rail     1.68% VSS         1.79% VSS (12.5 mV)
Power, tile / top                   19.2 / 345 mW     20.4 / 363 mW
Synthesized cells, tile / top       32,922 / 53,270   33,238 / 53,818
Routed cells, tile / top            36,433 / 73,965   36,277 / 71,034
SLVT share, tile / top              11.1% / 11.4%     11.7% / 18.4%
Mutants caught, top, all / control  96.7% / 85%       96.7% / 85%
DRC, top                            pass              pass, two draws
==================================  ================  ====================

The stall run of the grade's bench reports 20% stalled cycles against
19% at release 1.1, since the sign-off runs the bench at the level's own
period; the results stay bit-identical.

3. Project checks
=================

``make checks`` ran for both grades at the end of the run, on the ECO
level and on the grade's pin stage as the tops, and every check passed.
The grade's figures are given in the following table.

=================================  ==========================================
Check                              1.125 GHz grade
=================================  ==========================================
Scan shift                         tile 4 chains (1,646 to 1,647 flops), top
                                   8 chains (at most 1,798), all shift
Four-state and random-start        pass, each reset alone and both, two
resets                             seeds
SLVT share                         tile 11.7%, top 18.4% (limit 25%)
Relay hops                         at most 220 um, 0 faults
Skew through the hierarchy, clk    53.7 ps slow, 42.2 ps fast (limit 100)
Flat timing from the root          every hop met at 888 ps: worst setup
registers into the tiles           +107.2 ps slow (relay A 1 to relay B
                                   1.0), worst hold +34.3 ps fast (relay B
                                   to tile 0.4), each tile's spread reported
Floorplan                          tile at 59.3%, widest channel 10.78 um,
                                   nothing in the notch; the three damaged
                                   copies each caught with its one fault
=================================  ==========================================

Release 1.1's checks gave run 10's figures.

4. Release bars and hand-off
============================

``signoff run --release`` at ``fpa_tile_1125mhz`` (3 threads, beside
the run's top-level sign-offs) gave::

    SIGNOFF PASS fpa_tile_1125mhz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

By the top-level bench alone it catches 90% of all the tile's mutants
and 75% of those in control logic.

At ``ithaca_fpa_1125mhz`` the release bars were started at 20:28 beside
the hand-off. Its DRC stopped when the disk filled (``errno=28`` writing
a window's GDS), and the run was ended. Old build folders were deleted
and the run was started again alone at 20:47 with 14 threads, and ended
at 21:38 with::

    SIGNOFF PASS ithaca_fpa_1125mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` (release 1.1, the top from ``ithaca_fpa_eco1``) and
``make handoff GRADE=1125mhz`` ran on run 12's build with the hand-off
scripts of commit ``eecb1e1`` (``runs/excerpts/handoff_run12.txt``). The
manifests name that commit and the source levels. Every read-back check
passed: timing from the hand-off views within 0.30 ps (tile) and 0.91 ps
(top) of the sign-off at release 1.1, and within 0.22 ps and 0.88 ps at
the grade; the LEF pins against the GDS with 0 faults at each level; the
layout read back; and the grade's top LEF against release 1.1's, 513 of
513 pins equal with the same size and origin. Every damaged view failed
its check, the grade's also with ``res_data[0]`` moved by one
manufacturing grid step (1 nm).

5. Open
=======

- ``make signoff`` did not pass in one run: two top-level sign-offs were
  ended by the out-of-memory killer, the grade's was run again alone and
  passed, and release 1.0's top (``ithaca_fpa``) was not run again. Its
  layout equals run 10's byte for byte.
- The run took 147 min to its end, short of a full run, since one
  top-level sign-off failed early; a full run with two top-level
  sign-offs at a time should take about 3.5 hours by the step times
  above.
- The grade's tile hold (+4.3 ps) is thinner than release 1.1's
  (+7.9 ps), and its tile's RTL comparison rests on random cycles for 372
  compare points.
- Global routing of the grade's top ends 6 edges over the adjusted
  capacity (free real tracks), with detailed routing clean.
