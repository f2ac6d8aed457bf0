.. ===========================================================================
.. 11_grade_1125mhz.rst   Closing the 1.125 GHz grade
.. ===========================================================================

=====================================
Run 11: closing the 1.125 GHz grade
=====================================

The 1.125 GHz grade runs the compute clock at 888 ps, 53 ps below
release 1.1's 941 ps, with the same RTL, outlines, floorplan structure,
pins and limits (Ithaca-FPA specification, section 10). Its levels are
``fpa_tile_1125mhz`` and ``ithaca_fpa_1125mhz``. This run first times
release 1.1's routed layouts with the grade's constraints, then builds
the grade twice. Both builds ran in the release build folder at 8 layout
threads, the first at commits ``7686fcf`` and ``c037689``, the second at
commit ``240a4cf``. The clean run of the grade is run 12.

1. Starting table
=================

Release 1.1's routed tile and top (run 10's layout) were timed at 888 ps
with the sign-off's own extraction of run 10, in both modes at the slow
and fast corners, by ``make timing-classes GRADE=1125mhz`` (scripts
``flow/failing_paths.tcl`` and ``flow/timing_classes.py``). The full
tables with the worst paths of every class are
``runs/excerpts/start_1125mhz_tile.txt`` and
``runs/excerpts/start_1125mhz_top.txt``. Hold and scan shift pass at
both levels, since they do not depend on the period. The failing and
thinnest classes at the slow corner are given in the following table.

======  ======================================  =======  ========  =========
Level   Class (functional mode, setup)          Failing  WNS ps    TNS ps
======  ======================================  =======  ========  =========
tile    datapath stages                         131      -22.6     -1,193.7
tile    result chain                            0        +8.5      0
tile    ports                                   0        +140.8    0
top     host interface and sequencer control    19       -36.3     -268.3
top     predictor                               17       -20.7     -164.5
top     result hub                              32       -17.5     -388.0
top     scan ports                              0        +44.4     0
top     SRAM paths                              0        +77.5     0
top     relay hops and tile pins                0        +122.4    0
======  ======================================  =======  ========  =========

The worst path of each failing class is given below::

    tile  -22.6 ps  tile_q[1]$_DFF_P_/QN -> u_force.u_dv.sum_q[38]$_DFF_P_/D
    top   -36.3 ps  u_host_interface.start_fields[4]$_DFFE_PP_/QN -> u_read_skid.field_left[0]$_DFFE_PP_/D
    top   -20.7 ps  u_predictor.u_q2.result[28]$_DFF_P_/QN -> u_predictor.u_p3.partial_sum[27]$_DFF_P_/D
    top   -17.5 ps  res_ready -> u_result_hub.res_data[97]$_DFFE_PP_/D

Every failing path lies between registers or starts at ``res_ready``,
whose outside delay is fixed at 400 ps. Each was built by synthesis
against 941 ps and placed with the few picoseconds that the release
needed, so the whole 53 ps of the shorter period shows up as slack lost.
None is a long wire or a crowded region. The first attempt therefore
changes only the period that synthesis and every flow stage read.

2. Attempt 1: synthesis and layout at 888 ps
============================================

The SDC files take the period from ``CLK_PERIOD_PS``, and the grade's
flow settings are the release's. Synthesis at 888 ps gave the tile 33,238
cells (4,657.7 um^2) against 32,922 (4,603.0 um^2) at 941 ps, and its
estimate met 888 ps with 1 ps to spare. The top got 53,840 cells of its
own against 53,292, and its estimate missed by 2 ps on a predictor path.
The layouts then met timing with no repair left for the ECO stage, whose
passes reported nothing to repair at both levels.

The tile's sign-off (``--record``) passed 26 checks and failed one::

    FAIL  goals        0 of 1 items passed, 0 s
    figures: ... die_area_um2=9660.7 ... setup_slack_ns=0.033234 hold_slack_ns=0.007195

