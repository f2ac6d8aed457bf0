.. ===========================================================================
.. 18_sync_order.rst   Ring values: synchronizers that resolve apart
.. ===========================================================================

=======================================================================
Run 18: the copy on a ring request waits for the pointer's synchronizer
=======================================================================

Release 1.2.1's ``clk`` side of the ring copied a shadow into the holding
register when the synchronized request rose, with the shadow named by the
synchronized pointer ``latest``. The request and the pointer change at the
same ``ring_clk`` edge but cross through two synchronizers of their own,
and each first stage may take the change at the first or the second
``clk`` edge after it. Where the request's stage took it one edge before
the pointer's, the copy took the shadow that the update before had
written, and the pointer's change made a second copy with the right
shadow one edge later. In normal running the first copy gives the values
that the holding register already holds. After ``rst_n``, after both
resets and after power-up it gives the values from before the reset, or
a shadow's power-up contents, and a start command accepted in that cycle
keeps them for its whole pass (Ithaca-FPA interface, sections 4, 4.1 and
6). The same holds for the copy at the first edge after ``rst_n`` while a
request waits, when the update behind the request was taken a few
``clk`` cycles before that edge.

1. Mend
=======

``ring_holding`` now makes the copy on a request one ``clk`` edge after
the synchronized request rises (``request_delayed``), and acknowledges at
that copy; the copy on a change of the synchronized pointer while the
synchronized request is up, and the copy at the first edge after
``rst_n`` while a request waits (now on ``request_delayed``), are kept.
The two synchronizers resolve at most one ``clk`` edge apart, since the
constraints bound each path into the ``clk`` domain by one ``clk``
period, so by the delayed copy the pointer has crossed, and each copy
takes the shadow that the update behind it wrote, in either order. The
new values reach the holding register at most 5 ``clk`` edges after the
update's edge (the first stage by the second edge, the second stage by
the third, the delayed request by the fourth, the copy at the fifth), so
a start command accepted 6 or more cycles after the update still takes
them; release 1.2.1 left that one edge of the 6-cycle rule unused. The
ring side, the 8-cycle rule, the updates taken while ``rst_n`` is low and
the two shadows that keep a copy from being torn are unchanged. The top
gains one register (12,964 to 12,965 in synthesis), and the tiles are
not touched.

The constraints' comments on the crossing, the crossing entries of the
three top-level sign-off configurations and the Ithaca-FPA
specification, section 7, were changed to describe the crossing as
built (commit ``48ac75c``).

2. Test
=======

The directed bench ``tests/bench/ring_values_tb.sv`` has a case of its
own, ``sync_order`` (commit ``9b3d15d``). With ``+late=request`` or
``+late=latest`` the bench forces the first stage of that ``clk``-side
synchronizer back to its old value just after each edge that takes a
change, until before the next edge, so that it takes every change one
``clk`` edge after the other synchronizer. The case sweeps a start
command across the first crossing after ``rst_n`` alone and after both
resets (start accepted 1 to 8 ``clk`` edges after the update's edge) and
after power-up (``+reset=power``, one offset a run, from the four-state
start and from a drawn start state), and sweeps the first edge out of
reset from 3 to 8 edges after an update taken while ``rst_n`` is low,
with a start command at the next edge. Each pass and the holding register
must hold zero or the new values, never those from before the reset or a
shadow's power-up contents, and the new values from edge 6 (the holding
register from edge 5). ``make check-ring-values`` runs it 30 times
(commit ``3ad5f12``): each reset with no synchronizer late, the request's
late and the pointer's late, and power-up at each offset 1 to 8.

On the RTL of release 1.2.1 (commit ``0ad67e7`` with the new bench), 18 of
the 30 runs fail, all those with the pointer late, and the three earlier
cases pass (``runs/excerpts/ring_values_sync_order_run18.txt``). After
``rst_n`` alone the holding register holds the values from before the
reset at edge 3 after the update in every round, the start command
accepted at edge 4 takes them, and with the first edge out of reset at
edge 3 the start at edge 4 takes them too. After power-up the holding
register holds the four-state start's unknown contents, or the drawn
contents of shadow a, at edge 3. With the request late, or neither late,
those runs pass, as the fault report says. On the mended RTL all 33 runs
pass, in 29 s; with the pointer late the first start that takes the new
values is at edge 5, and with the first edge out of reset at edge 3 the
start at edge 4 takes zero. The patched copy of the record-tag ECO
(``make check-ring-values ECO2=1``) passes all 33 as well.

The bench's late synchronizer was seen to act: each late run counts the
changes that it delayed (2 in each power-up run, 16 to 30 in the reset
runs) and fails if there were none.

