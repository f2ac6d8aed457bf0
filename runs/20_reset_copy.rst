.. ===========================================================================
.. 20_reset_copy.rst   Ring values: the copy after rst_n waits for the pointer
.. ===========================================================================

=============================================================================
Run 20: the copy for a request that waits through rst_n waits for the pointer
=============================================================================

Release 1.2.2's ``clk`` side of the ring made the copy on a new request
one ``clk`` edge after the synchronized request rose (run 18), but kept
the other copy that a request starts, at the first edge after ``rst_n``
while a request waits, on the pointer as synchronized at that edge.
While ``rst_n`` is low, an update taken behind an earlier one whose
request still waits changes only the pointer. With that update shortly
before ``rst_n`` rose and the pointer's first stage taking its change at
the second ``clk`` edge after it, the copy at the first edge out of reset
took the earlier update's shadow, which never crosses by the interface,
and a start command accepted at the next edge, the first that can accept
one, kept those values for its whole pass (Ithaca-FPA interface,
sections 4, 4.1 and 6). Run 18's record says that its mend covered this
copy too; it did not.

1. Mend
=======

``ring_holding`` has a new register, ``awake``, low in reset and at the
first edge after it (commit ``bc68232``). The copy for a request that
waits (``request_delayed`` high, ``request_seen`` low) and the
acknowledge now need ``awake``, so that copy is made at the second edge
after reset. A pointer change made while ``rst_n`` is low happens before
``rst_n`` rises, so its first stage takes it no later than the second
``clk`` edge after ``rst_n`` rises, and no later than the edge after the
one at which the reset synchronizer's first stage takes ``rst_n`` high
(edge 0 of the interface, section 6); the synchronized pointer has it
after edge 1 or 2, and the copy at edge 3, the second edge out of reset,
takes it. A late reset synchronizer only moves edge 0 later. The copy on
a new request, the copy on a pointer change while the request is up and
the handshake outside reset are unchanged; the top gains one register
(12,965 to 12,966 in synthesis).

The first edge at which a start command after ``rst_n`` can use an update
taken during the reset moves from edge 3 to edge 4. No design can give it
at edge 3 for a pointer change just before ``rst_n`` rises, since the
synchronized pointer has the change only after edge 2 and a start command
takes the holding register as it stands at its accepting edge. The
interface states the edge in sections 4 and 6 (commit ``4f839bf``), with
the other changes to the documents:

* an update taken while ``rst_n`` is low before ``ring_rst_n`` ends is
  dropped by the ring reset and never crosses (sections 4 and 6);
* the ring rules hold with ``clk`` at 3.9 ns or less, not 10 ns: with
  every first stage at the second allowed edge the handshake ends within
  8 ``ring_clk`` cycles only while five ``clk`` periods fit in one
  ``ring_clk`` period of 20 ns (interface, section 4.1; integration
  notes, section 6). The handshake outside reset is that of release
  1.2.2, so the bound is unchanged by the mend.

The constraints' comment on the crossing and the crossing entries of the
three top-level sign-off configurations describe the copy after reset
(commits ``bc68232`` and ``2a2c77b``), and so does the Ithaca-FPA
specification, section 7.

2. Test
=======

Case ``sync_order`` of the directed bench has a third sweep, ``pair``
(commit ``eee007e``): V1 and then V2, 10 to 19 ``ring_clk`` cycles after
V1's shifts, are updated while ``rst_n`` is low, ``rst_n`` rises j = 0 to
3 ``clk`` cycles after V2's edge, and a start command is accepted at edge
3 after ``rst_n``. The holding register and the pass must have zero or
V2, never V1, and the holding register V2 from the second edge out of
reset. The sweep runs in the six runs with ``rst_n`` alone and with both
resets, none, the request and the pointer late in turn.

The release sweep's expectation follows the interface's new edge: an
update taken during the reset is required in the holding register from
the second edge out of reset and clk edge 5 after the update, and in a
pass from the third edge out of reset and edge 6. Its start at the first
edge out of reset passes with zero or V1. The old expectation, V1 at the
first edge out of reset, fails on the mended RTL from k = 5 on in each of
the six runs with ``rst_n`` alone and with both resets, by design (seen
before the change).

``make check-ring-values`` was run as follows, in the simulator:

=====================================  =================  ================
RTL                                    ``pair`` runs      All 33 runs
=====================================  =================  ================
Release 1.2.2 (tag ``v1.2.2``)         2 of 6 fail        not run
                                       (pointer late,
                                       j = 0, alone and
                                       both)
Mended                                 6 of 6 pass        33 of 33 pass
Mended, record-tag patched copy        6 of 6 pass        33 of 33 pass
(``ECO2=1``)
=====================================  =================  ================

