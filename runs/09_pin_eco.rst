.. ===========================================================================
.. 09_pin_eco.rst   Stream pins to the notch's edges by a metal-only ECO
.. ===========================================================================

==============================================================
Run 09: stream pins to the notch's edges by a metal-only ECO
==============================================================

Release 1.0 left the top's 390 stream pins 0.1 um inside the notch's
edges, and the hand-off's pin check failed on every one. Two attempts
with the pins on the edge had failed at detailed routing: run 06 (trial
b, 390 router faults) and run 08 (section 4, 780 faults, an end-of-line
fault and a short between each pin and the notch). This run finds what
the router counted as metal at the edge, and then makes a third attempt
that differs from both: a metal-only ECO on the routed database of
release 1.0 that extends each pin and the end of its wire to the edge,
and opens the router's view of the notch at those pins only. All of it
ran on run 08's layout, rebuilt in the release build folder, at commit
``80b334c`` and after.

1. Diagnosis
============

The router's message in the detailed-routing log of run 08's trial (the
build with the pins on the edge) names a notch of the die, which counts
as an obstruction, for all 780 faults, and says that no wire mends them
(``tools/excerpts/eco_pins_run09.txt`` holds the lines). Its own
report gives the two shapes of each fault::

    violation type: Short
            srcs: net:wr_data[0] obstruction:
            bbox = (291.1670, 254.7200) - (291.1690, 254.7520) on Layer M6
    violation type: Lef58SpacingEndOfLine
            srcs: net:wr_data[0] obstruction:
            bbox = (291.1680, 254.6800) - (291.1680, 254.7920) on Layer M6

Three candidates were read from that trial's routed database. The
project's own blockages over the notch start 1 um clear of its edges
(x from 292.168 um, y from 253.720 um) and cannot touch a pin that ends
at x = 291.168 um. The router's setting that lets metal reach the die's
outer edge left the count at 780, so the edge spacing of abutting blocks
is not the cause either. The database also holds 30 obstructions, marked as reserved
for the system, one on every layer of the technology (M1 to M9, V0 to
V9, Pad, and the base layers Active, Gate, the wells and the Vt layers),
each covering exactly the notch from (291.168, 252.720) to
(582.336, 505.440) um, and a reserved placement blockage of the same box.
These meet the notch's edges.

They come from the floorplan step itself. Initializing the synthesized
top of release 1.0 alone on the L polygon, with no project script, gave
0 obstructions before and 30 after, the same boxes, with the message
that the floorplan is initialized in polygon mode. The router takes the
reserved M6 and M7 obstructions for metal, so a pin ending on the edge
abuts a wide shape: a short where they touch and an end-of-line fault in
front of the pin's end. The DEF does not carry these obstructions, and
the GDS has no shape in the notch.

2. Change
=========

``eco/pins.tcl`` runs on the top's final database (``6_final.odb``)
after the top's own ECO and fill stages, as ``make eco-pins-top``, and
writes the level ``ithaca_fpa_eco1``:

- Each port whose pin stops at most 0.2 um short of an inner edge of the
  L is found from the die polygon and the pin boxes: 390 pins, 259 on M6
  (write stream) and 131 on M7 (result stream), 0 already on the edge.
- Each pin shape is extended by 0.1 um on its own layer to the edge (0.4
  to 0.5 um long), with its placement status kept.
- The end of each pin's wire inside the pin on the pin's layer gets a
  new segment from that end to 16 nm short of the edge, so that its end
  extension of half the 32 nm width reaches the edge.
- The reserved M6 and M7 obstructions get a window round each pin's end,
  two tracks (0.128 um) on every side, which clears the 0.072 um spacing
  that the checker keeps to a wide shape. The rest of the notch stays
  obstructed on every layer.
