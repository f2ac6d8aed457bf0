.. ===========================================================================
.. 16_ring_values.rst   Ring-value repair, new layout of both grades' tops
.. ===========================================================================

=================================================================
Run 16: ring-value repair and a new layout of both grades' tops
=================================================================

Two faults of the released RTL gave a pass other ring values than the
interface's (softening, system time and the scale exponents), with no
error reported. Both sit in the top's own logic, so the tiles are not
touched. The repair adds 169 registers to the top (12,795 to 12,964 in
synthesis) with their selects, in the host interface and in both domains
of the ring. A functional ECO would have had to place, clock and stitch
them on both routed tops, which the flow does itself, so both grades'
tops were synthesized and laid out again by the frozen flow and signed
off at every level that the change reaches.

1. Faults and repair
====================

A start command accepted behind a waiting start stays unparsed in the
pin registers until the start ahead of it is taken, and the host
interface copied the holding register when it parsed the header. A start
in that place therefore took ring values that crossed up to a whole pass
after its acceptance (Ithaca-FPA interface, sections 4.1 and 5). The host
interface now copies the holding register with every beat it accepts
(``beat_ring``, loaded with ``beat_data`` while ``wr_ready`` is high), and
a start command applies that copy. The timing of ``wr_ready`` is
unchanged.

While ``rst_n`` was low the ``clk`` side held its acknowledge at zero, so
the first update's handshake could not end and every later update sampled
during the reset was ignored. The ring side now writes two shadows in
turn and names the latest with a pointer (``latest``), which crosses to
``clk`` through a synchronizer of its own. While a request waits
unacknowledged, an update 8 or more ring cycles after the last one taken
is also taken, into the other shadow, and the request stays up. The
``clk`` side copies the shadow that its synchronized pointer names, when
the request rises, when the pointer turns while the request is up, and at
the first edge after ``rst_n``. No update writes the shadow that the
synchronized pointer names, so no copy can be torn, also at the edge where
the ``clk`` side leaves its reset. The top-level bench's run ``special``
expects an update sampled in a long ``rst_n`` to apply to every start
accepted 16 or more cycles after the release, which rules out a handshake that
waits for the ring side after the reset, and it passes. A ring reset clears the request at its first edge and
moves the current values into shadow a from its third edge (Ithaca-FPA
specification, section 7).

A first version kept one shadow and let the ``clk`` side copy into the
holding register during ``rst_n``. It failed the four-state reset check
(holding register unknown in reset, from the first check on), since the
holding register was no longer cleared while a request was up, and it was
dropped before any layout.

2. Tests
========

The directed bench ``tests/bench/ring_values_tb.sv`` (``make
check-ring-values``) runs both cases of the fault report. On the RTL of
commit ``86f3b85`` both fail, plain and on the record-tag copy::

    FAULT 9269.009 ns pass Z takes ring values (P 3a Et ec T 40001000 eps2 38a7c5ac) (B), expected A (P 3a Et ec T 40000000 eps2 38d1b717)
    ring_values queued_start: FAIL
    FAULT 10707.443 ns round 0, N 10: holding register (P 3a Et ec T 40002000 eps2 38d1b717) at edge 14 after rst_n, expected V2 (P 3a Et ec T 40003000 eps2 3851b717) (2039 of 2039 edges differ)
    FAULT 10707.443 ns round 0, N 10: pass takes ring values (P 3a Et ec T 40002000 eps2 38d1b717) (V1), expected V2 (P 3a Et ec T 40003000 eps2 3851b717)
    ring_values reset_updates: FAIL

On commit ``7d0576d`` and later both pass, plain and on the record-tag
copy. In ``queued_start`` X is accepted at edge k = 2,995 and Y at k+1,
``wr_ready`` is low at k+2, and Z is accepted at k+3 and waits with
``wr_ready`` low until Y's pass starts. In ``reset_updates``
``rst_n`` is low for 5,732 to 6,150 cycles and the second update comes 139
to 159 ring cycles after the first. The bench reads the values that the
sequencer takes (``start_ring`` at ``start_take``), which the sign-off's
rules forbid to its own bench, so it runs as a project check and in CI,
not in the sign-off.

The project's benches in ``tb/`` ran on the repaired RTL in the
simulator before any layout: every run of the top and tile benches four-state and
two-state, the record-tag benches on the patched copy, and the reset
checks, which hold the design to the interface's rules with the release
order of the resets that the reset bench now uses (``rst_n`` no
earlier than ``ring_rst_n`` when both are applied): the four-state runs
idle, write and pass, and the random-start runs of each reset alone and
both at seeds 1 to 30 (90 of 90). On the RTL of commit ``86f3b85`` the
same 90 runs pass too, and a scratch copy of the reset bench without the
release order fails case ``both`` at seeds 2, 4, 7 and 10 of 1 to 10, as
the fault report gives (holding register ``833e08644a19a37fd844`` after
``rst_n``, shadow ``833e08644a19a37fd844``, at seed 2).

