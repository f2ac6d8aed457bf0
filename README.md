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
It was made by `make layout-pictures` from the layout of run 06.

## Status

The design is **not signed off**. `fpa_tile` gives SIGNOFF PASS (run 06,
against the limits at RTL freeze). The top level `ithaca_fpa` of run 06
gives SIGNOFF FAIL. Static IR drop now passes (1.59% VDD, 1.68% VSS
against the top's 2.25% share), after the supply via stacks into the tiles
and SRAMs were rebuilt to the kit's rules and a second M8 strap was laid
over every macro. DRC now passes: none of the run 05 rules (M6.W.2,
M6.W.3, V6.S.1-2-3) has a marker in the 602 windows that the deck drew,
nor does any other judged rule; a second draw (`--seed 2`, 602 windows) passes too.
In the verdict line, ir and drc show as failed only because their run 05
rows still stood in `signoff/pending` ("nothing fails under the pending
row"); the rows are now removed. Two checks fail that passed in run 05, on
this layout's clock tree and long wires: electrical (14 pins over the 320
ps slew limit at the slow corner) and clocks (port skew 48.5 ps against
47.05 ps, clock slew 73.7 ps at the typical corner on one relay's leaf
net). All stand in `signoff/pending` with their cause. The project's skew
check through the hierarchy fails too (117 ps slow against 100 ps, from
the top's own registers); the other project checks pass.

The figures below come from the runs named in the last column; the
records are in `runs/`, with excerpts of the sign-off reports in
`runs/excerpts/`. Figures marked run 06 come from the layout of commit
`670c347` (tile unchanged since run 04, RTL at commit `8815030`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, slow corner | 941 ps (1.0625 GHz), SS 0.63 V 100 C | setup slack tile +30.5 ps, top +26.7 ps (by the tile's Liberty view) | sign-off, run 06 |
| Hold, fast corner | 8 ps uncertainty | hold slack tile +7.9 ps, top +5.4 ps | sign-off, run 06 |
| Flat timing into the tiles | every path from the root registers | every hop met: worst +52.6 ps setup slow, +30.2 ps hold fast | `make check-flat-timing`, run 06 |
| Skew through the hierarchy | at most 100 ps | **117.0 ps slow, 106.4 ps fast** (open); tiles 17.9 ps each | `make check-skew`, run 06 |
| Tiles | 12 to 16 | 12 | run 01 |
| Cells, tile | 54,000 planned (1.5 x allowed in synthesis) | 32,922 synthesized, 36,433 routed | run 01, run 04 |
| Cells, top's own | 106,000 planned, corrected at RTL freeze (1.5 x allowed in synthesis) | 53,292 synthesized, 73,863 routed | run 06 |
| pass_cycles | at most 6,600 | 6,366 | bench `test=workload` |
| Stall run bit-identical | required | passes at 19% stall cycles | bench `test=stall` |
| Die area | tile at most 9,612.2 um^2, top at most 294,337 um^2 | tile 9,612.15 um^2; top 294,336 um^2 (bounding rectangle) | sign-off, run 06 |
| Utilization, tile | 60% | 59.0% routed | run 04 |
| Channels between tiles | at most 12 um | 8.2 to 10.8 um | `tests/check_floorplan.py`, run 04 |
| SLVT share | at most 25% | tile 11.1%, top 16.2% | `make check-vt`, run 06 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.16%; top 1.59% VDD, 1.68% VSS | sign-off, run 06 |
| Scan | chains of at most 2,000 flops | tile 4 chains of 1,646 to 1,647; top 8 chains; all shift | `make check-scan`, run 06 |
| Resets | minimum lengths | four-state and random-start runs pass, each reset alone and both | `make check-reset-x`, `make check-reset-random` |
| Relay hops | at most 220 um | at most 202.8 um | `make check-relays`, run 06 |
| Power, workload | none | tile 19.2 mW; top 346 mW with the tiles (estimate: SRAMs by their stated 6 and 2 mW) | sign-off, run 06 |

## Open items

- Top-level electrical and clocks checks (new in run 06): 14 pins over the
  slew limit on long wires, port skew of the `clk` port registers 1.5 ps
  over its bound, and clock slew on one relay's leaf net at the typical
  corner (`signoff/pending`). The next step is slew repair in the ECO
  stage and a look at the top's tree, whose own registers spread 117 ps.
- Global routing of the top ends 8 edges over the reserved capacity (free
  real tracks, detailed routing clean), and the tile's one edge beside its
  left pin column remains (run 06, section 3).
- The top's margins are thin: setup +26.7 ps at the slow corner (the
  predictor's multiplier stages) and hold +5.4 ps at the fast corner.
- The sign-off's IR model joins each tile's current at the middle of its
  24 M5 straps; 90% of run 05's drop was the M5 run to that point. The
  figures above are the sign-off's; the tile's own drop (0.16%) is its own.
- `make handoff` builds every view, but its pin check fails on the top:
  the 390 stream pins stand 0.1 um inside the notch's edges, because the
  router takes the notch for an obstruction. Release 1.0 is not made.
- `make signoff` from a clean checkout and CI with coverage have not been
  run on this layout; CI last passed in 1,193 s at commit `e380a5f`.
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
- The integration notes (`doc/integration.rst`) still quote run 05's
  sign-off figures where they are marked so.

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
