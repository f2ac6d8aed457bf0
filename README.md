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
It was made by `make layout-pictures` from the layout of run 04.

## Status

The design is **not signed off**. `fpa_tile` gives SIGNOFF PASS. The top
level `ithaca_fpa` gives SIGNOFF FAIL on two checks, which stand in
`signoff/pending`: static IR drop (2.58% against its 2.25% share) and DRC
in the supply via stacks from the M8 mesh down to M5 (M6 width and V6
spacing). Every other check of the top passes, among them setup and hold
in both modes at every corner, equivalence, the RTL comparison, crossings,
gate-level simulation, coverage, mutants, routing and LVS. The project's
own checks (scan shift, four-state reset, SLVT share, relay hops, skew and
flat timing through the hierarchy) pass. The RTL is ready to freeze.

The figures below come from the runs named in the last column; the
records are in `runs/`, with excerpts of the sign-off reports in
`runs/excerpts/`. Layout and sign-off figures are from the layout of run
04 (layout scripts at commit `eac93a3`, RTL at commit `8815030`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, slow corner | 941 ps (1.0625 GHz), SS 0.63 V 100 C | setup slack tile +30 ps, top +19.2 ps (by the tile's Liberty view) | sign-off, run 04 |
| Hold, fast corner | 8 ps uncertainty | hold slack tile +7.9 ps, top +3.8 ps | sign-off, run 04 |
| Flat timing into the tiles | every path from the root registers | worst setup +129 ps slow, every hop met; arrival spread per tile 250 to 470 ps | `make check-flat-timing`, run 04 |
| Skew through the hierarchy | at most 100 ps | 81.7 ps slow, 61.3 ps fast (91,626 registers) | `make check-skew`, run 04 |
| Tiles | 12 to 16 | 12 | run 01 |
| Cells, tile | 54,000 planned (1.5 x allowed in synthesis) | 32,922 synthesized, 36,433 routed | run 01, run 04 |
| Cells, top's own | 106,000 planned, corrected at RTL freeze (1.5 x allowed in synthesis) | 53,292 synthesized, 71,247 routed | run 04 |
| Total cells | about 450,000 | 508,443 routed (447,792 synthesized) | run 04 |
| pass_cycles | at most 6,600 | 6,366 | bench `test=workload` |
| Stall run bit-identical | required | passes at 19% stall cycles | bench `test=stall` |
| Utilization, tile | 60% | 59.0% routed | run 04 |
| Channels between tiles | at most 12 um | 8.2 to 10.8 um | `tests/check_floorplan.py`, run 04 |
| SLVT share | at most 25% | tile 11.1%, top 10.4% | `make check-vt`, run 04 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.16%; top **2.58%, over its share** (open) | sign-off, run 04 |
| Scan | chains of at most 2,000 flops | tile 4 chains of 1,646 to 1,647; top 7 `clk` chains of at most 1,798 and one `ring_clk` chain of 213; all shift | `make check-scan`, run 04 |
| Relay hops | at most 220 um | at most 202.8 um | `make check-relays`, run 04 |
| Power, workload | none | tile 19.2 mW; top 345 mW with the tiles (estimate: SRAMs by their stated 6 and 2 mW) | sign-off, run 04 |

## Open items

- Top-level IR drop, 2.55% on VDD and 2.58% on VSS against 2.25%. The
  worst nodes are the tiles' supply nodes in the inner row of each arm.
  The via stacks into the tiles' M5 straps are the first thing to
  strengthen (`signoff/pending`).
- Top-level DRC: 2,334 M6 width markers, 28 M6 width-multiple markers and
  143,022 V6 spacing markers, all in the supply via stacks from M8 to M5,
  which have no cut pitch yet (`signoff/pending`).
- The top's margins are thin: +19.2 ps setup at the slow corner (the
  predictor's multiplier stages) and +3.8 ps hold at the fast corner.
- Global routing of both levels ends one track over the reserved capacity
  on one edge, with free real tracks; detailed routing is clean.
- Four mutants of the top and eight of the tile survive the bench (the
  sign-off's bars are met at both levels). Three of the top's are judged
  unreachable through the ports: a counter bit whose check is redundant,
  a reset of the last valid bit of the tile's pipeline that needs a
  one-cycle reset where the interface asks for eight, and `bc_slot` on
  words that never read it.
- The SRAMs have typical timing views and no layout: timing through them,
  power and IR are estimates, and DRC and LVS take them as their LEF
  pins.
- The sign-off's RTL comparison of the tile rests on random cycles for
  365 of 19,890 compare points (the multipliers' products).
- CI (`.ci/run` with an empty HOME, from an empty build folder) passed in
  1,193 s (19.9 minutes) at commit `e380a5f`, with the two levels' mutant
  runs side by side. Coverage joined CI after that run and adds about a
  minute; the sequence with it has not been timed.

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
