.. ===========================================================================
.. 08_release.rst   The clean final run, the release bars and the hand-off
.. ===========================================================================

================================================================
Run 08: the clean final run, the release bars and the hand-off
================================================================

Run 07 gave SIGNOFF PASS at both levels, but the top's pass came from a
second run of its sign-off after the tile's, not from one ``make signoff``.
This run is that one ``make signoff``, from a clean checkout, with the
tile's sign-off ahead of the top's as the Makefile now orders them. On its
layout it then applies the release bars (``signoff run --release``) at
both levels and builds the hand-off views with ``make handoff``. Nothing
in the RTL, the constraints or the flow changed: commit ``6a6399a`` differs
from commit ``8127281`` only in documents and run records.

1. Final run
============

The final run is ``make signoff LAYOUT_THREADS=8 LAYOUT_CPUS=0-7
SIGNOFF_THREADS=14`` in a fresh clone of commit ``6a6399a`` with an empty
build folder, on a machine with nothing else running. It synthesized both
levels, built the tile and the top to GDS, ran the tile's sign-off, then
the top's, both with ``--record``, and then the project checks. It took
70 min 14 s of wall time (started 01:29:19, exit status 0).

The verdict lines of the two sign-off runs are these
(``runs/excerpts/signoff_fpa_tile_run08.txt`` and
``runs/excerpts/signoff_ithaca_fpa_run08.txt`` hold every check's line)::

    SIGNOFF PASS fpa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ithaca_fpa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The layout is that of run 07. The routed and placed pictures made from
it by ``make layout-pictures`` are byte-for-byte those committed for run
07, the figures that the two record runs wrote to ``runs/signoff.csv``
equal the committed ones of run 07 in every row, and the flow's own
slack after the ECO stage is run 07's (top +10.2 ps setup slow, +5.7 ps
hold fast; tile +25.5 ps and +6.7 ps). The main figures are given in the
following table.

==================================  ====================  ====================
Figure                              ``fpa_tile``          ``ithaca_fpa``
==================================  ====================  ====================
Setup slack, slow corner            +30.5 ps              +16.6 ps
Hold slack, fast corner             +7.9 ps               +5.4 ps
Port skew / clock slew, ``clk``     n/a                   22.5 ps slow /
                                                          30.1 ps typical
Static IR drop (share)              0.16% (0.75%)         1.68% VSS, 1.58% VDD
                                                          (2.25%)
Power, workload                     19.16 mW              345.4 mW with the
                                                          tiles, an estimate
DRC                                 0 markers judged,     0 markers judged,
                                    36 of 108 windows     602 of 3,009 windows