- The router's checker counts the violations before and after, and the
  stage stops if the change adds any. It writes the database, DEF, GDS
  (by the flow's own merge step), an extraction and the final timing of
  both corners.

No cell, via or other net is touched, and the stage runs and reports also
when no pin is short of the edge.

3. Trials
=========

The first window, one track on every side, left 918 spacing faults
between the pins and the obstruction's new edges, since the checker
takes the obstruction for a wide shape (0.072 um spacing). Two tracks
cleared them. The same change without the windows gives the trials'
780 faults again, 390 shorts and 390 end-of-line faults. The figures
are given in the following table.

=================================  ==========  ============  ==========
Database                           Checker     Router's own  Pin shapes
                                   faults      check         on edge
=================================  ==========  ============  ==========
Release 1.0 (pins 0.1 um back)     0           0             0 of 390
Run 08 trial (routed to the edge)  780         780           390
ECO without windows                780         not run       390
ECO, windows of one track          918         not run       390
ECO, windows of two tracks         0           0             390
=================================  ==========  ============  ==========

4. Sign-off of the ECO level
============================

The ECO level ``ithaca_fpa_eco1`` has its own sign-off configuration,
which includes the top's locked limits under its own name, the top's
power and bump feed points, and a ``[frozen]`` table whose start is the
final DEF of release 1.0 as rebuilt. Its own goals are that no cell is
added, removed, resized or moved, and that at most the 390 stream nets
are rerouted.

The checks were run in the order below, each with its own output folder,
on run 08's layout with the ECO applied, at 8 threads or fewer beside
other work.

- ``--only routing``: PASS, 6 of 6 items (0 opens of 81,687 nets, 0
  shorts, 0 rule violations, no net above M7), 937 s.
- ``--only drc``: stopped by hand after 198 of its 602 windows, because
  the whole run below draws the same windows with the same seed and two
  runs of the deck side by side would have taken over two hours. It was
  not used for any verdict.
- The whole sign-off with ``--record`` (75 min): every check passed but
  ``frozen``, which failed on the list of layers. That list names the
  layers whose wires, vias and fill the check holds unchanged, and it
  then held M6 and M7, the two layers that the change touches::

      FAIL  frozen       8 of 10 items passed, 600 s
              fail layer/M6: 259 changes: wr_data[0] (wire new at 285.264 254.736), ...
              fail layer/M7: 131 changes: res_data[0] (wire new at 293.2 227.28), ...

  The list is now every other routing and cut layer (M1 to M5, M8, M9,
  V0 to V9). ``--only frozen,goals`` on the same layout then gave frozen
  25 of 25 items passed, with every layer and every kept item at 0
  changes, and the five ECO goals met (cells_added, cells_removed,
  cells_resized and cells_moved 0, nets_rerouted 390). The record run
  wrote the level's 15 figures to ``runs/signoff.csv``.
- ``--only drc --seed 2``, a second draw of 602 windows: PASS, 3 of 3
  items, in 141 min at 3 threads. Of its windows, 14 hold M6 shapes of
  the write pin row's last 0.8 um before the edge and 15 hold M7 shapes
  of the result pin row's.

The figures of the ECO level against the top of release 1.0 (run 08's
sign-off) are given in the following table.

==================================  ====================  ====================
Figure                              ``ithaca_fpa``,       ``ithaca_fpa_eco1``,
                                    run 08                run 09
==================================  ====================  ====================
Hand-off pin check, top             390 faults            0 faults
Stream pins on the outline          0 of 390              390 of 390
Router's checker at the pins        0                     0
Setup slack, slow corner            +16.6 ps              +16.6 ps
Hold slack, fast corner             +5.4 ps               +5.4 ps
Flow's own slack after the ECO,     +10.2 ps / +5.7 ps    +10.2 ps / +5.7 ps
setup slow / hold fast
Static IR drop, VDD / VSS           1.58% / 1.68%         1.58% / 1.68%
DRC (deck, 602 windows)             pass                  pass
Routing                             pass                  pass, 0 violations
LVS (traced to the cells' pins)     pass                  pass, 0 of 513 ports
                                                          without their label
Frozen                              not applicable        25 of 25 items, 0
                                                          cells added, removed,
                                                          resized or moved,
                                                          390 nets rerouted
Mutants caught, all / control       96.7% / 85%           96.7% / 85%
==================================  ====================  ====================

The worst setup path is unchanged, from ``u_host_interface.start_fields``
into ``u_read_skid.field_left``. The stream ports' own paths gain only
0.1 um of wire and pin each, and the worst output hold path at the slow
corner is a result pin's (``res_data[102]``, +143.2 ps). DRC draws 602 of
the die's 3,009 windows. Of the 602 that this run's deck drew, 12 hold
M6 shapes of the write pin row's last 0.8 um before the edge and 8 hold
M7 shapes of the result pin row's, read from the windows' GDS files.

5. Project checks
=================

``make checks`` ran on the ECO level (its default top) and passed every
check in 3 min 20 s: scan shift through the tile's 4 chains and the top's
own 8 (6,587 and 12,795 flops), the four-state reset runs, the
random-start reset runs (each reset alone and both, two seeds), the SLVT
share (tile 11.1%, top 11.4%), relay hops (at most 220 um, 0 faults),
skew through the hierarchy (73.5 ps slow, 57.7 ps fast), flat timing
from the root registers into every tile (each tile's spread printed), and
the floorplan check on both final DEFs.

The floorplan check now builds every pin, wire, patch, via and footprint
as a shape in database units and faults any positive-area overlap with
the notch. It passes release 1.0's DEF and the ECO's, and
``make check-floorplan-damaged`` shows it failing on three copies of the
ECO's DEF in which one shape crosses the edge by one manufacturing grid
step (1 nm)::

    res_pin: caught, FAIL pin res_data[0] has a shape on M7 in the notch at (293.184, 252.72) to (293.216, 252.721) um
    wr_pin: caught, FAIL pin wr_data[0] has a shape on M6 in the notch at (291.168, 254.72) to (291.169, 254.752) um
    res_wire: caught, FAIL net res_data[0] has a wire on M7 in the notch at (293.184, 252.72) to (293.216, 252.721) um

The check as it stood in release 1.0 passed the first and third copies.

The hand-off views of the top were built from the ECO database. The pin
check of the top's LEF and GDS gives 0 faults on 511 signal pins, the LEF
writer opens no channel (390 on release 1.0's views), and a new damaged
case, ``res_data[0]`` pulled back 0.1 um with the strip obstructed, fails
as shut in. The other damaged cases fail as before. The top's timing
read-back was not run against this level's sign-off in this run, and is
part of run 10.

6. Open
=======

- The ECO touches only what the stream pins need, so every open item of
  run 08 but the pin check stands: thin margins at the top, the global
  routing edges, the SRAMs' typical views and the tile's RTL comparison
  resting on random cycles for 365 points.
- DRC samples windows: 12 and 8 windows of the first draw and 14 and 15
  of the second reach the write and result pin rows (section 4). No deck
  was run over the whole pin rows.
- The release is built and signed off from a clean checkout in run 10.
