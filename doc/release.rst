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
given in the integration notes (Ithaca-FPA integration notes). Figures
marked (run 05) are those of run 05 and are replaced by the final run's.
The block is not signed off at run 05 (section 4).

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

The main figures are given in the following table.

==============================  ======================  ====================
Figure                          Specification           Release 1.0
==============================  ======================  ====================
Compute clock, slow corner      941 ps                  +19.2 ps (run 05)
Hold, fast corner               8 ps uncertainty        +3.8 ps (run 05)
Skew through the hierarchy      at most 100 ps          81.7 ps (run 05)
Static IR drop, top             2.25% share             2.58% (run 05)
Static IR drop, tile            0.75% share             0.16% (run 05)
DRC, top                        no rule beyond a stock  3 rules (run 05)
                                block's
Cells, total                    about 450,000           508,443 (run 04)
pass_cycles                     at most 6,600           6,366 (run 05)
Power, workload                 none                    345 mW, estimate
                                                        (run 05)
Sign-off, tile / top            SIGNOFF PASS            PASS / FAIL (run 05)
==============================  ======================  ====================

4. Open items
=============

At run 05 the top fails static IR drop and DRC in the supply via stacks
from M8 down to M5. The SRAMs have typical views and no layout, so timing
through them, power and IR drop are estimates. The full list, with what
each item means for the chip, is in the integration notes (Ithaca-FPA
integration notes, section 11).