On release 1.2.2's RTL with the pointer late and j = 0 the holding
register takes V1 at clk edge 3 after V2 and the pass uses it; with j = 1
to 3, or with the request late, the pointer has crossed before the copy.
The sign-off bench's reset tests (``reset_clk``, ``reset_ring``,
``reset_both``, ``ring_window``) pass on the mended RTL in the simulator.

A probe of the handshake after ``rst_n`` found a fault that the mend does
not touch, in the ring side, which is release 1.2.1's: an update sampled
0 to 2 ``ring_clk`` edges after the ring side's synchronized acknowledge
rises is ignored while that acknowledge is high, and after ``rst_n`` the
handshake of a request that waited through the reset ends at any distance
from the last update taken, so an update over 128 cycles after it can be
lost, where the interface takes it (section 4.1). The case
``reset_window`` (commit ``67888ec``) fails at w = 0, 1 and 2 on the
mended RTL and on release 1.2.2's, and passes at w = 3 and 4. It is a
listed miss, run by ``make check-ring-values
RING_VALUES_CASES=reset_window`` and not among the default runs.

3. Layouts
==========

``make signoff-layouts`` laid out both grades from commit ``bc68232``, in
the project's checkout on run 19's build folder, from 17:45 to 18:07,
while the directed bench ran beside it. The
later commits of this run change no file that the layouts read. The
layout stages follow dates, so the tiles were laid out again too; their
final DEF files equal run 18's (compared with run 19's hand-off copies)
byte for byte. Synthesis of the tops changed little this time. The
flow's figures are given in the following table, run 18's in
parentheses.

==============================  ====================  ====================
Figure                          941 ps top            888 ps top
==============================  ====================  ====================
Cells, synthesized              54,001 (53,994)       54,416 (54,343)
Registers                       12,966 (12,965)       12,966 (12,965)
Setup, slow, flow's own         +7.8 ps (+0.8)        +1.4 ps (+38.3)
Hold, fast, flow's own          +7.9 ps, after the    +9.0 ps (+8.0)
                                ECO stage's repair
                                of -0.1 ps (+3.2)
Detailed routing violations     0                     0
==============================  ====================  ====================

4. Record
=========

The new layouts move the 888 ps top's setup slack and the 941 ps top's
cell area beyond the record's 2%. ``signoff run --only
size,placement,routing,slack,constrained,exceptions --record`` ran on each
top, in a checkout of commit ``67888ec`` of its own with the build folder
of this run, the three side by side at 5 threads (CPUs 0-4, 5-9 and
10-14), from 18:10 to 18:51; each ended SIGNOFF PARTIAL with those six
checks passed. Their figures were merged into ``runs/signoff.csv`` by
hand, all but power, which those runs did not measure: the tiles'
sign-off reports of this build did not yet exist. The power rows stay as
release 1.2.1 recorded them, and the release run's record check compares
them. The recorded figures are given below, run 18's in parentheses.

==============================  ====================  ====================
Figure                          941 ps top            888 ps top
==============================  ====================  ====================
Setup slack, slow               +32.7 ps (+22.0)      +6.7 ps (+46.5)
Hold slack, fast                +7.8 ps (+4.8)        +8.8 ps (+6.8)
Cells, synthesized (sign-off's  53,991 (53,994)       54,406 (54,343)
count)
Cell area                       10,484.4 um^2         10,411.3 um^2
                                (10,810.6)            (10,618.8)
Wire length                     1.365 m (1.376)       1.368 m (1.375)
Timed endpoints                 66,886 (66,882)       66,886 (66,882)
==============================  ====================  ====================

``ithaca_fpa_eco1``'s figures equal the 941 ps top's but for setup slack
(+32.7 ps to the tenth) and wire length (1.3646 m). The 888 ps top's
setup margin is thin: the flow's own worst path and the sign-off's both
lie within 7 ps of the period.

The layout pictures in ``doc/pictures`` were made again by ``make
layout-pictures`` (both grades) from these layouts; the tiles' pictures
are unchanged.

5. Record-tag ECO
=================

The record-tag ECO (release 1.3, deferred) was tried on this run's 941 ps
pin-stage top (``make eco-tags-top ECO2_THREADS=1`` on CPU 11, 21:36 to
21:37, beside run 21). Its script stops as on releases 1.2.1 and 1.2.2,
now with FLW-0091 at ``u_result_hub.res_data[124]`` (two select and data
nets at its OAI21 hold cell, three expected;
``runs/excerpts/eco_tags_run20.txt``). It stays deferred at commit
``86f3b85``.
