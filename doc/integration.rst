.. ===========================================================================
.. integration.rst   Ithaca-FPA placement and hook-up on a chip
.. ===========================================================================

==============================
Ithaca-FPA integration notes
==============================

1. Design
=========

Ithaca-FPA (``ithaca_fpa``) is a hard block of the neighbor-force stage of
a star-cluster N-body accelerator in ASAP7. A chip carries eight of them,
each holding 1,024 particles. The block contains 12 force tiles
(``fpa_tile``), ten SRAMs and its own control, and it closes at 1.0625 GHz
(941 ps) at the slow corner. The host writes on a 256-bit stream and reads
results on a 128-bit stream, both taken by the chip's reduction node in the
block's notch, and a serial ring on its own clock links the blocks.

The ports and their behaviour are specified in the interface document
(Ithaca-FPA interface) and the internal structure in the specification
(Ithaca-FPA specification). This document gives what a chip needs to place
and connect the block, as release 1.2.4 hands it over: the routed top
with its stream pins moved onto the notch's edges by the pin stage (level
``ithaca_fpa_eco1``), and the 1.125 GHz grade of section 12. Every level
of both grades gives SIGNOFF PASS with the release bars in run 23, one
``make signoff`` in a fresh clone of commit ``2769de0`` with an empty
build folder. Blocks of releases 1.0 to 1.2.3 can give a pass other ring
values than the interface, with no error reported (Ithaca-FPA releases,
sections 1.1, 2.1, 3.1 and 4.1), so a chip should take release 1.2.4.

Figures marked (run 23) come from the sign-off and the project checks of
that run, and figures marked (run 10) from release 1.1's, where the
tile, its layout and the pins are the same. The pin stage changes no
cell, so figures of the cells, clocks and power of the top are those of
the top before it.

2. Outline and notch
====================

The block is an L whose bounding rectangle is 582.336 x 505.44 um
(1.152:1). The upper-right quarter of that rectangle, the notch, is not
part of the block and is left to the reduction node. The corners of the L
are given in the following table, in um, in the block's own coordinates
(orientation N).

=======  =========  =========
Corner   x          y
=======  =========  =========
1        0.000      0.000
2        582.336    0.000
3        582.336    252.720
4        291.168    252.720
5        291.168    505.440
6        0.000      505.440
=======  =========  =========

The block has no cell, wire, via, pin or supply strap inside the notch on
any layer from M1 to M9. The 390 stream pins end exactly on the notch's
edges, the write pins on M6 on its vertical edge and the result pins on M7
on its horizontal edge, so the reduction node's wires abut them at the
outline. Each pin is a 0.5 um rectangle whose outer end is the edge, and
the end of the block's own wire on the pin's layer reaches the edge with
it. The floorplan check (``tests/check_floorplan.py``) holds the layout to
this by shape, and faults a pin or wire that crosses the edge by one
manufacturing grid step (1 nm). It passed on the top of the pin stage of
run 23.

The pins reach the edge through the pin ECO of release 1.1, a metal-only
change of the routed layout of release 1.0, whose pins stood 0.1 um back
from the edges. No cell, via or other net of the block changed. The
block's LEF covers the whole L with its obstruction on every layer up to
the pins, and leaves no channel in it, since no pin stops short of the
outline.

The block's own database also carries blockages on every routing and cut
layer (V0 to Pad) over the notch, from 1 um clear of its two inner edges
out to the bounding rectangle. They keep the block's own tools out of the
free quarter and are not part of the block. A chip flow that reads the
block's DEF must drop them, or the notch is closed to the reduction
node. The routed database (``6_final.odb``) also covers the notch with
the reserved obstructions that a polygon die's floorplan makes on every
layer up to its edges. The DEF does not carry them. On M6 and M7 they
have a window two tracks (0.128 um) wide round the end of each stream
pin, since the router's checker otherwise counts a pin that ends on the
edge as a short and an end-of-line fault against them.

No chip wiring crosses the block. Its signals use M1 to M7, and its M8
and M9 supply mesh covers the whole L.

3. Orientations
===============