3. Layout
=========

The layouts of both grades ran at once with ``make signoff-layouts`` on
commit ``7d0576d`` (release 1.1's on CPUs 0 to 7, the grade's on 7 to 14,
8 threads each), from 00:10 to 00:21. The tiles came out as before, and
their sign-off check lines equal run 14's. Synthesis of the top, with the
tiles as black boxes, gave the following figures.

=====================  ==============  ==============  ===============
Top                    Cells           Registers       Estimated slack
=====================  ==============  ==============  ===============
941 ps, release 1.1    53,270          12,795          not kept
941 ps, run 16         53,564          12,964          +3 ps
888 ps, release 1.2    53,818          12,795          not kept
888 ps, run 16         53,972          12,964          +2 ps
=====================  ==============  ==============  ===============

Both tops and their pin stages routed clean (0 violations after detailed
routing), with the flow's own timing after the ECO stage at +28.0 ps
setup and +9.6 ps hold at 941 ps and +43.5 ps and +9.0 ps at 888 ps.
Global routing ended over the adjusted capacity on 3 gcell edges of the
941 ps top and on 9 of the 888 ps top (2 and 6 in releases 1.1 and 1.2).
The straps of every top matched the bump feed points.

The record-tag ECO then stopped on both grades::

    [ERROR FLW-0091] ECO tags: u_result_hub.output_count\[0\]$_DFFE_PP_: 3 select nets at AO32x1_ASAP7_75t_L, 2 expected

The script finds each new tag register's load enable by reading the hold
select of a register of the same kind in the start database, a cell whose
inputs are the register itself, its source and two select nets.
Synthesis of the repaired top maps the output count's next value to an
AO32 cell, (A1 & A2 & A3) | (B1 & B2) with A2 and A3 on one net, in
which one of the two data inputs comes through other logic rather than
from the count or its source, so three nets are left that the script
cannot read as selects. The netlist of release 1.2 held the count
through a select of the expected form. Release 1.3 is not
part of the repair, so commit ``8d916ff`` takes the ECO out of ``make
signoff`` and CI, and its files stay in the tree for commit ``86f3b85``.

4. Sign-off
===========

``make signoff-lanes`` ran on the layouts of section 3 in the same build
folder, with the schedule of commit ``8d916ff``: the first lane on CPUs 0
to 11 at 12 threads, the second on CPUs 12 to 14 at 3, with ``--record``.
Nothing else ran beside it but short simulations of the directed bench
on one CPU of the second lane's and the layout pictures. The jobs ran at
the following times.

====================================  ======  =====  =====  =======
Job                                   Lane    Start  End    Minutes
====================================  ======  =====  =====  =======
``fpa_tile``                          first   00:22  00:39  17
``ithaca_fpa_eco1``                   first   00:39  01:42  63
``ithaca_fpa_1125mhz``                first   01:42  02:39  57
``ithaca_fpa``                        first   02:39  03:46  67
``fpa_tile_1125mhz``                  second  00:22  01:20  58
checks, ``ithaca_fpa_eco1``           second  01:20  01:24  4
checks, ``ithaca_fpa_1125mhz``        second  01:24  01:28  4
``ithaca_fpa_eco1``, draw 2           second  01:28  04:01  154
====================================  ======  =====  =====  =======

The verdict lines are given below (check lines in
``runs/excerpts/signoff_<level>_run16.txt``)::

    SIGNOFF PASS fpa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fpa_tile_1125mhz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    checks-release: PASS (build/signoff-logs/checks-release.log)
    checks-1125mhz: PASS (build/signoff-logs/checks-1125mhz.log)
    SIGNOFF PASS ithaca_fpa_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS ithaca_fpa_1125mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ithaca_fpa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PARTIAL ithaca_fpa_eco1 (not signed off): 1 passed; ...   (--only drc --seed 2: drc passed, 602 windows)

``make signoff-lanes`` ended with status 0 at 04:01, every job with its
done mark and none with a failure mark. The first lane's sign-offs took
57 to 67 minutes at 12 threads (48 to 62 in run 15), and the second
draw 154 minutes at 3 threads (135 in run 15). ``ithaca_fpa``, release
1.0's top, has the slack, cells, power and IR drop of
``ithaca_fpa_eco1`` below, since the pin ECO changes no cell and no
timing path.

Both tiles' check lines and figures equal run 14's, since the tiles were
not touched. The tops' main figures against those of the released
layouts (runs 10 and 12, in ``runs/signoff.csv`` before this run) are
given in the following table.

