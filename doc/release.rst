.. ===========================================================================
.. release.rst   Ithaca-FPA release 1.0
.. ===========================================================================

==========================
Ithaca-FPA release 1.0
==========================

1. Release
==========

Release 1.0 hands the hard block ``ithaca_fpa`` (12 tiles of ``fpa_tile``
under the top, ten SRAMs) to chip integration. Placement and hook-up are
given in the integration notes (Ithaca-FPA integration notes). The
figures below are those of run 07. Both levels give SIGNOFF PASS on that
layout, but the release bars (``signoff run --release``) have not been
run, so release 1.0 is not yet made (section 4).

2. Views
========

``make handoff`` builds every view from the layouts of both levels. The
views are listed in the following table.

==========================  ================================================
View                        Contents
==========================  ================================================
GDS                         the top with the tiles merged, the SRAMs
                            without layout
LEF                         abstract of the top
Liberty                     slow, fast and typical corners of the top
Netlists                    with and without supply connections
SPEF                        one for each extraction corner
SDC                         standalone, one for each mode (functional and
                            scan shift)
DEF                         the routed top
Floorplan and grid scripts  the floorplan generator's output and the power
                            grid scripts of both levels
Manifest                    every file of the hand-off with its checksum
==========================  ================================================

3. Figures
==========

The main figures are given in the following table. They come from the
layout of run 07, built by ``make signoff`` from a clean checkout of
commit ``5779886``.

==============================  ======================  ====================
Figure                          Specification           Run 07
==============================  ======================  ====================
Compute clock, slow corner      941 ps                  +16.6 ps setup slack
Hold, fast corner               8 ps uncertainty        +5.4 ps
Skew through the hierarchy      at most 100 ps          73.5 ps
Static IR drop, top             2.25% share             1.58% VDD, 1.68% VSS
Static IR drop, tile            0.75% share             0.16%
DRC, top                        no rule beyond a stock  none, on the drawn
                                block's                 windows
Cells, total                    about 450,000           511,161 routed
pass_cycles                     at most 6,600           6,366
Power, workload                 none                    345 mW, estimate
Sign-off, tile / top            SIGNOFF PASS            PASS / PASS
==============================  ======================  ====================

4. Open items
=============

The top's sign-off passed when run again after the tile's, in the build
of the clean run, and the release bars have not been applied. The hand-off
pin check fails on the 390 stream pins that stand 0.1 um inside the
notch's edges. The SRAMs have typical views and no layout, so timing
through them, power and IR drop are estimates. The full list, with what
each item means for the chip, is in the integration notes (Ithaca-FPA
integration notes, section 11).