The block may be placed in the four orientations of the following table.
W is 582.336 um and H is 505.44 um, and a pin at (x, y) in the block's
coordinates moves to the place given in the last column, measured from the
lower-left corner of the placed bounding rectangle.

===========  ===========  ===============  ================  ====================  ======================
Orientation  Notch        Write pins face  Result pins face  Bottom-edge pins      Pin at (x, y) moves to
===========  ===========  ===============  ================  ====================  ======================
N (R0)       upper right  east             north             bottom, facing south  (x, y)
FN (MY)      upper left   west             north             bottom, facing south  (W - x, y)
FS (MX)      lower right  east             south             top, facing north     (x, H - y)
S (R180)     lower left   west             south             top, facing north     (W - x, H - y)
===========  ===========  ===============  ================  ====================  ======================

The rotations by 90 degrees (E, W and their flips) are not allowed. They
would turn the M5 and M7 pins, the M6 pins and the M9 supply straps across
the kit's preferred directions (M5, M7 and M9 vertical, M6 horizontal).
Mirrored orientations reverse the order of the bits along an edge, so
``wr_data[0]`` is the uppermost write pin in FS and S.

Four blocks in N, FN, FS and S with their notches together leave one free
rectangle of 582.336 x 505.44 um between them, which the write and result
pins of all four face. Eight blocks form two such groups.

4. Pins
=======

The tables in this section are generated by ``doc/gen_pin_tables.py`` from
the top's final DEF and are not edited by hand. Positions are in um,
in orientation N, at the centre of each pin. They were generated
from the final DEF of the pin stage, and the final DEFs of both grades'
tops of run 23 give the same tables.
Pin pitches vary by one track because the pins of a group are spread
evenly over the tracks of their span. The positions of every bit are in
the block's LEF and DEF.

.. pin tables: generated by doc/gen_pin_tables.py, do not edit

The 121 pins on the bottom edge (y = 0.000 um) are listed in the following
table in order of x. Their outer ends reach the edge.

==================  ===  =====  ==================  =====  ==============
Pins                Dir  Layer  x (um)              Count  Pitch (um)
==================  ===  =====  ==================  =====  ==============
``ring_clk``        in   M5     201.180             1
``ring_in``         in   M5     201.900             1
``ring_out``        out  M5     202.620             1
``ring_rst_n``      in   M5     203.340             1
``ring_shift``      in   M5     204.060             1
``ring_update``     in   M5     204.780             1
``rst_n``           in   M5     205.500             1
``scan_en``         in   M5     206.220             1
``scan_in[0:55]``   in   M5     206.940 to 246.684  56     0.720 to 0.768
``scan_out[0:55]``  out  M5     247.404 to 287.148  56     0.720 to 0.768
``clk``             in   M5     289.212             1
==================  ===  =====  ==================  =====  ==============

The 259 pins on the vertical edge of the notch (x = 291.168 um) are listed
in the following table in order of y. Their outer ends reach the edge.

==================  ===  =====  ==================  =====  ==============
Pins                Dir  Layer  y (um)              Count  Pitch (um)
==================  ===  =====  ==================  =====  ==============
``wr_data[0:255]``  in   M6     254.736 to 312.016  256    0.192 to 0.256
``wr_last``         in   M6     312.272             1
``wr_ready``        out  M6     312.464             1
``wr_valid``        in   M6     312.720             1
==================  ===  =====  ==================  =====  ==============

The 131 pins on the horizontal edge of the notch (y = 252.720 um) are listed
in the following table in order of x. Their outer ends reach the edge.

===================  ===  =====  ==================  =====  ==============
Pins                 Dir  Layer  x (um)              Count  Pitch (um)
===================  ===  =====  ==================  =====  ==============
``res_data[0:127]``  out  M7     293.200 to 349.776  128    0.384 to 0.448
``res_last``         out  M7     350.224             1
``res_ready``        in   M7     350.672             1
``res_valid``        out  M7     351.120             1
===================  ===  =====  ==================  =====  ==============

Every signal pin is one rectangle. The sizes are given in the following
table.