Routed cells                        36,433                73,965
Synthesized logic cells, all        32,917 a tile         448,258
levels (sign-off's count)
Die area                            9,612.2 um^2          294,336 um^2
Mutant survivors (bar met)          8                     4
==================================  ====================  ====================

The worst setup path of the top is run 07's, from the host interface's
start fields into the read skid (``u_host_interface.start_fields[4]`` to
``u_read_skid.field_left[0]``, +16.6 ps).

2. Project checks
=================

Every project check of ``make checks`` passed in the run, with run 07's
figures (``runs/excerpts/checks_run08.txt``): scan shift through all 4
chains of the tile and all 8 of the top's own (6,587 and 12,795 flops),
the four-state reset runs and the random-start reset runs (each reset
alone and both, two seeds), the SLVT share (tile 11.1%, top 11.4%), the
relay hops (at most 220 um, 0 faults), skew through the hierarchy (73.5 ps
slow, 57.7 ps fast, against 100 ps) and flat timing of every hop from the
root registers into the tiles (worst +154.6 ps setup slow, +31.7 ps hold
fast). ``tests/check_floorplan.py --stage final`` was run on both final
DEFs after the run: the tile at 59.0% utilization, the top's widest
channel 10.78 um, the scan chains within 2,000 flops; both pass.

3. Release bars
===============

After the final run, on its layout and in its build folder, each level's
sign-off was run once more with ``--release``, each with its own
``--out``: the tile first, at ``-j 6`` while the top's record run went on,
then the top at ``-j 12``. The release run adds the record check, which
compares the run's main figures with ``runs/signoff.csv``.

Both give SIGNOFF PASS (``runs/excerpts/release_fpa_tile_run08.txt`` and
``runs/excerpts/release_ithaca_fpa_run08.txt``)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fpa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ithaca_fpa: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release run took 23 min 52 s, the top's 47 min 34 s. Every
figure equals the record run's, and the survivors of the mutation runs
are the same. No item is pending, so release 1.0 is made from this
layout.

4. Hand-off views
=================

``make handoff HANDOFF_CPUS=12-14`` was run on the final layout after the
top's record run (8 min 12 s), and again with the hand-off scripts of
commit ``0f82fc7`` (11 min 36 s, the views that the release hands over,
whose manifests name that commit). Both times it built every view of
both levels and ran the read-back checks, with the same results except
for the top's LEF (below):

==================================  ====================  ====================
Read-back check                     ``fpa_tile``          ``ithaca_fpa``
==================================  ====================  ====================
Timing from the hand-off netlist,   pass, within 0.30 ps  pass, within 0.91 ps
SPEF, SDC and Liberty, against the  of sign-off in both   of sign-off in both
sign-off, both modes, three         modes                 modes
corners (tolerance 3 ps)
LEF pins against the GDS            pass, 585 signal      **fail**: 390 faults
                                    pins, supplies on M5  of 511 signal pins
Layout (GDS and DEF read back)      pass                  pass
==================================  ====================  ====================

Each read-back check was also run on a damaged copy of a view that it
passes, by ``make handoff-check-damaged`` (added after the release runs,
and part of ``make handoff`` from then on), on the views of this layout.
Each failed, as it must (``runs/excerpts/handoff_run08.txt``, from the
second run):

==================================  ==========================================
Damaged view                        Verdict of the check
==================================  ==========================================
Tile's slow-corner SPEF, every      timing read-back FAIL: setup -376.49 ps
capacitance times 3                 against +30.49 ps at func SS
Tile's LEF, pin ``bc_drain`` moved  pins FAIL: 3 faults (no GDS shape, off the
1 um in x and -1 um in y            outline, no GDS label inside it)
Top's DEF, tile                     layout FAIL: tile placements differ
``g_arm_tiles[0].g_tile[0]`` moved  between DEF and GDS
1 um in x
==================================  ==========================================

With the timing tolerance raised to 100,000 ps, the target reported that
the timing check did not fail on the damaged SPEF, and exited with an
error.

The top's pin check fails, as it did on the layout of run 06: the 390
stream pins on the notch's edges (the write stream on M6, the result
stream on M7) stand 0.1 um inside the outline, for example
``res_data[0]`` on M7 from y = 252.22 to 252.62 um where the notch's edge
is at 252.72 um. The floorplan sets them back 0.1 um from the edge
because, with the pins on the edge, the router left 390 violations at
them (run 06, trial b).

