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
It was made by `make layout-pictures` from the layout of run 07.

## Status

Both levels give SIGNOFF PASS on the layout of run 07: `fpa_tile` in the
clean `make signoff` run of commit `5779886`, and `ithaca_fpa` in a second
run of its sign-off in that build, after the tile's. In the clean run the
two sign-off runs went side by side, and the top failed its levels check
alone, because the tile's verdict on the same GDS did not exist yet. The
Makefile now runs the tile first (commit `8127281`), and a clean
`make signoff` of that order has not been run yet. Every project check
passes on this layout. `signoff/pending` is empty. The record is
`runs/07_closure.rst`, with excerpts of the reports in `runs/excerpts/`.

The figures below come from the runs named in the last column. Figures
marked run 07 come from the layout built by the clean run of commit
`5779886` (RTL at commit `8815030`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, slow corner | 941 ps (1.0625 GHz), SS 0.63 V 100 C | setup slack tile +30.5 ps, top +16.6 ps (by the tile's Liberty view) | sign-off, run 07 |
| Hold, fast corner | 8 ps uncertainty | hold slack tile +7.9 ps, top +5.4 ps | sign-off, run 07 |
| Flat timing into the tiles | every path from the root registers | every hop met: worst +154.6 ps setup slow, +31.7 ps hold fast | `make check-flat-timing`, run 07 |
| Skew through the hierarchy | at most 100 ps | 73.5 ps slow, 57.7 ps fast | `make check-skew`, run 07 |
| Port skew and clock slew, top | 47.05 ps, 60 ps | 22.5 ps (slow), 30.1 ps (typical) | sign-off, run 07 |
| Tiles | 12 to 16 | 12 | run 01 |
| Cells, tile | 54,000 planned (1.5 x allowed in synthesis) | 32,922 synthesized, 36,433 routed | run 01, run 07 |
| Cells, top's own | 106,000 planned, corrected at RTL freeze (1.5 x allowed in synthesis) | 53,270 synthesized, 73,965 routed | run 07 |
| pass_cycles | at most 6,600 | 6,366 | bench `test=workload` |
| Stall run bit-identical | required | passes at 19% stall cycles | bench `test=stall` |
| Die area | tile at most 9,612.2 um^2, top at most 294,337 um^2 | tile 9,612.15 um^2; top 294,336 um^2 (bounding rectangle) | sign-off, run 07 |
| Utilization, tile | 60% | 59.0% routed | run 04 |
| Channels between tiles | at most 12 um | 8.2 to 10.8 um | `tests/check_floorplan.py`, run 04 |
| SLVT share | at most 25% | tile 11.1%, top 11.4% | `make check-vt`, run 07 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.16%; top 1.58% VDD (11.1 mV), 1.68% VSS (11.8 mV) | sign-off, run 07 |
| DRC | no rule beyond a stock block's | none, on 602 drawn windows | sign-off, run 07 |
| Scan | chains of at most 2,000 flops | tile 4 chains of 1,646 to 1,647; top 8 chains; all shift | `make check-scan`, run 07 |
| Resets | minimum lengths | four-state and random-start runs pass, each reset alone and both | `make check-reset-x`, `make check-reset-random`, run 07 |
| Relay hops | at most 220 um | at most 220 um, 0 faults | `make check-relays`, run 07 |
| Power, workload | none | tile 19.2 mW; top 345 mW with the tiles (estimate: SRAMs by their stated 6 and 2 mW) | sign-off, run 07 |
| CI | about 20 minutes | 1,288 s on the landing of commit `bbe63f5` | CI |

## Open items

- A clean `make signoff` with the tile's sign-off ahead of the top's
  (commit `8127281`) has not been run. `signoff run --release` has not
  been run either, so release 1.0 is not made.
- Global routing of the top ends 2 edges over the adjusted capacity, at
  the relay B fences, and the tile's one edge beside its left pin column
  remains (free real tracks, detailed routing clean at both levels).
- The top's margins are thin: setup +16.6 ps at the slow corner and hold
  +5.4 ps at the fast corner.
- The sign-off's IR model joins each tile's current at the middle of its
  24 M5 straps (run 06, section 2). The figures above are the sign-off's;
  the tile's own drop (0.16%) is its own.
- `make handoff` builds every view, but its pin check fails on the top:
  the 390 stream pins stand 0.1 um inside the notch's edges, because the
  router takes the notch for an obstruction. It has not been run on the
  layout of run 07.
- Four mutants of the top and eight of the tile survive the bench (the
  sign-off's bars are met at both levels). Three of the top's are judged
  unreachable through the ports: a counter bit whose check is redundant,
  a reset of the last valid bit of the tile's pipeline that needs a
  one-cycle reset where the interface asks for eight, and `bc_slot` on
  words that never read it. The random-start reset runs catch a mutant of
  that valid bit's reset that the four-state run misses.
- The SRAMs have typical timing views and no layout: timing through them,
  power and IR are estimates, and DRC and LVS take them as their LEF
  pins.
- The sign-off's RTL comparison of the tile rests on random cycles for
  365 of 19,890 compare points (the multipliers' products).
- The integration notes (`doc/integration.rst`) quote run 05's figures
  where they are marked so.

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
| `make handoff` | the hand-off views of both levels and their read-back checks |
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