=====  ================  ====
Layer  Size x by y (um)  Pins
=====  ================  ====
M5     0.024 x 0.400     121
M6     0.500 x 0.032     259
M7     0.032 x 0.500     131
=====  ================  ====

The supply pins are vertical straps over the whole die. They are given in
the following table.

=======  =====  ==========  ======  ============  ===========  ==========  ================
Net      Layer  Width (um)  Straps  x first (um)  x last (um)  Pitch (um)  y span (um)
=======  =====  ==========  ======  ============  ===========  ==========  ================
``VDD``  M9     1.600       26      9.560         279.560      10.800      2.151 to 503.289
``VDD``  M9     1.600       27      290.360       571.160      10.800      2.151 to 251.720
``VSS``  M9     1.600       27      4.160         284.960      10.800      2.151 to 503.289
``VSS``  M9     1.600       27      295.760       576.560      10.800      2.151 to 251.720
=======  =====  ==========  ======  ============  ===========  ==========  ================

.. end of pin tables

The scan bits are assigned in section 9.

5. Supplies
===========

5.1 Grid and feed points
------------------------

The block's supply pins are its M9 straps (``VDD`` and ``VSS``), 1.6 um
wide at a pitch of 10.8 um per rail, the two rails alternating every
5.4 um. The M9 straps sit on an M8 mesh with via stacks down to the M5
straps of the tiles and the hub. The chip connects to the block only
through its bumps on these straps.

The block's IR drop is computed with ideal supplies at feed points under
the chip's bump pads, one 16 um pad every 50 um on each rail. The pads are
placed in the block's coordinates (orientation N) as given in the following
table. A pad counts only where it lies wholly inside the L.

=======  ==================  ==================  ======  ===========  =========
Rail     Pad centre x (um)   Pad centre y (um)   Pads    Feed points  Source
=======  ==================  ==================  ======  ===========  =========
VDD      12.5 + 50 i         25 + 50 j           90      405          (run 23)
VSS      37.5 + 50 i         25 + 50 j           80      360          (run 23)
=======  ==================  ==================  ======  ===========  =========

A feed point is placed at three heights on every strap of the pad's rail
that passes under the pad. The feed points are generated from the routed
DEF by ``flow/bumps.py``, and the sign-off reads them from the top's power
configuration. Because the straps of a rail are 10.8 um apart, a 16 um pad
over the straps lands on one or two straps of its rail. The IR
figures below hold only for the pad grid of the table, so a block placed
with another pad grid, or mirrored against the chip's bump grid, needs the
IR analysis repeated with its own pads.

5.2 Power and IR drop
---------------------

The static IR drop limit is 3% per rail. It is shared as 0.75% inside the
tile and 2.25% at the top, and it is counted from the feed points, so the
chip's own drop up to the bumps is not part of it. The power and the drop
of each level are given in the following table.

==============  =========  =====================  ===================  =========
Level           Share      Drop                   Workload power       Source
==============  =========  =====================  ===================  =========
``fpa_tile``    0.75%      0.16%                  19.2 mW a tile       (run 10)
``ithaca_fpa``  2.25%      VDD 1.58% (11.1 mV),   345 mW, the tiles    (run 23)
                           VSS 1.68% (11.8 mV)      included
==============  =========  =====================  ===================  =========

Both levels are within their shares. The power is that of the
testbench's sustained workload. It counts each SRAM at the 6 mW (256 x 256)
or 2 mW (256 x 64) of the specification, so the top's power and drop are
estimates.

6. Clocks
=========

Both clocks enter on the bottom edge on M5. ``clk`` drives one tree that
is balanced to the tiles' clock pins with their own insertion delay.
``ring_clk`` clocks only the ring's shift segment, its two shadows, the
pointer to the latest shadow and the ring side of the update handshake.
The two clocks are asynchronous, and the chip must not time paths between
them. The clock figures are
given in the following table, as the arrival at the block's registers
from the clock pin.

============  ========  ===========  ===========  =============  =============  =========
Clock         Period    Registers    Insertion,   Insertion,     Skew,          Source
                                     slow (ps)    fast (ps)      slow / fast