3. Sign-off of the function
===========================

``signoff run signoff/ithaca_fpa.toml --only
lock,design,bench,coverage,mutants`` on the mended RTL, as CI runs it,
passed (11:43 to 12:03, beside the layouts below from 11:47): the lock, the design
file, 16 of 16 bench runs, coverage, and the mutation run with the same
five survivors as run 17 (14, 16, 95, 106 and 113), none of them in
``ring_holding``. The sign-off's own bench cannot catch a mutant that
turns ``request_delayed`` back into ``request_synced``, since its
synchronizers resolve together; only ``sync_order`` with the pointer
late would, and the sign-off drew no such mutant.

4. Layouts
==========

``make signoff-layouts`` laid out both grades from commit ``3ad5f12`` in
the project's checkout with the build folder emptied first, from 11:47
to 12:11.
The tiles' final DEF files equal run 17's byte for byte. Both tops were
synthesized and laid out again. The flow's figures are given in the
following table, run 17's in parentheses.

==============================  ====================  ====================
Figure                          941 ps top            888 ps top
==============================  ====================  ====================
Cells, synthesized              53,994 (53,542)       54,343 (53,950)
Registers                       12,965 (12,964)       12,965 (12,964)
Cells, placed                   75,799 (71,781)       73,160 (71,780)
Cell area                       10,810.6 um^2         10,618.8 um^2
                                (10,449.9)            (10,447.6)
Hold buffers, clock tree and    2,120 and 5,830       not read
global routing stages           (1,601 and 3,009)
Setup, slow, flow's own         +0.8 ps (+28.0)       +38.3 ps (+43.5)
Hold, fast, flow's own          +3.2 ps (+9.6)        +8.0 ps (+9.0)
Global routing, edges over the  6, after 10 (3)       3, after 4 (9)
adjusted capacity
Detailed routing violations     0                     0
==============================  ====================  ====================

The new netlist changes the whole top, not only the ring: synthesis maps
other modules differently (``fp32_mul`` 2,064 cells against 2,074), and
placement and the clock tree follow. At 941 ps the hold repair after
global routing found 1,196 endpoints against 803 (worst -68.0 against
-37.4 ps, at the result stream's outputs and scan inputs), and its
buffers cost setup slack: the flow's worst path is now ``res_data[114]``,
an output with 12 hold buffers, at +0.8 ps. The routed stage's
incremental global routes end with 40 to 66 edges over the adjusted
capacity at 941 ps and 49 at 888 ps, all with free tracks, and the
detailed router leaves no violation.

The sign-off's own timing (``--only slack,electrical``, 12:13 to 12:26)
gives +22.0 ps setup and +4.8 ps hold at 941 ps (release 1.2.1: +35.4
and +9.3 ps) and +46.5 and +6.8 ps at 888 ps (+49.9 and +8.8 ps), with
every electrical item passed. ``make check-skew`` on the 941 ps pin-stage
top gives 75.6 ps at the slow corner and 62.1 ps at the fast one
(release 1.2.1: 98.8 and 89.1 ps), against 100 ps.

5. Record
=========

The new layouts move the tops' cell area by 3.5% and 1.6%, beyond the
record's 2%. ``signoff run --only
size,placement,routing,power,slack,constrained,exceptions --record`` ran
on each top, the three side by side at 5 threads, each in a checkout of
its own so that no two wrote one file, from 12:27 to 13:08. Their
figures were merged into ``runs/signoff.csv`` (commit ``008d80e``), all
but power. The power runs had no valid report of the tiles' sign-off:
there was none of this build, and run 17's, which were copied in, were
refused since they name other GDS files (the GDS headers carry dates).
They gave the tops' own power only, 116.0 and 120.0 mW, and at 888 ps the
first run failed on the missing report. The power rows therefore stay as
release 1.2.1 recorded them; each top's own power here plus 12 times its
tile's recorded power comes to within 0.1% and 0.3% of them. The release
run's record check compares every row (run 19).

The record-tag ECO (release 1.3, deferred) was tried on the new 941 ps
pin-stage top (``make eco-tags-top ECO2_THREADS=1``, 13:20). Its script
stops as on release 1.2.1's tops, with FLW-0091 at
``u_result_hub.output_count[3]`` (three select nets at its AO32 hold
cell, two expected; ``runs/excerpts/eco_tags_run18.txt``).

6. Not run
==========

- The mutant that undoes the mend is not in the sign-off's draw, and no
  mutation run of the directed bench was made.
- The directed bench runs on the RTL only, not on the netlists.
- The hold-buffer count of the 888 ps top's stages was not read.