==========================  ==============  ==============  ==============  ==============
Figure                      941 ps, 1.1     941 ps, run 16  888 ps, 1.2     888 ps, run 16
==========================  ==============  ==============  ==============  ==============
Setup slack, slow           +16.6 ps        +35.4 ps        +24.6 ps        +49.9 ps
Hold slack, fast            +5.4 ps         +9.3 ps         +8.5 ps         +8.8 ps
Cells, synthesized          53,270          53,542          53,818          53,950
Cell area                   10,545 um^2     10,450 um^2     10,370 um^2     10,448 um^2
Timed endpoints             66,202          66,878          66,202          66,878
Wire length                 1.376 m         1.379 m         1.371 m         1.387 m
Power, workload             345.4 mW        346.2 mW        363.5 mW        363.4 mW
IR drop, worst rail         1.68%           1.68%           1.79%           1.79%
Mutants, all and control    96.7%, 85%      93.3%, 85%      96.7%, 85%      93.3%, 85%
==========================  ==============  ==============  ==============  ==============

The sign-off counts 53,542 cells in the synthesized netlist at 941 ps
and 53,950 at 888 ps, where the synthesis log gives 53,564 and 53,972.
The pin ECO of ``ithaca_fpa_eco1`` added, removed, resized and moved no cell
and routed the 390 stream nets again, and its frozen check held 25 of 25
items against ``ithaca_fpa``.

The mutation runs of both tops leave five survivors where releases 1.1
and 1.2 left four: 14, 95 and 106 are the earlier ones, 113 is the
earlier 112 (``rtl/sequencer.sv:299``, one number higher in this draw),
and 16 is new, ``u_ring_segment.since_take[0]`` stuck at 1. It lets a
waiting request take an update 4 ring cycles after the last one instead
of 8, which the interface allows, since an update within 8 cycles of the
last one may be taken or ignored. So the directed bench gained the case
``reset_spacing`` (commit ``7528b50``), which tests the design's own rule
of the specification, section 7: with ``rst_n`` low, V1 is updated and a
second update follows 4, 7 or 8 ring cycles later, and the pass after
``rst_n`` must take V1, V1 and the second value. It passes on the
repaired RTL, and on a copy with ``since_take[0]`` stuck at 1 it fails at
gaps 4 and 7 (4 faults)::

    FAULT 6090.701 ns round 0, gap 4: holding register (P 07 Et 5d T 88000a00 eps2 071a36e2) at edge 14 after rst_n, expected (P 3a Et ec T 40005000 eps2 38d1b717) (4 of 4 edges differ)

The sign-off counts no bench that reads inside the design, so the
survivor stays in its count.

5. Project checks
=================

The second lane's ``make checks`` of both grades' tops passed
(``runs/excerpts/checks_run16.txt``): scan shift through 4 tile chains
(6,587 flops) and 8 top chains (12,964 of 12,964 flops, the longest
1,810 and the ring's 299), the four-state and random-start resets with
the new reset bench, the directed ring-value bench (its first two cases;
the third was added after the lane had started and passes alone), SLVT
share (13.3% and 18.3% at the tops), relay hops, skew through the
hierarchy (98.8 and 57.2 ps slow, 89.1 and 61.1 ps fast, against 100
ps), flat timing into the tiles (worst +103.4 and +82.6 ps setup slow,
+32.4 and +24.7 ps hold fast, 36 hops each), and the floorplan, channel
and notch checks with their three damaged copies caught.

The skew through the hierarchy of the 941 ps top rose from 73.5 to 98.8
ps at the slow corner. The sign-off's own clock figure of the level is
85.4 ps, and its clock check passed.

6. After the lanes
==================

The grade's second DRC draw (``make signoff-draw-ithaca_fpa_1125mhz
SIGNOFF_SIDE_CPUS=0-11 SIGNOFF_SIDE_THREADS=12``) started at 03:46 on the
same build folder, when the first lane had ended and the second lane's
draw still ran, and passed at 04:39 after 53 minutes (its drc check
3,167 s): no rule broken on its 602 windows
(``runs/excerpts/signoff_ithaca_fpa_1125mhz_seed2_run16.txt``). Each
top's DRC thus passed on two draws of 602 of its 3,009 windows.

CI (``./.ci/run``) then ran alone in a fresh clone of commit
``0e14431`` with an empty build folder and an empty HOME, from 04:39 to
05:00, and passed all 8 steps in 1,220 s: the top's function run 1,214
s, the directed bench 5 s, and the tile's stream (function run 450 s,
layout 103 s, placed checks 3 s, equivalence 16 s, early runs 443 s,
floorplan 2 s) beside them.

7. Not run
==========

- ``signoff run --release`` at any level, the hand-off views and their
  read-back checks on the new layouts, the release notes and a tag.
- One ``make signoff`` from an empty build folder at this RTL. The
  layouts ran once, at commit ``7d0576d``, whose ``make layout`` ended
  with the failed record-tag ECO after both pin stages, and the
  sign-offs ran as ``make signoff-lanes`` at commit ``8d916ff``, whose
  layout targets are those of commit ``7d0576d`` without
  ``eco-tags-top``. A clean run of commit ``8d916ff`` or later was not
  made.
- The record-tag ECO levels at this RTL: their layout stops (section 3),
  so they were neither laid out nor signed off. Their patches apply to
  the repaired RTL and their benches pass there (section 2).
- The directed bench on the netlists: it runs on the RTL only.