============  ========  ===========  ===========  =============  =============  =========
``clk``       941 ps    91,714       479.0 to     297.8 to       81.4 / 56.6    (run 23)
                                     560.3        354.4          ps
``ring_clk``  20 ns     301          184.6 to     105.8 to       10.3 / 13.5    (run 23)
                                     194.8        119.3          ps
============  ========  ===========  ===========  =============  =============  =========

The skew limit of the specification is 100 ps through the hierarchy. The
port budgets of section 8 count from the mean arrival at the registers,
so the chip's clock to the reduction node's registers must be balanced
against the block's insertion delay above.

The ring clock must not run faster than 50 MHz in functional use, and
``clk`` must run at a period of 3.9 ns or less while the ring is updated,
so that the handshake ends within 8 ``ring_clk`` cycles. An
update crosses to ``clk`` by a four-phase request, an acknowledge for each
of the two shadows and the pointer to the latest shadow, each through a
two-flop synchronizer, and the interface document (Ithaca-FPA interface,
section 4.1) gives when a start command sees it.

7. Resets
=========

Both resets are active low and asynchronous at the pins. Each is
synchronized by two flops in its own domain and acts synchronously, so its
clock must run for the whole of the reset. What each reset clears and
when the ports accept the first transfer are given in the interface
document (Ithaca-FPA interface, section 6). The hook-up is given in the
following table.

==============  ===============  ========================  ==============================
Reset           Domain           Minimum length            Timing at the pin
==============  ===============  ========================  ==============================
``rst_n``       ``clk``          8 ``clk`` cycles, and     reaches its synchronizer
                                 released no earlier than  within 941 ps, no hold check
                                 ``ring_rst_n`` when both
                                 are applied
``ring_rst_n``  ``ring_clk``     4 ``ring_clk`` cycles     reaches its synchronizer
                                                           within 20 ns, no hold check
==============  ===============  ========================  ==============================

At power-up both resets are applied, and the order above leaves the
holding register of the ring values at zero. Either reset may be applied
alone. ``rst_n`` keeps the memory contents and
the ring domain, and ``ring_rst_n`` keeps the ``clk`` domain.

8. Port budgets
===============

The chip must meet the budgets of the following table. The time outside
counts from the mean clock arrival at the block's registers of that clock,
at every corner, with 25 ps setup and 8 ps hold uncertainty on top. An
input must arrive within the maximum and must not change before the edge.
For an output, the chip's path from the pin into its capture register,
setup included, takes at most the maximum, and it may not ask for hold
time after the edge.

====================  ==========================================  ============  ============  ========
Interface             Ports                                       Clock         Max outside   Min
====================  ==========================================  ============  ============  ========
Write stream          ``wr_valid``, ``wr_data``, ``wr_last`` in,  ``clk``       360 ps        0
                      ``wr_ready`` out
Result stream         ``res_valid``, ``res_data``, ``res_last``   ``clk``       400 ps        0
                      out, ``res_ready`` in
Ring                  ``ring_in``, ``ring_shift``,                ``ring_clk``  10 ns         0
                      ``ring_update`` in, ``ring_out`` out
Scan, functional      ``scan_en``, ``scan_in``, ``scan_out``      chain's       10% of its    0
                                                                  clock         period
Every port, shift     all but the clocks and resets               10 ns         3 ns          0
====================  ==========================================  ============  ============  ========

In a chain of blocks the ring's output budget of one block and the input
budget of the next add up to the whole 20 ns period. The chip's wire and
the ``ring_clk`` skew between neighbors must therefore come out of the
slack that the blocks' real ring paths leave.

9. Scan
=======

Every flop is a mux-D scan flop. The chains are stitched by location
after placement, so only the hand-off netlists hold them. In the RTL every
scan output is tied to zero. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and the chains are given in the following table. Tile t
is instance ``g_arm_tiles[a].g_tile[p]`` with t = 6a + p, p = 0 next to the
inner corner.

