<!-- ========================================================================
     README.md   Ithaca-FPA implementation repository
     ======================================================================== -->

# Ithaca-FPA

Ithaca-FPA is the neighbor-force block of a star-cluster N-body
accelerator, built in ASAP7 for 1.0625 GHz at the slow corner, and as a
second speed grade of the same design for 1.125 GHz. It holds
the state of 1,024 particles in eight SRAMs, predicts the active and field
particles to the system time, and sums the near-field acceleration, jerk
and potential of two active particles in each of 12 copies of a hardened
force tile (`fpa_tile`) under the top level (`ithaca_fpa`). The host writes
over a 256-bit stream and reads results over a 128-bit stream, and a serial
ring on its own clock carries the pass parameters.

![Routed top level](doc/pictures/ithaca_fpa_routed.png)

The picture is the routed top level: an L-shaped die with the notch at the
upper right, six tiles in each arm and the eight particle SRAMs in the hub.
It was made by `make layout-pictures` from the layout of run 22 (commit
`e9eab25`), which run 23 built again from a fresh clone, equal byte for
byte in its DEF, and signed off. The pin ECO of release 1.1 changes that
layout only at the 390 stream pins, by 0.1 um, which the picture does not
resolve.

## Status

Release 1.2.4 (tag `v1.2.4`) is signed off at both grades. It repairs a fault of the
ring side of the update handshake: from the edge at which the ring side
saw its synchronized acknowledge rise until the edge at which it saw it
fall, every update was ignored, and after `rst_n` the handshake of an
update taken during the reset ends at any distance from it, so an update
sampled then was lost, however long after the last one it came
(interface, section 4.1). An update is now taken in any state of the
handshake once 8 or more `ring_clk` cycles have passed since the last
one, and the `clk` side acknowledges a copy of each shadow on a line of
its own, so that only the acknowledge of the shadow written last ends a
request (specification, section 7; run record
`runs/22_ring_window.rst`). The directed
bench's case `reset_window` now sweeps the update over the whole end of
the handshake after `rst_n` with every synchronizer late in turn, at
941 ps and 3.9 ns, and runs by default in `make check-ring-values` (so in
`make checks` and CI); `make check-ring-formal` proves the ring rules on
the handshake's RTL with sby. Both fail on release 1.2.3's RTL. The
routed-database ECO stage now takes the tops' hold to 8 ps at the fast
corner (run 22). Run 23 is one
`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit
`2769de0` with an empty build folder: it laid out every level of both
grades from the committed files, and gave SIGNOFF PASS with the release
bars at `fpa_tile`, `fpa_tile_1125mhz`, `ithaca_fpa_eco1`,
`ithaca_fpa_1125mhz` and `ithaca_fpa`; every project check of both
grades' tops passed, and the second DRC draw of release 1.1's top
passed. The hand-off views of both grades (`make handoff`, `make handoff
GRADE=1125mhz`) were built in the same clone from these layouts, and
every read-back check passed. The figures below come from run 23; the
release commit changes only documents, comments of the directed bench,
run records and excerpts against commit `2769de0`. The release notes are `doc/release.rst`, and `signoff/pending`
is empty.

Release 1.3, record tags in bits [127:118] of result beat 2, is
deferred. Its functional ECO (`eco/tags.tcl`, the patches
`eco/tags_*.patch`, the levels `ithaca_fpa_eco2` and
`ithaca_fpa_1125mhz_eco2` with their sign-off configurations and design
files) stays in the tree and runs at commit `86f3b85`, where run 15
signed off both levels from one clean `make signoff` (table below). On
the tops of releases 1.2.1 to 1.2.3 its script stops (FLW-0091: a hold
cell of the result hub whose select and data nets it cannot match), so
`make signoff` and CI leave it out; it was not tried on release 1.2.4's
top. Its patches apply to the RTL of release 1.2.4, and the directed
ring-value bench passes on the patched copy (run 22); its other benches last ran on release 1.2.1's RTL, in
both simulators (run 16).

Release 1.2.3 (tag `v1.2.3`, runs 20 and 21) repaired the copy after
`rst_n`, and has the fault of the ring side. Release 1.2.2 (tag `v1.2.2`,
runs 18 and 19) repaired the
synchronizer-order fault of the copy on a request, and has the fault of
the copy after `rst_n`. Release 1.2.1 (tag `v1.2.1`, run 17) repaired
two other ring-value faults (a start command behind a waiting start took
the holding register late, and a second update sampled while `rst_n` was
low was lost), and has both synchronizer faults. Releases 1.0 to 1.2
(tags `v1.0`, `v1.1`, `v1.2`) are built from their tags, and have all
four faults; every release before 1.2.4 has the fault of the ring side.
Release 1.2 adds the 1.125 GHz speed grade (888 ps), levels
`fpa_tile_1125mhz` and `ithaca_fpa_1125mhz`, with release 1.1's RTL,
outlines, floorplan and top-level pins (`runs/11_grade_1125mhz.rst`,
`runs/12_release_1_2.rst`); its figures below come from commit `240a4cf`
(run 12), where `signoff run --release` passes at both of the grade's
levels. Release 1.1 moves the top's 390 stream pins onto the notch's
edges by a metal-only ECO on the routed top of release 1.0, as the level
`ithaca_fpa_eco1` (`runs/09_pin_eco.rst`, `runs/10_release_1_1.rst`); its
figures below come from run 10, the clean run of commit `ff91d1b`. The
same pin ECO makes `ithaca_fpa_eco1` from the top of release 1.2.4.

### Release 1.2.4 (tag `v1.2.4`, run 23)

The targets against the figures of run 23 (one `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of commit `2769de0`), first
release 1.1's grade (`ithaca_fpa_eco1`, 941 ps) and then the 1.125 GHz
grade (`ithaca_fpa_1125mhz`, 888 ps), with the figures of release 1.2.3
(run 21) in parentheses. The tiles are release 1.2's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| An update at the end of a handshake | taken if 8 or more `ring_clk` cycles after the last one taken, whatever the state of the handshake (interface, section 4.1) | `reset_window` passes its 12 runs at both grades: the update at ring edges 1 to 20 after `rst_n`, and rounds for the request up and the acknowledge seen, the request down and the acknowledge still seen, and a second `rst_n` while the acknowledge crosses back; no synchronizer late, each of the four late and all four, at 941 ps and 3.9 ns. It fails on release 1.2.3's RTL | `make check-ring-values`, runs 22 and 23 |
| Ring rules of the handshake's RTL | interface, sections 4, 4.1 and 6 | proved without bound for every order in which the four synchronizers resolve and every clk period of 3.9 ns or less: an update 8 or more cycles after the last is taken, no torn copy, never older values, a start 6 or more cycles after an update sees it, the last update during `rst_n` from edge 4, a request ends; 3 of 3 covers reached. It fails on release 1.2.3's RTL | `make check-ring-formal`, runs 22 and 23 |
| Copy when the `clk` side leaves `rst_n`, and the first crossing after a reset | as release 1.2.3 (interface, sections 4, 4.1 and 6) | `sync_order` passes its 30 runs at both grades | `make check-ring-values`, run 23 |
| Ring values of a start command behind a waiting start, and updates while `rst_n` is low | as release 1.2.1 (interface, sections 4 and 5) | `queued_start`, `reset_updates` and `reset_spacing` pass | `make check-ring-values`, run 23 |
| Compute clock, slow corner | 941 ps and 888 ps | setup slack +63.0 ps (+32.7 ps) and +28.9 ps (+6.7 ps) | sign-off, run 23 |
| Hold, fast corner | 8 ps uncertainty | +9.7 ps (+7.8 ps) and +3.9 ps (+8.8 ps) | sign-off, run 23 |
| Cells, top's own | 106,000 planned | synthesized 54,454 (53,991) and 54,270 (54,406), with 12,971 registers (12,966); placed 72,456 (71,907) and 75,484 (71,485) | sign-off, run 23 |
| Flat timing into the tiles | every path from the root registers | every hop met: worst +180.9 ps (+129.3) and +136.7 ps (+142.0) setup slow, +38.7 ps (+28.2) and +8.0 ps (+25.5) hold fast | `make checks`, run 23 |
| Skew through the hierarchy | at most 100 ps | 81.4 ps (73.5) and 86.7 ps (88.5) slow, 56.6 ps (64.4) and 70.5 ps (75.8) fast | `make checks`, run 23 |
| Scan | chains of at most 2,000 flops | top 8 chains of 12,971 flops, longest 1,810, the ring's 301; all shift | `make checks`, run 23 |
| SLVT share | at most 25% | top 13.8% (13.5%) and 11.9% (13.1%) | `make checks`, run 23 |
| Resets | minimum lengths, alone and together, from a random start | four-state and random-start runs pass, each reset alone and both | `make checks`, run 23 |
| Static IR drop | 2.25% top | 1.68% (1.68%) and 1.79% (1.79%), worst rail | sign-off, run 23 |
| Power, workload | none | 344.9 mW (345.6) and 363.8 mW (364.2), estimate | sign-off, run 23 |
| pass_cycles | at most 6,600 | 6,366 at both grades | sign-off, run 23 |
| Mutants and coverage | bars of the sign-off | 86.7% of all (93.3%) and 85% of control mutants (85%) at both grades, the same seven survivors: the five of release 1.2.3 and two in the new handshake logic (26 and 29), which the directed bench catches on mutated copies; 99.3% of lines, 98.9% of branches | sign-off, run 23 |
| Pin ECO, metal only | no cell added, removed, resized or moved; at most the stream nets rerouted | 0, 0, 0, 0; 390 nets; frozen 25 of 25 items | sign-off of `ithaca_fpa_eco1`, run 23 |
| DRC | no rule beyond a stock block's | none, on 602 drawn windows at each level, and at release 1.1's top on a second draw of 602 (`--seed 2`) | sign-off and second draw, run 23 |
| Release bars | SIGNOFF PASS | PASS at all five levels (28 at each tile, 31 at `ithaca_fpa_eco1`, 30 at the other tops), with the lock compared and every recorded figure within 2% of `runs/signoff.csv` (power 0.37% and 0.09% off, the grade's hold +3.9 ps against the -0.13 ps recorded before its ECO, the rest equal to its rounding); the tiles' mutants by the top-level bench alone 90% of all and 75% of control | `make signoff SIGNOFF_FLAGS=--release`, run 23 |
| Hand-off views | read-back checks pass, damaged views fail | every read-back check passes: timing within 0.30 and 0.91 ps (tile, top) of the sign-off at 941 ps and 0.22 and 1.47 ps at 888 ps, LEF pins against the GDS, layout, and the grade's top LEF 513 of 513 pins equal to the 941 ps top's; every damaged view fails | `make handoff`, `make handoff GRADE=1125mhz`, run 23 |
| CI | about 20 minutes | 1,237 s on the landing of release 1.2.3 (commit `9b43332`) | CI of the landing |

### Record tags (release 1.3, deferred, at commit `86f3b85`)

The ECO levels' targets (specification, section 11, and the `[frozen]`
goals of each level's sign-off configuration) against the figures of
runs 14 and 15 (commits `e5f8311` and `d42a6a4`), on the layouts of
release 1.2's RTL, first `ithaca_fpa_eco2` (941 ps) and then
`ithaca_fpa_1125mhz_eco2` (888 ps).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Record tag | beat 2 [127:123] the start command's pass tag, [122:118] the entry | the patched bench passes its 12 runs on the patched RTL and on each ECO level's routed netlist, every beat compared in full; it fails all 12 on release 1.1's untagged netlist | sign-off, runs 14 and 15; gate-level bench on the old netlist, run 13 |
| Compute clock, slow corner | 941 ps and 888 ps | setup slack +8.5 ps (start +16.6 ps) and +24.6 ps (start +24.6 ps) | sign-off, runs 14 and 15 |
| Hold, fast corner | 8 ps uncertainty | +5.4 ps and +8.5 ps, both as at the start | sign-off, runs 14 and 15 |
| Cells added | at most 120 | 85 and 93, each listed in `runs/excerpts/eco_tags_cells_*_run14.txt` | sign-off, runs 14 and 15 |
| Cells removed, resized, moved | none | 0, 0, 0 at both levels | sign-off, runs 14 and 15 |
| Nets routed again | at most 250 | 154 and 181 | sign-off, runs 14 and 15 |
| Frozen tiles, SRAMs, ports, pins, pin order, outline, placement, clock tree | held | 7 of 7 items at both levels; the 20 new registers named as added sinks | sign-off, runs 14 and 15 |
| Pins and outline as release 1.1 | every pin the same | 513 of 513 pins equal at both levels | `make handoff ECO2=1`, run 14 |
| Equivalence | ECO netlist against the patched RTL | `equiv` and `rtl` pass at both levels | sign-off, runs 14 and 15 |
| Scan | chains of at most 2,000 flops | 8 chains, 12,815 flops with the 20 new ones, longest 1,818; all shift | `make checks ECO2=1`, runs 14 and 15 |
| SLVT share | at most 25% | 11.4% and 18.4% | `make checks ECO2=1`, runs 14 and 15 |
| Flat timing into the tiles | every path from the root registers | every hop met: worst +154.6 and +107.2 ps setup slow, +31.7 and +34.3 ps hold fast, as at the start | `make checks ECO2=1`, runs 14 and 15 |
| Skew through the hierarchy | at most 100 ps | 73.5 and 53.7 ps slow, 57.7 and 42.2 ps fast | `make checks ECO2=1`, runs 14 and 15 |
| Static IR drop | 2.25% top | 1.68% and 1.79% (worst rail) | sign-off, runs 14 and 15 |
| Power, workload | none | 345.5 mW and 363.5 mW (estimate) | sign-off, runs 14 and 15 |
| pass_cycles | unchanged | 6,366 at both levels | sign-off, runs 14 and 15 |
| Mutants and coverage | bars of the sign-off | 96.7% of all and 85% of control mutants; 99.3% of lines, 98.9% of branches | sign-off, runs 14 and 15 |
| DRC | no rule beyond a stock block's | none, on 602 drawn windows at each level and on a second draw of 602 (`--seed 2`) | sign-off and second draws, runs 14 and 15 |
| Release bars | SIGNOFF PASS | not yet run | |
| CI | about 20 minutes | 1,055 s on the landing of commit `5ddd2ce`, 1,067 s on that of commit `d42a6a4` | CI of each landing |

### 1.125 GHz grade (release 1.2)

The grade's targets against its measured figures are given below, from
run 12 unless the last column names another run. The pass time is
`pass_cycles` times the period.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, slow corner | 888 ps (1.125 GHz), SS 0.63 V 100 C | setup slack tile +33.7 ps, top +24.6 ps (by the grade tile's Liberty view) | sign-off, run 12 |
| Hold, fast corner | 8 ps uncertainty | hold slack tile +4.3 ps, top +8.5 ps | sign-off, run 12 |
| Release 1.1 at 888 ps | starting point | tile -22.6 ps, top -36.3 ps (131 and 68 failing endpoints) | run 11 |
| Flat timing into the tiles | every path from the root registers | every hop met: worst +107.2 ps setup slow, +34.3 ps hold fast, each tile's spread reported | `make check-flat-timing`, run 12 |
| Skew through the hierarchy | at most 100 ps | 53.7 ps slow, 42.2 ps fast | `make check-skew`, run 12 |
| Port skew and clock slew, top | 44.4 ps, 60 ps | 14.2 ps (slow), 27.1 ps (typical) | sign-off, run 12 |
| Cells | tile 54,000, top's own 106,000 planned; about 450,000 in all | tile 33,238 synthesized, 36,277 routed; top 53,818 synthesized, 71,034 routed; 452,598 synthesized logic cells in all | sign-off, run 12 |
| pass_cycles and pass time | at most 6,600 | 6,366 cycles, 5.653 us (release 1.1: 5.990 us) | bench `test=workload`, run 12 |
| Stall run bit-identical | required | passes at 20% stall cycles | bench `test=stall`, run 12 |
| Die area | as release 1.1 | tile 9,612.15 um^2 (85.56 x 112.344 um); top 294,336 um^2 | sign-off, run 12 |
| Utilization, tile | 60% | 59.3% routed | `make check-floorplan`, run 12 |
| Channels between tiles | at most 12 um | widest 10.78 um | `make check-floorplan`, run 12 |
| SLVT share | at most 25% | tile 11.7%, top 18.4% | `make check-vt`, run 12 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.19%; top 1.69% VDD (11.8 mV), 1.79% VSS (12.5 mV) | sign-off, run 12 |
| Power, workload | none | tile 20.4 mW; top 363 mW with the tiles (estimate: SRAMs by their stated 6 and 2 mW) | sign-off, run 12 |
| DRC | no rule beyond a stock block's | none, on the drawn windows of each level; the top also on a second draw of 602 windows (`--seed 2`) | sign-off, run 12 |
| Scan | chains of at most 2,000 flops | tile 4 chains of 1,646 to 1,647; top 8 chains of at most 1,798; all shift | `make check-scan`, run 12 |
| Resets | minimum lengths | four-state and random-start runs pass, each reset alone and both | `make check-reset-x`, `make check-reset-random`, run 12 |
| Relay hops | at most 220 um | at most 220 um, 0 faults | `make check-relays`, run 12 |
| Pins and outline as release 1.1 | every pin the same | 513 of 513 pins equal in name, direction, use, layer, shape and place, same size and origin; one pin moved 1 nm fails the check | `make handoff GRADE=1125mhz`, run 12 |
| Mutants | bars of the sign-off | top 96.7% of all, 85% of control; tile 90% and 90% with its tile-level bench, 90% and 75% by the top-level bench alone | sign-off, run 12 |
| Release bars | SIGNOFF PASS | tile PASS, top PASS (30 passed) | `signoff run --release`, run 12 |

### Release 1.1 (tag `v1.1`)

The release's figures come from run 10 unless the last column names
another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, slow corner | 941 ps (1.0625 GHz), SS 0.63 V 100 C | setup slack tile +30.5 ps, top +16.6 ps before and after the ECO (by the tile's Liberty view) | sign-off, run 10 |
| Hold, fast corner | 8 ps uncertainty | hold slack tile +7.9 ps, top +5.4 ps before and after the ECO | sign-off, run 10 |
| Flat timing into the tiles | every path from the root registers | every hop met: worst +154.6 ps setup slow, +31.7 ps hold fast, each tile's spread reported | `make check-flat-timing`, run 10 |
| Skew through the hierarchy | at most 100 ps | 73.5 ps slow, 57.7 ps fast | `make check-skew`, run 10 |
| Port skew and clock slew, top | 47.05 ps, 60 ps | 22.5 ps (slow), 30.1 ps (typical) | sign-off, run 10 |
| Tiles | 12 to 16 | 12 | run 01 |
| Cells, tile | 54,000 planned (1.5 x allowed in synthesis) | 32,922 synthesized, 36,433 routed | run 01, run 10 |
| Cells, top's own | 106,000 planned, corrected at RTL freeze (1.5 x allowed in synthesis) | 53,270 synthesized, 73,965 routed, none added by the ECO | run 10 |
| Cells, all levels | about 450,000 | 448,258 synthesized logic cells (sign-off's count), 511,161 routed | sign-off, run 10 |
| pass_cycles and pass time | at most 6,600 | 6,366 cycles, 5.990 us | bench `test=workload`, run 10 |
| Stall run bit-identical | required | passes at 19% stall cycles | bench `test=stall`, run 10 |
| Die area | tile at most 9,612.2 um^2, top at most 294,337 um^2 | tile 9,612.15 um^2; top 294,336 um^2 (bounding rectangle) | sign-off, run 10 |
| Utilization, tile | 60% | 59.0% routed | `make check-floorplan`, run 10 |
| Channels between tiles | at most 12 um | widest 10.78 um | `make check-floorplan`, run 10 |
| SLVT share | at most 25% | tile 11.1%, top 11.4% | `make check-vt`, run 10 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.16%; top 1.58% VDD (11.1 mV), 1.68% VSS (11.8 mV) | sign-off, run 10 |
| DRC | no rule beyond a stock block's | none, on 602 drawn windows at each level; the ECO also on a second draw of 602 windows | sign-off, run 10; run 09 |
| Scan | chains of at most 2,000 flops | tile 4 chains of 1,646 to 1,647; top 8 chains of at most 1,798; all shift | `make check-scan`, run 10 |
| Resets | minimum lengths | four-state and random-start runs pass, each reset alone and both | `make check-reset-x`, `make check-reset-random`, run 10 |
| Relay hops | at most 220 um | at most 220 um, 0 faults | `make check-relays`, run 10 |
| Power, workload | none | tile 19.2 mW; top 345 mW with the tiles (estimate: SRAMs by their stated 6 and 2 mW) | sign-off, run 10 |
| Stream pins on the notch's edges | each pin on the outline | 390 of 390 end on the edge; hand-off pin check 0 faults; 1 nm across the edge fails the floorplan check | `make check-floorplan`, `make handoff`, run 10 |
| Pin ECO, metal only | no cell added, removed, resized or moved; at most the stream nets rerouted | 0, 0, 0, 0; 390 nets; frozen 25 of 25 items | sign-off of `ithaca_fpa_eco1`, run 10 |
| CI | about 20 minutes | passed in 1,286 s on the landing of release 1.1, 86 s over the aim; 972 s on the landing of release 1.2, in two streams | CI of each landing |

## Open items

- The record-tag ECO (release 1.3) does not apply to the tops of
  releases 1.2.1 to 1.2.3: `eco-tags-top` stops with FLW-0091 at
  `u_result_hub.output_count[0]` (release 1.2.1), `output_count[3]`
  (release 1.2.2, run 18) and `res_data[124]` (release 1.2.3, run 20),
  whose hold cells synthesis now maps to cells with other numbers of
  select and data nets than the script expects. It was not tried on
  release 1.2.4's top. The script, its patches and levels run at commit
  `86f3b85`; `make handoff ECO2=1` and `make checks ECO2=1` need its
  layout.
- The sign-off's mutation run leaves three survivors in the ring's
  logic (16, 26 and 29, table below). The interface leaves an update
  within 8 ring cycles of the last one free to be taken or ignored, so no
  bench can see 16 at the ports. 26 and 29 do show at the ports, 26 as
  values from before an `rst_n` and as an update lost where the request's
  synchronizer resolves after the pointer's, and 29 as an update into
  shadow b lost when taken during `rst_n`, but the sign-off's bench, which
  is locked, drives none of these. The directed bench catches all three
  on mutated copies (`reset_spacing` for 16, `sync_order` for 26, and
  `reset_updates`, `reset_spacing` and `reset_window` for 29), but it reads
  inside the design, which the sign-off allows no bench, so the sign-off
  cannot count them.
- The directed ring-value bench checks the ring values that the
  sequencer takes and the holding register by name inside the design,
  makes a synchronizer resolve late by forcing its first stage by name,
  and runs in the simulator on the RTL only, not on the netlists.
- The mutants that would undo the synchronizer repairs of releases 1.2.2
  to 1.2.4 (`request_delayed` read as `request_synced`, `awake` held at
  1, `done` read as either acknowledge) are not in the sign-off's draw,
  and the sign-off's bench, whose synchronizers resolve together, could
  not catch them. Only the directed bench with a synchronizer late, or
  the property check, would; neither was run on them.
- The routed-database ECO stage read the 888 ps top's worst hold 3.9 ps
  above the sign-off in run 22, so it repairs the top's hold to 8 ps
  (`ECO_HOLD_MARGIN`); the tiles keep 3 ps.
- The ring handshake's property check (`make check-ring-formal`) follows
  one freely chosen update rather than the data, with the 80-bit data
  paths cut away, and reads the RTL through sby's own preparation, which
  turns about 70 undriven placeholder wires of the reader into free
  inputs; those read so far are overridden by the next multiplexer, and
  the rest were not read. It takes `rst_n` as released no earlier than
  `ring_rst_n` whenever both are low, and starts its checks once both
  resets have had their minimum length. No mutation run of it or of the
  directed bench was made.
- `make handoff ECO2=1` compares each ECO top's LEF with release 1.1's,
  which only `make handoff` (without `GRADE` or `ECO2`) builds; on a
  fresh build folder it fails until that has run, since make does not
  build the reference itself.
- At commit `86f3b85` the record-tag ECO costs release 1.1's top 8 ps of
  setup slack at sign-off (+16.6 to +8.5 ps): the clock leaf of
  `start_fields` gained the five `start_tag` registers, and the path from
  `start_fields[4]` into the read skid starts later (run 13, section 4).
  Moving them to another leaf gave hold misses of up to 25.9 ps on the new
  registers (run 13, build 9).
- The R18 case of the bench uses a pass with c = 24 and n = 115, not n =
  1, since the released vectors hold no pass with c = 24 and n = 1 (review
  table, R18).
- In run 12 the sign-offs of `ithaca_fpa` (release 1.0's top) and
  `ithaca_fpa_1125mhz` were ended by the kernel's out-of-memory killer,
  while a third sign-off run outside `make signoff` stood beside them.
  The grade's top was signed off again alone on the same build. Release
  1.0's top was not: its layout equals run 10's byte for byte, where it
  gave SIGNOFF PASS, and the ECO level built on it passed in run 12. So
  run 12 is not one `make signoff` that passed in full, and its 147 min
  leave out one top-level sign-off (about an hour at 7 threads).
- The grade's margins are thin in places: the tile's hold +4.3 ps
  (release 1.1 +7.9 ps), lowest at `bc_rst` into `rst_q`; the top's
  predictor path +24.5 ps and the functional-mode scan port
  `scan_out[13]` +11.6 ps by the project's own timing (run 11,
  section 3). The tops of release 1.2.4 have +63.0 and +28.9 ps setup
  and +9.7 and +3.9 ps hold at sign-off (run 23; release 1.2.3: +32.7
  and +6.7 ps, +7.8 and +8.8 ps). The 888 ps top's hold, +3.9 ps after
  the ECO stage's repair to 8 ps by its own timing, is the thinnest hold
  of any released top, and flat timing reads +8.0 ps on its relay B hop
  into tile 0.4 (run 23).
- Global routing ends over the adjusted capacity on 10 edges of release
  1.1's top and 14 of the grade's top in runs 22 and 23 (3 and 4 in
  release 1.2.3, 6 and 3 in release 1.2.2, 3 and 9 in release 1.2.1, 2
  and 6 in releases 1.1 and 1.2), all with free tracks (0 edges short of
  tracks). Release 1.1's tile has 1 edge and the grade's tile none.
  Detailed routing is clean at every level.
- On the router's own extraction the hop from relay A 1 to relay B 1.0
  read 75 ps less slack than on the sign-off's in run 11's first build
  (+40.8 against +115.7 ps), where slew repair had put weak delay cells on
  its route; the grade's final layout reads +107.2 ps in flat timing.
- The sign-off's IR model joins each tile's current at the middle of its
  24 M5 straps (run 06, section 2). The figures above are the sign-off's;
  the tile's own drop is its own.
- Seven mutants of the top and five of the tile survive the benches
  (the sign-off's bars are met at every level): the tile's as in run 10,
  the top's four of run 10, 16 in the ring's logic (runs 16 to 23), and
  26 and 29 in the ring handshake (run 23). Under the interface's rules
  14, 95, 106 and 113 show at no port, and 16 only as an outcome that the
  rules leave free, as read from the sign-off's mutated netlists and the
  RTL, with no proof run; 26 and 29 show at the ports (entry above and
  table below).
- The tile's chain valid bits (`beat_valid` and `chain_out_valid`) change
  no data and reach no port of the top, whose result hub counts drains
  itself, and the sign-off allows the top-level bench no reference inside
  the design. The tile-level bench (`tb/fpa_tile_tb.sv`) drives the
  tile's own ports as relay B does, and checks `chain_out_valid` against
  the rules of the Ithaca-FPA specification, section 6.4, and the chain's
  shifts against section 6.3. It catches the three tile mutants that
  showed only at `chain_out_valid` (99, 102 and 107 of run 08). The
  sign-off counts such an extra bench for mutants and coverage, but not
  at a release. A release therefore judges the tile's mutants by the
  top-level bench alone, which leaves these three standing and catches 15
  of 20 in control logic (75%, above the bar of 70%) at both grades.
- The SRAMs have typical timing views and no layout: timing through them,
  power and IR are estimates, and DRC and LVS take them as their LEF
  pins.
- The sign-off's RTL comparison of the tile rests on random cycles for
  365 of 19,890 compare points (the multipliers' products) at release
  1.1 and 372 at the grade.
- DRC samples 602 of the top's 3,009 windows in each draw. At releases
  1.2.4, 1.2.3 and 1.2.2 release 1.1's top passed two draws and the
  grade's top one (runs 23, 21 and 19); two passed at each earlier released top (runs 09,
  10, 12, 16 and 17). No deck ran over the whole die.
- CI took 1,286 s on the landing of release 1.1, 86 s over its 20-minute
  aim, 972 s on the landing of release 1.2, in two streams, and 1,055 s
  and 1,067 s and 988 s on the landings of commits `5ddd2ce`, `d42a6a4`
  and `86f3b85`, with release 1.3's ECO levels (their syntheses, early
  runs and bench). Without them and with the directed bench, `./.ci/run`
  in a fresh clone of commit `0e14431` with an empty build folder and
  HOME, alone on the machine, passed in 1,220 s, 20 s over the aim, the
  top's function run taking 1,214 s of it, and CI took 1,201 s on the
  landing of commit `d385507`, 1,083 s on that of release 1.2.1,
  1,190 s on that of release 1.2.2 and 1,237 s on that of release 1.2.3.
  Release 1.2.4 adds 12 runs of `reset_window` to CI's directed bench,
  which ran its 45 runs in 70 s on 12 CPUs here.
- The power rows of the tops in `runs/signoff.csv` are release 1.2.1's,
  since the runs that renewed the tops' other rows (run 22, section 4)
  ran before the tiles' sign-off of the new build; the release run's
  record check found each top's power within 0.4% of them (run 23).

## Surviving mutants

The survivors are given in the following table. The grade's levels gave
the same survivors in run 12. Those of the tile come
from the sign-off's mutation run of the tile with the tile-level bench,
run 10, which catches 27 of 30 mutants over all modules
(90%) and 18 of 20 in control logic (90%). At a release the sign-off
counts the top-level bench alone, which catches 15 of 20 in control logic
(75%) and also leaves mutants 99, 102 and 107 (open items). Those of the
top come from the mutation run of run 23, the same seven at both grades:
four as in runs 08 to 21 (113 was numbered 112 before run 16), 16 as in
runs 16 to 21, and 26 and 29 in the ring handshake of release 1.2.4. Each was judged from the sign-off's mutated netlist and
the RTL. The datapath cases rest on scans
of the reference model, and the reset cases on the minimum reset of 8
cycles (Ithaca-FPA interface, section 6).

| Level | Survivor | Line | Why no port shows it |
|---|---|---|---|
| tile | 0 | `rtl/pair_mul.sv:142` | a zero product of `u_w` gets a negative sign, and its only reader ignores the sign of a zero |
| tile | 24 | `rtl/pair_add.sv:119` | the sum in `u_t3` lies between 0.5 and 2, so its upper bits are never all zero |
| tile | 28 | `rtl/pair_add.sv:119` | a nonzero sum in `u_dv` never has its leading one below bit 23 |
| tile | 92 | `rtl/tile_force.sv:93` | `valid[3]` clears from the second reset edge, so only a one-cycle reset shows it |
| tile | 96 | `rtl/tile_force.sv:94` | `count[26]` clears from the second reset edge, so only a one-cycle reset shows it |
| top | 14 | `rtl/sequencer.sv:191` | the field count's check is redundant, since the read skid holds exactly the pass's field rows |
| top | 95 | `rtl/tile_force.sv:96` | `count[27]` of tile 0 clears from the second reset edge, so only a one-cycle reset shows it |
| top | 106 | `rtl/tile_force.sv:96` | `count[29]` of tile 7 clears from the second reset edge, so only a one-cycle reset shows it |
| top | 113 | `rtl/sequencer.sv:299` | `bus_slot` changes only on NOP words, and tiles read the slot only on LOAD and PARAM words |
| top | 16 | `rtl/ring_segment.sv:54` | `since_take[0]` stuck at 1 lets an update be taken 4 ring cycles after the last one while the handshake is busy, instead of 8, which the interface allows (section 4.1); the directed bench's case `reset_spacing` catches it, outside the sign-off |
| top | 26 | `rtl/ring_holding.sv:43` | `request_delayed` stuck at 1 makes a copy at the second edge after every `rst_n` and leaves only the copy on a pointer change; the sign-off's bench starts no pass after `rst_n` before an update, and its synchronizers resolve together, so that copy takes every update. The directed bench catches it (42 of 45 runs fail on a mutated copy, run 23) |
| top | 29 | `rtl/cell_sync.sv:14` | the first stage of `u_acknowledge_b_sync` stuck at 1 keeps the handshake busy, which only leaves updates within 8 ring cycles ignored, as the interface allows, and ends a request for shadow b at once, which loses an update into shadow b taken while `rst_n` is low; the sign-off's bench takes no update during `rst_n`. The directed bench catches it (14 of 45 runs fail on a mutated copy, run 23) |

## Building

The project needs these tools on the path: the `signoff` command (the
project's sign-off), the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts with
the ASAP7 platform (`FLOW_HOME`), Verilator, sby with Yosys and Yices for
the property check, Python 3 and ImageMagick for the pictures.

| Command | What it does |
|---|---|
| `./.ci/run` | the test command: runs `make ci` |
| `make signoff` | every level of release 1.1 and of the 1.125 GHz grade from the RTL to GDS, the sign-off of each level, the project checks of both grades' tops and release 1.1's top's second DRC draw, with the release bars given `SIGNOFF_FLAGS=--release`; nothing else may run beside it, since two top-level sign-offs fill the machine's memory |
| `make layout` | both levels from synthesis to GDS, tile first (`GRADE=1125mhz` for the grade) |
| `make sim` | every testbench run, in the simulator and in Verilator |
| `make checks` | the project's own checks, the directed ring-value bench and the ring handshake's property check (`make check-ring-formal`) among them (`GRADE=1125mhz` for the grade) |
| `make handoff` | the hand-off views of both levels, their read-back checks, and the same checks on damaged views, which must fail (`GRADE=1125mhz` for the grade's, into `build/handoff_1125mhz/`) |
| `make help` | every target |

Build products go to `build/`, which may be a link to a cache folder.
Synthesis and the testbench runs rerun only when the content of their
inputs changes; `make layout` and `make signoff` lay out every level
again each time.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, pictures |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact Python reference model |
| `tb/` | self-checking testbench, reset and scan benches, simulation models of the kit's SRAMs and clock gate |
| `tests/` | vector generator, vectors (`tests/cases/`), project checks, the directed ring-value bench (`tests/bench/`), the ring handshake's property check (`tests/formal/`) |
| `eco/` | ECO scripts of the routed top: the pin ECO, and the record-tag ECO with its RTL, model and bench patches, which runs at commit `86f3b85` |
| `flow/` | constraints by mode, floorplan generator, power grid, scan, clock tree, routing and check scripts |
| `signoff/` | sign-off configurations, the specification's limits, bump feed points |
| `designs/` | design descriptions read by the sign-off |
| `runs/` | run table, records and report excerpts |
| `tools/` | tool invocations, synthesis script and tool notes |
