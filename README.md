<!-- ========================================================================
     README.md   Ithaca-FPA implementation repository
     ======================================================================== -->

# Ithaca-FPA

Ithaca-FPA is the neighbor-force block of a star-cluster N-body
accelerator, built in ASAP7 for 1.0625 GHz at the slow corner. It holds
the state of 1,024 particles in eight SRAMs, predicts the active and field
particles to the system time, and sums the near-field acceleration, jerk
and potential of two active particles in each of 12 copies of a hardened
force tile (`fpa_tile`) under the top level (`ithaca_fpa`). The host writes
over a 256-bit stream and reads results over a 128-bit stream, and a serial
ring on its own clock carries the pass parameters.

![Routed top level](doc/pictures/ithaca_fpa_routed.png)

The picture is the routed top level: an L-shaped die with the notch at the
upper right, six tiles in each arm and the eight particle SRAMs in the hub.
It was made by `make layout-pictures` from the layout of run 08. The pin
ECO of release 1.1 changes that layout only at the 390 stream pins, by
0.1 um, which the picture does not resolve.

## Status

Release 1.1 (tag `v1.1`) moves the top's 390 stream pins onto the notch's
edges by a metal-only ECO on the routed top of release 1.0, as the level
`ithaca_fpa_eco1`. One `make signoff` from a clean checkout of commit
`ff91d1b` with an empty build folder (run 10, 144 min at 8
layout and 12 sign-off threads) builds both levels of release 1.0, then
the ECO, and gives SIGNOFF PASS at `fpa_tile`, `ithaca_fpa` and
`ithaca_fpa_eco1`, with every project check passing. On that layout,
`signoff run --release` gives SIGNOFF PASS at `ithaca_fpa_eco1`, and
`make handoff` builds the top's views from the ECO database and the
tile's as before: every read-back check passes, the top's pin check with
0 faults, and each fails on its damaged view. `signoff/pending` is empty. The
records are `runs/09_pin_eco.rst` (diagnosis and ECO) and
`runs/10_release_1_1.rst` (the clean run), with excerpts in
`runs/excerpts/`, and the release note is `doc/release.rst`.

Release 1.0 stays buildable from the same files. `make layout` builds its
levels before it applies the ECO, and `build/ithaca_fpa/` holds its top.
`make handoff HANDOFF_TOP_LEVEL=ithaca_fpa` gives its hand-off views, and
`make checks CHECK_TOP=ithaca_fpa` its project checks.

The figures below come from run 10, the clean run of commit
`ff91d1b`, unless the last column names another run. Run 10's
layout of both levels equals run 08's, and the ECO level's figures equal
those of run 09 on run 08's rebuilt layout.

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
| pass_cycles | at most 6,600 | 6,366 | bench `test=workload`, run 10 |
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
| CI | about 20 minutes | passed in 1,286 s on the landing of commit `4df4813` (tag `v1.1`), 86 s over the aim; a local run on commit `ff91d1b`, pinned to 7 cores beside run 10, passed in 1,742 s | CI of the landing; local run of `.ci/run` with an empty HOME |

## Open items

- Global routing of the top ends 2 edges over the adjusted capacity on
  M5, where the hop nets from relay A 0 into the upper arm's two relay B
  fences leave tile `g_arm_tiles[0].g_tile[1]` (run 08, section 5), and
  the tile's one edge beside its left pin column remains (free real
  tracks, detailed routing clean at both levels).
- The top's margins are thin: setup +16.6 ps at the slow corner and hold
  +5.4 ps at the fast corner.
- The sign-off's IR model joins each tile's current at the middle of its
  24 M5 straps (run 06, section 2). The figures above are the sign-off's;
  the tile's own drop (0.16%) is its own.
- Four mutants of the top and five of the tile survive the benches (the
  sign-off's bars are met at both levels). The tile's figure comes from
  the sign-off's mutation run of the tile with the tile-level bench in
  run 10, and the top's from run 10's runs of `ithaca_fpa` and
  `ithaca_fpa_eco1`, which give the same four. None is reachable through the top's ports under the
  interface's rules, as read from the sign-off's mutated netlists and the
  RTL, with no proof run (table below).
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
  of 20 in control logic (75%, above the bar of 70%).
- The SRAMs have typical timing views and no layout: timing through them,
  power and IR are estimates, and DRC and LVS take them as their LEF
  pins.
- The sign-off's RTL comparison of the tile rests on random cycles for
  365 of 19,890 compare points (the multipliers' products).
- DRC samples 602 of the top's 3,009 windows in each draw. Two draws of
  the ECO level passed (runs 09 and 10), and 12 to 15 windows of each draw
  reach each stream pin row; no deck ran over the whole die.
- CI took 1,286 s on the landing of commit `4df4813`, 86 s over its
  20-minute aim.

## Surviving mutants

The survivors are given in the following table. Those of the tile come
from the sign-off's mutation run of the tile with the tile-level bench,
run 10, which catches 27 of 30 mutants over all modules
(90%) and 18 of 20 in control logic (90%). At a release the sign-off
counts the top-level bench alone, which catches 15 of 20 in control logic
(75%) and also leaves mutants 99, 102 and 107 (open items). Those of the
top come from the mutation runs of run 10, the same four as in run 08. Each was judged from the
sign-off's mutated netlist and the RTL. The datapath cases rest on scans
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
| top | 112 | `rtl/sequencer.sv:299` | `bus_slot` changes only on NOP words, and tiles read the slot only on LOAD and PARAM words |

## Building

The project needs these tools on the path: the `signoff` command (the
project's sign-off), the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts with
the ASAP7 platform (`FLOW_HOME`), Verilator, Python 3 and ImageMagick for
the pictures.

| Command | What it does |
|---|---|
| `./.ci/run` | the test command: runs `make ci` |
| `make signoff` | both levels from the RTL to GDS, the sign-off of each level and the project checks |
| `make layout` | both levels from synthesis to GDS, tile first |
| `make sim` | every testbench run, in the simulator and in Verilator |
| `make checks` | the project's own checks |
| `make handoff` | the hand-off views of both levels, their read-back checks, and the same checks on damaged views, which must fail |
| `make help` | every target |

Build products go to `build/`, which may be a link to a cache folder.
Every long stage reruns when the content of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, pictures |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact Python reference model |
| `tb/` | self-checking testbench, reset and scan benches, simulation models of the kit's SRAMs and clock gate |
| `tests/` | vector generator, vectors (`tests/cases/`), project checks |
| `flow/` | constraints by mode, floorplan generator, power grid, scan, clock tree, routing and check scripts |
| `signoff/` | sign-off configurations, the specification's limits, bump feed points |
| `designs/` | design descriptions read by the sign-off |
| `runs/` | run table, records and report excerpts |
| `tools/` | tool invocations, synthesis script and tool notes |