The floorplan generator sizes the tile from the synthesized scan-cell
area, so the larger netlist gave a tile one column wider, 85.992 um
against the 85.56 um of the specification (9,660.7 um^2 against the limit
of 9,612.2 um^2). The top kept its outline, but its channels narrowed by
0.432 um. The top's sign-off was stopped at 1,822 s, once the tile's
views had been rebuilt below it, and had passed parasitics, corners,
slack, power and macros by then.

The fix keeps release 1.1's tile outline for every grade: the Makefile
gives the grade ``TILE_OUTLINE`` (85.56 x 112.344 um), which the floorplan
generator takes in place of the synthesized area.

3. Attempt 2: release 1.1's outline
===================================

The second build differs from the first only in the tile's outline, and
the top is rebuilt on the new tile views. The same layouts came out of
the clean run of run 12, byte for byte in every final DEF. The figures
before and after, at the slow corner for setup and the fast corner for
hold, with the sign-off's extraction, are given in the following table.
The grade's figures of the top come from run 12's extraction, and every
figure is that of the worst path of its class by the project's own
timing (``make timing-classes``). The sign-off's figures, which judge
the scan ports against their own budgets, are +33.7 ps setup and +4.3 ps
hold at the tile and +24.6 ps and +8.5 ps at the top (run 12).

======  =====================================  ============  ============  ============
Level   Class                                  Release 1.1   Attempt 1     Attempt 2
                                               at 888 ps
======  =====================================  ============  ============  ============
tile    datapath stages, setup                 -22.6         +33.0         +31.9
tile    result chain, setup                    +8.5          +60.0         +58.8
tile    ports, setup                           +140.8        +163.0        +128.9
tile    every class, hold                      +6.7          +7.2          +3.1
top     host interface and sequencer, setup    -36.3         +97.0         +122.1
top     predictor, setup                       -20.7         +42.7         +24.5
top     result hub, setup                      -17.5         +53.2         +89.6
top     scan ports, setup                      +44.4         +31.0         +11.6
top     SRAM paths, setup                      +77.5         +98.5         +109.4
top     relay hops and tile pins, setup        +122.4        +115.7        +149.9
top     every class, hold                      +5.4          +5.2          +6.3
======  =====================================  ============  ============  ============

The tile's thinnest hold is now at its pins: ``bc_rst`` into ``rst_q``
at +3.1 ps, where the release had +11.0 ps on its ports. The ECO stage
repairs hold only below 3 ps, and the sign-off's extraction reads 1.4 ps
less than the flow's own +4.5 ps. The tile's SLVT share is 11.7% (release 11.1%) and
the top's 18.4% (release 11.4%), against the limit of 25%.

The worst paths into the four endpoints that failed worst at the start
are given in the following table, in the grade's second layout.

=============================================================  ============  ============
Path                                                           Release 1.1   Attempt 2
=============================================================  ============  ============
tile, into ``u_force.u_dv.sum_q[38]``                          -22.6         +37.1
top, into ``u_read_skid.field_left[0]``                        -36.3         +233.9
top, into ``u_predictor.u_p3.partial_sum[27]``                 -20.7         +180.0
top, into ``u_result_hub.res_data[97]``                        -17.5         +148.7
=============================================================  ============  ============

4. What was not changed
=======================

The grade closed on the period alone. The Vt mix, the synthesis
estimate figures, the fences, the clock-tree settings, useful skew and
the placement density are release 1.1's, and no ECO repair was needed
at either level. No second or third attempt at timing was made. Two
margins are thinner than the release's: the tile's hold at its pins
(+3.1 ps against +6.7 ps by the same measure, +4.3 ps against +7.9 ps by
the sign-off) and, in the project's flat timing on the
router's extraction, the hop from relay A 1 to relay B 1.0 of attempt 1
(+40.8 ps), whose route runs through weak delay cells that slew repair
placed on it. On the second layout that hop reads +107.2 ps (run 12).
The predictor's worst path at the top (+24.5 ps) and the scan port
``scan_out[13]`` in functional mode (+11.6 ps by the project's timing)
are the thinnest setup paths of the grade.