=============  ============  =========================  ======  =====================  =========
Scan bits      Clock         Flops                      Chains  Flops a chain          Source
=============  ============  =========================  ======  =====================  =========
4t to 4t + 3   ``clk``       tile t                     48      1,646 to 1,647         (run 23)
48 to 54       ``clk``       the top's own              7       at most 1,810          (run 23)
55             ``ring_clk``  the top's own              1       301                    (run 23)
=============  ============  =========================  ======  =====================  =========

The chains shift at 100 MHz (10 ns) on ``clk`` and on ``ring_clk`` with
``scan_en`` high, and the longest chain takes 1,810 shift cycles. The
clock gates take ``scan_en`` as their test enable, so every flop is
clocked while it is high. Each flop's QN feeds the next scan input, so a
chain can invert. The scan shift simulation (``make check-scan``) shifts
random data through the chains of each level's routed netlist and reports
each chain's length and polarity. It passed on the tile's four chains and
the top's own eight (run 23).

``scan_en`` fans out through a buffer tree to every scan flop and clock
gate of the block. It is a constant in both timing modes, low in
functional mode and high in shift mode, so its own change is not timed.
It should change only while both clocks are stopped. Capture is timed only as functional
mode, and no separate capture mode is constrained.

10. SRAM views and estimates
============================

The ten SRAMs are the kit's example macros: eight ``fakeram7_256x256``
(the particle banks) and two ``fakeram_256x64`` (the active lists). They
have a typical Liberty view and a LEF abstract only, with no layout and no
slow or fast view. The following rest on these views and are estimates:

* timing of every path into or out of an SRAM at the slow and fast
  corners, which carries a 10% derate instead of the 5% of other cells,
  and the SRAMs' input hold, which hold buffers in the bank channels meet
* the top's power and static IR drop, with each SRAM at its stated power
* DRC and LVS, which take the SRAMs as their LEF pins

The block's GDS holds no layout for the SRAMs. The chip must merge a
layout for each with the same footprint and pins, and repeat the timing,
IR drop, DRC and LVS of the block with the memory's own views.

11. Open items
==============

The items open at the time of run 23 are listed in the following table.
The sign-off's pending list is empty.

=============================  =============================================  ==========
Item                           State                                          Source
=============================  =============================================  ==========
Top setup and hold margins     +63.0 ps setup at the slow corner and +9.7     (run 23)
                               ps hold at the fast corner at 941 ps; +28.9
                               ps and +3.9 ps at 888 ps
Global routing                 10 edges at the top and one at the tile at     (run 23)
                               941 ps, 14 at the top at 888 ps, over the
                               reserved capacity with free real tracks, and
                               detailed routing clean
Surviving mutants              seven of the top, three of them in the ring's  (run 23)
                               logic, one with an outcome that the
                               interface leaves free and two that the
                               directed bench catches, and five of the tile
                               with its tile-level bench (eight by the
                               top-level bench alone, which a release
                               counts), with the sign-off's bars met
RTL comparison of the tile     365 of 19,890 compare points (the              (run 10)
                               multipliers' products) rest on random
                               cycles, 372 at the grade
SRAM views                     typical only, no layout (section 10)
``scan_en`` change             not timed in either mode (section 9)
Ring budgets                   the two 10 ns budgets take the whole ring
                               period between neighbors (section 8)
CI duration                    1,237 s on the landing of release 1.2.3,       (CI)
                               against its aim of 20 minutes
Grade's tile hold              +4.3 ps at the fast corner (release 1.1's      (run 23)
                               tile: +7.9 ps)
Record tags                    the record-tag ECO of release 1.3 does not
                               apply to the tops of releases 1.2.1 to
                               1.2.3, and was not tried on 1.2.4's (section
                               13)
=============================  =============================================  ==========

12. Speed grade 1.125 GHz
=========================

Release 1.2 adds a second grade of the block, with ``clk`` at 888 ps
(1.125 GHz) at the slow corner in place of 941 ps. Its levels are
``fpa_tile_1125mhz`` and ``ithaca_fpa_1125mhz``, and its views are built
by ``make handoff GRADE=1125mhz`` into ``build/handoff_1125mhz/``, under
the same file and cell names as release 1.1's, so that a chip takes either
grade by folder. The grade's top and its tiles come as a set: the tile of
the grade is a different netlist and layout from release 1.1's, and its
timing views hold only for the grade. Its routed top is shown in
``doc/pictures/ithaca_fpa_1125mhz_routed.png``.

