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
It was made by `make layout-pictures` from the layout of run 08.

## Status

Release 1.0 (tag `v1.0`). One `make signoff` from a clean checkout of
commit `6a6399a` with an empty build folder (run 08, 70 min at 8 layout
and 14 sign-off threads) gives SIGNOFF PASS at `fpa_tile` and then at
`ithaca_fpa`, and every project check passes. On that layout,
`signoff run --release` gives SIGNOFF PASS at both levels, and
`make handoff` builds every hand-off view. Of its read-back checks, only
the top's pin check fails (open items), and each check fails on a
damaged view, as it must. `signoff/pending` is empty. The record is
`runs/08_release.rst`, with excerpts of the reports in `runs/excerpts/`,
and the release note is `doc/release.rst`.

The figures below come from the runs named in the last column. Figures
marked run 08 come from the layout built by the clean run of commit
`6a6399a` (RTL at commit `8815030`). Its pictures and recorded figures
are those of run 07.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, slow corner | 941 ps (1.0625 GHz), SS 0.63 V 100 C | setup slack tile +30.5 ps, top +16.6 ps (by the tile's Liberty view) | sign-off, run 08 |
| Hold, fast corner | 8 ps uncertainty | hold slack tile +7.9 ps, top +5.4 ps | sign-off, run 08 |
| Flat timing into the tiles | every path from the root registers | every hop met: worst +154.6 ps setup slow, +31.7 ps hold fast | `make check-flat-timing`, run 08 |
| Skew through the hierarchy | at most 100 ps | 73.5 ps slow, 57.7 ps fast | `make check-skew`, run 08 |
| Port skew and clock slew, top | 47.05 ps, 60 ps | 22.5 ps (slow), 30.1 ps (typical) | sign-off, run 08 |
| Tiles | 12 to 16 | 12 | run 01 |
| Cells, tile | 54,000 planned (1.5 x allowed in synthesis) | 32,922 synthesized, 36,433 routed | run 01, run 08 |
| Cells, top's own | 106,000 planned, corrected at RTL freeze (1.5 x allowed in synthesis) | 53,270 synthesized, 73,965 routed | run 08 |
| Cells, all levels | about 450,000 | 448,258 synthesized logic cells (sign-off's count), 511,161 routed | sign-off, run 08 |
| pass_cycles | at most 6,600 | 6,366 | bench `test=workload` |
| Stall run bit-identical | required | passes at 19% stall cycles | bench `test=stall` |
| Die area | tile at most 9,612.2 um^2, top at most 294,337 um^2 | tile 9,612.15 um^2; top 294,336 um^2 (bounding rectangle) | sign-off, run 08 |
| Utilization, tile | 60% | 59.0% routed | `tests/check_floorplan.py`, run 08 |
| Channels between tiles | at most 12 um | widest 10.78 um | `tests/check_floorplan.py`, run 08 |
| SLVT share | at most 25% | tile 11.1%, top 11.4% | `make check-vt`, run 08 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.16%; top 1.58% VDD (11.1 mV), 1.68% VSS (11.8 mV) | sign-off, run 08 |
| DRC | no rule beyond a stock block's | none, on 602 drawn windows | sign-off, run 08 |
| Scan | chains of at most 2,000 flops | tile 4 chains of 1,646 to 1,647; top 8 chains; all shift | `make check-scan`, run 08 |
| Resets | minimum lengths | four-state and random-start runs pass, each reset alone and both | `make check-reset-x`, `make check-reset-random`, run 08 |
| Relay hops | at most 220 um | at most 220 um, 0 faults | `make check-relays`, run 08 |
| Power, workload | none | tile 19.2 mW; top 345 mW with the tiles (estimate: SRAMs by their stated 6 and 2 mW) | sign-off, run 08 |
| CI | about 20 minutes | 1,253 s on the landing of commit `6a6399a` | CI |

## Open items

- `make handoff` builds every view of both levels, but its pin check
  fails on the top: the 390 stream pins on the notch's edges stand 0.1 um
  inside the outline, where the floorplan puts them because the router
  left 780 faults with the pins on the edge (run 08, section 4). The top's
  LEF leaves a channel through its obstruction from each of these pins to
  the outline, and the chip's router must reach 0.1 um into the outline
  there.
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
- Four mutants of the top and eight of the tile survive the bench (the
  sign-off's bars are met at both levels). None is reachable through the
  top's ports under the interface's rules, as read from the sign-off's
  mutated netlists and the RTL, with no proof run (table below).
- The tile's chain valid bits (`beat_valid` and `chain_out_valid`) change
  no data and reach no port of the top, whose result hub counts drains
  itself: three of the tile's survivors show only at the tile's
  `chain_out_valid`, which the bench does not check.
- The SRAMs have typical timing views and no layout: timing through them,
  power and IR are estimates, and DRC and LVS take them as their LEF
  pins.
- The sign-off's RTL comparison of the tile rests on random cycles for
  365 of 19,890 compare points (the multipliers' products).
- The integration notes (`doc/integration.rst`) quote run 05's figures
  where they are marked so.

## Surviving mutants

The survivors of the sign-off's mutation runs of run 08 are given in the
following table. Each was judged from the sign-off's mutated netlist and
the RTL. The datapath cases rest on scans of the reference model, and
the reset cases on the minimum reset of 8 cycles (Ithaca-FPA interface,
section 6).

| Level | Survivor | Line | Why no port shows it |
|---|---|---|---|
| tile | 0 | `rtl/pair_mul.sv:142` | a zero product of `u_w` gets a negative sign, and its only reader ignores the sign of a zero |
| tile | 24 | `rtl/pair_add.sv:119` | the sum in `u_t3` lies between 0.5 and 2, so its upper bits are never all zero |
| tile | 28 | `rtl/pair_add.sv:119` | a nonzero sum in `u_dv` never has its leading one below bit 23 |
| tile | 92 | `rtl/tile_force.sv:93` | `valid[3]` clears from the second reset edge, so only a one-cycle reset shows it |
| tile | 96 | `rtl/tile_force.sv:94` | `count[26]` clears from the second reset edge, so only a one-cycle reset shows it |
| tile | 99 | `rtl/tile_chain.sv:128` | changes only `beat_valid`, seen at the tile's `chain_out_valid` alone |
| tile | 102 | `rtl/tile_chain.sv:202` | changes only beat 0's valid bit in a drain, seen at the tile's `chain_out_valid` alone |
| tile | 107 | `rtl/tile_chain.sv:133` | extra clock-gate openings load unchanged data, so only `beat_valid` differs |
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