One trial put them back on the edge (the floorplan's inset 0), in a
scratch build from the final run's tile and synthesized top, on 8
threads. The router left 780 violations: an end-of-line spacing fault
and a short on M6 (259 each) or M7 (131 each) between each pin and the
notch, which it counts as an obstruction, and it reported that no wire
can mend them. Global routing of that build ended 11 edges over, at
other places than the final run's. The inset stays, and the pin check's fault stays open.

Reading the LEF for that fault showed a second one. The LEF's
obstruction covered the whole L on every layer, so the 0.1 um strip
between each stream pin and the notch lay under obstruction on the pin's
own layer, and a chip router could not reach the pin. The GDS holds no
M6 or M7 shape in that strip. After the release runs, the LEF writer
(``flow/handoff/clip_obstructions.py``) was changed to leave a channel
through the obstruction from each pin that stops short of the outline to
the outline, on the pin's layer, as wide as the pin and 0.04 um on either
side (the layers' end-of-line reach). The pin check gained a fault for a
pin off the outline whose strip to the outline is obstructed. On run 08's
views it gives:

==================================  ==========================================
LEF                                 Pin check of the top
==================================  ==========================================
Written before the change           780 faults: 390 not on the outline, 390
                                    shut in by the obstruction
Written after the change            390 faults: 390 not on the outline
(``make handoff`` at ``0f82fc7``)
==================================  ==========================================

The check is not weakened. The item stays open (section 6), and the
integration notes tell the chip's router to reach the pins through these
channels.

5. Global routing
=================

The top's global routing ends 2 gcell edges over the adjusted capacity,
both on M5 (vertical), at (143.1, 373.4) and (153.9, 373.4) um, and its
tightest area is (135.7, 369.4) to (137.9, 371.6) um at 121% of what the
detailed router can fill. The congestion report names the nets through
both edges: relay A 0 driving relay B 0 registers, relay B 0 registers
driving tile inputs, and two clock nets. Read against the layout:

- The gcells of both edges straddle the top edge of tile
  ``g_arm_tiles[0].g_tile[1]`` (y = 373.704 um), 1.1 um below the bottom
  of the relay B 0 fence (y = 374.784 um), within 11 um of that fence's
  right end (x = 153.66 um) and the 2.4 um gap to relay B 1. The
  tightest area lies 2 to 4 um inside the same tile, where the top routes
  only on M6 and M7.
- Relay A 0 is a 30 x 16 um fence at x = 129.7 to 159.7 um, below the
  same tile row. Its 627 hop nets into the two relay B fences (313 and
  314 paths) must cross that tile row, and their receiving registers are
  spread evenly along both fences (x = 95 to 213 um, 14 to 31 registers in
  every 5 um, counted on the final database).
- The gcells along the tile's top edge have the tile's obstruction in
  most of their height, so their M5 capacity is small where wires leave
  the tile.

Read from these positions (the global routes of the 627 nets were not
traced one by one), the likely cause was the relay A 0 bus leaving the tile row
over a band about as wide as relay A 0, under the middle of the two relay
B fences, and turning along the fences in the first gcells above the
tile.

One trial tested this reading at global route, in a scratch build from
the final run's tile and synthesized top, on 3 threads: relay A boxes of
60 x 8 um in place of 30 x 16 um (the same area, twice as wide along the
hub's edge). It did not remove the overflow. Global routing ended 9 edges
over (M2 3, M3 1, M4 5) instead of 2, at the relay B 0 and 1 gap
(x = 159.6 um), inside relay B 3 (x = 381.3 um) and in the bank channels
(108.9, 92.3) and (148.8, 114.0) um, and the first routes' overflow was
the same as the final run's (238,053 tracks against 238,199). The edges
move with the placement while the total demand stays, so the relay A box
is not their cause alone. About 1.2 to 1.3% of the die is over 100% of
what the detailed router can fill in both builds, and the last edges of
both lie beside a tile's or an SRAM's edge, at the relay B fences and in
the bank channels. The trial was not taken further, and the positions of
the overloaded gcells were not mapped.

A change of the floorplan also changes every sign-off figure, and the
release is built from the layout that the final run signed off. Detailed
routing of that layout has no violation. The tile's one edge (at its left
pin column, run 04) is unchanged.

6. Open
=======

- The top's hand-off pin check fails on the 390 stream pins 0.1 um
  inside the notch's edges (section 4).
- Global routing ends 2 edges over the adjusted capacity at the top and
  1 at the tile (section 5); detailed routing is clean at both levels.
- The top's margins are thin: +16.6 ps setup at the slow corner, +5.4 ps
  hold at the fast corner.
- The SRAMs have typical timing views and no layout: timing through them,
  power and IR drop are estimates, and DRC and LVS take them as their LEF
  pins.
- The sign-off's RTL comparison of the tile rests on random cycles for
  365 of 19,890 compare points (the multipliers' products).
- Four mutants of the top and eight of the tile survive the bench. The
  README lists each with the reason that no port of the top shows it,
  judged from the sign-off's mutated netlists and the RTL, not proved.
- The tile's chain valid bits (``beat_valid``, ``chain_out_valid``) are
  not in the specification, change no data and reach no port of the top.
  Three of the tile's survivors show only there, and the bench does not
  check them.