The grade keeps the outline, the notch, the orientations, the pins, the
supply grid and its feed points, the SRAMs, the scan chains, the resets
and every port delay given in nanoseconds of sections 2 to 10. The read-back
check of ``make handoff GRADE=1125mhz`` holds the grade's top LEF to
release 1.1's, pin by pin (name, direction, use, layer, shape and place),
with the same size and origin. The items that differ are given in the
following table.

==============================  ======================  ======================
Item                            Release 1.1             1.125 GHz grade
==============================  ======================  ======================
``clk`` period                  941 ps                  888 ps
Scan ports, functional mode     94.1 ps outside         88.8 ps outside
``rst_n`` to its synchronizer   within 941 ps           within 888 ps
Setup slack, slow corner        +63.0 ps                +28.9 ps
Hold slack, fast corner         +9.7 ps                 +3.9 ps
``clk`` insertion, slow         479.0 to 560.3 ps       572.8 to 659.5 ps
Skew, slow / fast               81.4 / 56.6 ps          86.7 / 70.5 ps
Static IR drop, worst rail      1.68% VSS               1.79% VSS
Workload power                  345 mW                  364 mW
SLVT share, tile / top          11.1% / 13.8%           11.7% / 11.9%
==============================  ======================  ======================

The figures come from run 23, the release run of release 1.2.4. The
chip's clock to the reduction node's registers must be balanced against
the grade's own insertion delay, and its paths to the stream ports get
the same 360 ps and 400 ps outside as in release 1.1, which leave the
block 53 ps less inside (Ithaca-FPA specification, section 10.4).

13. Record tags
===============

Release 1.3 returns a record tag in bits [127:118] of result beat 2 of
both grades, at the levels ``ithaca_fpa_eco2`` (941 ps) and
``ithaca_fpa_1125mhz_eco2`` (888 ps). The tag holds the pass tag that the
host gives in START header bits [52:48] and the record's entry number
within its pass (Ithaca-FPA interface, section 3.1). The change is a
functional ECO on the routed tops. It changes none of the outline,
orientations, pins and supply grid of sections 2 to 5. It was made on the
routed tops of release 1.2, and it does not yet apply to those of
releases 1.2.1 to 1.2.3; it was not tried on those of release 1.2.4.

The reduction node adds the records of the eight blocks for each active
particle, one record from each block. The eight records must carry the
same pass tag and the same entry, and the node should check this before
it adds them. The host gives the start commands of one pass the same tag
on all eight blocks, and gives each pass a tag that differs from the
previous pass's, for example by counting passes modulo 32. A mismatch
means that the eight records do not come from the same pass and entry,
and their sum must not be used.

A reset of ``rst_n`` of one block alone in mid-pass loses the records of
that pass that the block has not yet delivered, and a start command that
waited behind the pass. The block's next records carry the tag of the
first start command that it accepts after the reset, while the other
blocks still deliver the lost pass's records. The node therefore sees the
block's records a pass or more apart from the other blocks' at the first
record after the loss, since the lost pass's records never come from
that block. A reset of ``ring_rst_n`` alone does not touch the tags. What
the node sees in each case is given in the following table.

=========================================  ===================================
Case                                       Records of one block against the
                                           other blocks'
=========================================  ===================================
Normal operation                           same pass tag and entry
``rst_n`` of the block alone in mid-pass   from the first record after the
                                           loss, the tag of a later pass
                                           than the other blocks'
``ring_rst_n`` of the block alone          same pass tag and entry
Block of releases 1.0 to 1.2.4             zero in bits [127:118]
=========================================  ===================================

Releases 1.0 to 1.2.4 ignore the header bits and give zero in bits
[127:118]. A node that checks the tags therefore needs every block of
the chip from release 1.3, of either grade.
