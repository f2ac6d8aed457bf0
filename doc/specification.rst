.. ===========================================================================
.. specification.rst   Ithaca-FPA block specification
.. ===========================================================================

===========================
Ithaca-FPA specification
===========================

1. Design
=========

Ithaca-FPA is the neighbor-force block of a star-cluster N-body
accelerator. One block holds the state of 1,024 particles. For each pass it
predicts up to two active particles per tile and then every field particle
to the system time, and each tile sums the near-field acceleration, jerk
and potential on its two active particles. The host adds the far part.

The block is built in ASAP7 and closed at 1.0625 GHz (941 ps) at the slow
corner (SS, 0.63 V, 100 C). It is one hardened tile, ``fpa_tile``, placed
``TILES`` times under the top level ``ithaca_fpa``. The top holds the host
interface, the ring, the pass sequencer, the predictor, the broadcast tree,
the result collection and the ten SRAMs. ``TILES`` is 12, 14 or 16 and
elaboration fails on any other value. Each arm of the L holds half of the
tiles.

The ports, packets, result beats and reset behaviour seen from outside are
specified in the interface document (Ithaca-FPA interface). This document
gives the number formats, the arithmetic, the pass and the internal
structure, floorplan and clocking.

2. Number formats
=================

2.1 Formats
-----------

The formats are listed in the following table. Bit ranges are given
most-significant first.

===============  =====  ====================================================
Format           Bits   Layout and value
===============  =====  ====================================================
Position         64     two's complement integer X, value X * 2^-P
FP32             32     [31] sign, [30:23] exponent e, [22:0] fraction f
Pair             25     [24] sign, [23:16] exponent e, [15:0] fraction f
Pair12           25     pair layout, fraction bits [3:0] always zero
Jerk             62     [17:0] jx, [35:18] jy, [53:36] jz (two's complement
                        18-bit significands), [61:54] shared exponent E
Time             32     unsigned integer, in units of the finest step
Sum              64     two's complement integer A, value A * 2^-S
Jerk sum         32     two's complement integer J, value J * 2^-Sj
===============  =====  ====================================================

P is the position-scale exponent, S the slot's acceleration scale exponent
and Sj the slot's jerk scale exponent, each a signed 8-bit integer.

An FP32 or pair value with 1 <= e <= 254 is (-1)^s * (1 + f / 2^F) *
2^(e - 127), with F = 23 for FP32 and F = 16 for pair. A jerk component is
j_k = jk * 2^(E - 143).

2.2 Rules common to every operation
-----------------------------------

Every floating-point operation of the block computes its exact result and
rounds it once, to nearest with ties to even, to the significand width of
its format (24 bits for FP32, 17 for pair, 13 for pair12). Then:

* An exact result of zero gives +0 (all bits zero).
* A rounded result with e < 1 (subnormal or smaller) is flushed to +0.
* A rounded result with e > 254 saturates to the largest finite magnitude
  (e = 254, fraction all ones) with the result's sign.
* Every zero that the block produces is +0.

Rounding to the significand width comes first and takes no account of the
exponent range, and the flush and saturation rules then apply to the
rounded result. A result that rounds up to the smallest normal magnitude
is therefore kept. A pair12 result that saturates has fraction bits [15:4]
all ones and bits [3:0] zero.

Inputs are read as follows.

* An input with e = 0 is zero, whatever its fraction and sign.
* An FP32 input with e = 255 is read as the largest finite FP32 magnitude
  with its sign. The block never produces e = 255.

Infinities and NaNs therefore never occur inside the block.

2.3 Conversions
---------------

The conversions are listed in the following table.

=====================  =====================================================
Conversion             Definition
=====================  =====================================================
fp32_to_pair(x)        x rounded to pair under section 2.2
int_to_fp32(d, E)      the signed 32-bit integer d times 2^E, rounded to
                       FP32; d = 0 gives +0
jerk_to_fp32(jk, E)    jk * 2^(E - 143), rounded to FP32 (exact unless it
                       flushes or saturates)
fix_to_pair(D, P)      the signed 64-bit integer D times 2^-P, rounded to
                       pair; D = 0 gives +0
to_fixed(x, Q, W)      the integer nearest x * 2^Q, ties to even, for a
                       W-bit two's complement result. A magnitude above
                       2^(W-1) - 1 saturates to +-(2^(W-1) - 1) and reports
                       an overflow. x = 0 gives 0
=====================  =====================================================

In ``to_fixed`` the saturation test applies to the rounded integer. A value
that rounds to 2^(W-1) or to -2^(W-1) therefore saturates and reports an
overflow.

2.4 Operations
--------------

``fmul``, ``fadd`` and ``fsub`` are the FP32 product, sum and difference.
``pmul``, ``padd`` and ``psub`` are the same in pair format, and ``pmul12``
and ``psub12`` round to pair12. Every operation takes its operands exactly
as they are, whatever their format, and rounds only its result. ``half(x)``
lowers the exponent by one, and flushes to +0 when that gives e < 1. Pair
values with the same sign are ordered as the unsigned integer {e, f}.

3. Prediction
=============

The predictor brings each particle from its own time to the system time
T. With the row's particle time t, position X, velocity v, acceleration a
and jerk fields, and the ring's time-scale exponent Et:

======  =================================================================
Step    Definition
======  =================================================================
d       T - t, as a 32-bit two's complement difference
dt      int_to_fp32(d, Et)
dt2     half(dt)
dt3     fmul(dt, 0x3EAAAAAB)  (the FP32 value nearest 1/3)
======  =================================================================

and for each coordinate k (x, y, z):

======  =================================================================
Step    Definition
======  =================================================================
jk      jerk_to_fp32(jk, E)
p1      fmul(dt3, jk)
q1      fadd(a_k, p1)
p2      fmul(dt2, q1)
q2      fadd(v_k, p2)
p3      fmul(dt, q2)
Xp_k    X_k + to_fixed(p3, P, 64), modulo 2^64 (a saturation is not
        reported)
r1      fmul(dt2, jk)
s1      fadd(a_k, r1)
r2      fmul(dt, s1)
vp_k    fp32_to_pair(fadd(v_k, r2))
======  =================================================================

The mass is sent as fp32_to_pair(m). An overflow in the predictor
saturates under section 2.2, and a saturated position term is added as it
is. A particle whose time equals T keeps its position and velocity
(dt = +0).

The predictor takes one coordinate per cycle in a pipeline of about 12
stages. It is frozen by the stall.

4. Pair arithmetic in the tile
==============================

4.1 Per pair
------------

For an active particle i in a slot and a field particle j, with predicted
positions Xi, Xj, predicted velocities vi, vj (pair), the field mass m
(pair), the slot's cutoff radius h = fp32_to_pair of the entry's cutoff
radius and the softening eps2 = fp32_to_pair of the ring's eps2:

==========  =============================================================
Step        Definition
==========  =============================================================
D_k         Xj_k - Xi_k, modulo 2^64
dx_k        fix_to_pair(D_k, P)
dv_k        psub(vj_k, vi_k)
r2          padd(padd(pmul(dx, dx), pmul(dy, dy)), pmul(dz, dz))
rv          padd(padd(pmul(dx, dvx), pmul(dy, dvy)), pmul(dz, dvz))
counted     j is not the slot's own index, r2 is not zero, and
            r2 < h2, with h2 = pmul(h, h)
s           padd(r2, eps2)
y           rsqrt(s), section 4.2
y2          pmul(y, y)
mr          pmul(m, y)
mr3         pmul(mr, y2)
a_k         pmul(mr3, dx_k)
q           pmul12(rv, y2)
alpha       pmul12(q, 3.0)
w_k         pmul12(alpha, dx_k)
u_k         psub12(dv_k, w_k)
jt_k        pmul12(mr3, u_k)
==========  =============================================================

The cutoff and the nearest-neighbor comparison use r2 without softening;
eps2 enters only s. A cutoff radius of zero gives h2 = +0, so no pair of
that slot is counted.

4.2 Reciprocal square root
--------------------------

For s = (1 + f / 2^16) * 2^E with E = e - 127, the seed index is
{e[0], f[15:9]} (8 bits). Entry n of the seed table holds g(n), the value
1 / sqrt(c) rounded to pair, where c is the midpoint of the index's
interval:

* e[0] = 1 (E even): c = 1 + (f[15:9] + 0.5) / 128
* e[0] = 0 (E odd): c = 2 * (1 + (f[15:9] + 0.5) / 128)

Every g(n) lies between 0.5 and 1, so its exponent is 126. The seed is
y0 = g(n) * 2^-floor(E/2), and one Newton-Raphson step gives

==========  =============================================================
Step        Definition
==========  =============================================================
t1          pmul(y0, y0)
t2          pmul(s, t1)
t3          psub(1.5, half(t2))
y           pmul(y0, t3)
==========  =============================================================

s is never zero for a counted pair. For a pair that is not counted the
value of y is of no consequence.

The seed takes its index and E from the exponent and fraction bits of s
and ignores its sign, and the steps above use s as it stands. A negative
eps2 from the host can make s zero or negative for a counted pair, and y
is then defined by these steps although it has no physical meaning.

4.3 Sums
--------

For each counted pair, with S and Sj the slot's scales:

===========  ============================================================
Sum          Update
===========  ============================================================
ACC_k        ACC_k + to_fixed(a_k, S, 64), modulo 2^64
POT          POT + to_fixed(mr, S, 64), modulo 2^64
JERK_k       JERK_k + to_fixed(jt_k, Sj, 32), modulo 2^32
COUNT        COUNT + 1
NN           j, when r2 is below every r2 counted before in the pass
===========  ============================================================

The overflow flag of the slot is set when a ``to_fixed`` conversion of the
table above saturates or a sum overflows as a signed integer. POT holds
the sum of m/r, and the host applies the sign. A slot that counts no pair
reports zero sums, COUNT 0 and NN 0. The order of the field particles is
0 to n - 1, so of two equal nearest distances the lower index is
reported.

5. Pass
=======

A start command names a list, its first entry, the entry count c and the
field count n. Entry counts are clamped to 1 ... 2 * TILES and field counts
to 1 ... 1,024. A pass has three phases.

1. Gather. The sequencer copies the start command's ring values, the
   holding register as it stood at the command's acceptance, into the
   pass registers and sends them to every tile. It reads entries
   0 to c - 1 of the list (from the first entry, modulo 256) and their
   rows, predicts each particle and loads it into its slot. Every slot
   that no entry names is loaded with a cutoff radius of zero. The gather
   may overlap the tail of the previous pass's drain, since it writes only
   slot registers.
2. Field. It starts once the result chains are empty, which leaves every
   accumulator at zero. Each field particle 0 to n - 1 is read once,
   predicted and held on the bus for six unstalled cycles. A tile takes
   slot 0's x, y and z and then slot 1's, one coordinate per cycle. The
   phase takes 6n unstalled cycles.
3. End. The tile pipelines empty, and each slot's sums stand as three
   128-bit beats in its accumulators. The top drains them within the same
   pass.

Entry e of the pass (0 <= e < c) is loaded into tile
(e mod 2) * TILES / 2 + floor(e / 4), slot floor(e / 2) mod 2. With the
result order of section 6 this returns the results in entry order.

The figure ``pass_cycles`` counts clk cycles from the start command's
acceptance to the acceptance of the pass's last result beat, for n =
1,024, c = 2 * TILES, without stalls and with ``res_ready`` high. Its
limit is 6,600.

6. Stall, broadcast and results
===============================

6.1 Stall
---------

The root stall register is set in a cycle in which a host write beat
takes a memory macro, and in each cycle in which the field phase waits for
the previous pass's results to drain. It is fed only from registers. A
stalled cycle freezes the predictor, the sequencer and every tile
pipeline through their clock gates, and it is a bubble at every level of
the broadcast tree.

The memory read paths are never stalled. Reads are issued only in cycles
without a host write, and only against free entries of a skid buffer of
read latency plus one words in front of the predictor and the gather
logic.

6.2 Broadcast
-------------

The operand bus register and the stall register at the inner corner are
the root of the broadcast tree. They pass through relay A (midway along
each arm) and relay B (one per group of four tiles) into the tiles' input
registers, so every tile sees a bus word three cycles after the root. The
relays are never stalled. The bus operations are listed in the following
table.

=====  ========  ==========================================================
Code   Name      Fields used
=====  ========  ==========================================================
0      NOP       none
1      FIELD     ``bc_tile[2:0]`` step 0 to 5, ``bc_index``, ``bc_pos``,
                 ``bc_vel``, ``bc_mass``; step s works on slot s / 3,
                 coordinate s mod 3
2      LOAD      ``bc_tile``, ``bc_slot``, ``bc_index``, ``bc_pos``,
                 ``bc_vel``
3      PARAM     ``bc_tile``, ``bc_slot``, ``bc_mass`` (cutoff radius,
                 pair), ``bc_vel[7:0]`` (S), ``bc_vel[15:8]`` (Sj); clears
                 the slot's nearest-distance register
4      CONFIG    ``bc_mass`` (eps2, pair), ``bc_vel[7:0]`` (P); every tile
5-7    NOP       none
=====  ========  ==========================================================

A word with ``bc_stall`` set is ignored except for ``bc_drain``.

6.3 Result chain
----------------

Each arm's tiles form one chain of TILES / 2 tiles that ends in the hub.
Each tile is six beat registers of the chain, and the accumulators are
those registers. ``chain_in_data`` feeds the first beat register, which
loads only on a drain, and ``chain_out_data`` is the last. A drain shifts
every chain by one beat, in stalled cycles too. The far tile's
``chain_in_data`` is zero, so a full drain clears every accumulator.

The beat registers of a tile, from ``chain_out_data`` back, are slot 0
beats 0, 1, 2 and slot 1 beats 0, 1, 2. The beats are given in the
following table.

======  ==============================================================
Beat    Contents
======  ==============================================================
0       [63:0] ACC_x, [127:64] ACC_y
1       [63:0] ACC_z, [127:64] POT
2       [31:0] JERK_x, [63:32] JERK_y, [95:64] JERK_z, [105:96] NN,
        [116:106] COUNT, [117] overflow, [127:118] zero
======  ==============================================================

The hub holds one FIFO of eight beats for each arm (16 in all). Drains
are issued against credits: each drain reserves one entry in each FIFO
when it is issued, and the entries are freed when they are read. The
output takes whole slot records alternately from arm 0 and arm 1, which
gives entry order, and discards records of entries at or above c.
From release 1.3 the hub replaces bits [127:118] of beat 2 with the
record tag as the beat leaves (section 11).

6.4 Chain valid bits
--------------------

Each beat register has a valid bit that moves with its beat.
``chain_in_valid`` feeds the valid bit of the first beat register and
``chain_out_valid`` is the valid bit of the last, as for the data. A set
bit marks a beat whose slot has taken a pair, and the rules below give
exactly when each bit changes. The valid bits change no data and reach no
port of the top, because the hub counts its drains instead of reading
them.

The tile registers ``bc_rst``, ``bc_stall``, ``bc_drain`` and the bus word
at its pins, and the rules below act on these registered values, one cycle
after the pins. At each rising edge of ``clk`` the valid bits of a tile
change as given in the following table. The first row that applies is
taken.

===============================  ==========================================
Registered values                Valid bits after the edge
===============================  ==========================================
``bc_rst`` high                  every bit cleared
``bc_drain`` high, stalled or    every bit shifts one register toward
not                              ``chain_out_valid``, and the first takes
                                 ``chain_in_valid``
a pair of slot s is written      the three bits of slot s set, the other
                                 three held
any other cycle                  every bit held
===============================  ==========================================

A pair of slot s is written in the eighth unstalled cycle after the cycle
in which the FIELD word of the slot's z coordinate (step 2 for slot 0,
step 5 for slot 1) stands in the input registers without ``bc_stall``.
Stalled cycles are not counted, and a reset drops the pairs in flight.
Every pair is written, counted or not, so a slot with a cutoff radius of
zero sets its bits too.

A drain and a pair write never fall in the same cycle. The last sum of a
pair is written in the 35th unstalled cycle after its z word, so a tile
pipeline has emptied 35 unstalled cycles after the last FIELD word. The
drains of a pass begin only once the tile pipelines have emptied, and the
next field phase starts only once they have all been issued, with both
travelling the same broadcast tree. After a field phase every valid bit of
every tile is set, since every slot takes a pair for each field particle.
The 3 * TILES drains of the pass then shift the far tiles' zero
``chain_in_valid`` through each arm and leave every bit clear. The valid
bits are unknown from power-up until the first reset.

7. Clocks, resets and test
==========================

``clk`` (941 ps) drives one tree from the bottom edge below the inner
corner, balanced to the tiles' clock pins with their insertion delay.
Skew through the hierarchy is at most 100 ps. ``ring_clk`` (20 ns,
asynchronous) clocks only the ring's shift segment, its two shadow
registers and the ring side of the handshake.

Updates are written into the two shadows in turn, and a pointer names the
one written last. An update crosses to ``clk`` by a four-phase request and
acknowledge through two-flop synchronizers, and the pointer has a
synchronizer of its own. An update raises the request and changes the
pointer at the same ``ring_clk`` edge, and each of the two first stages
takes the change at the first or the second ``clk`` edge after it, so the
two synchronizers resolve at most one ``clk`` edge apart, in either order.
The ``clk`` side copies the shadow that its synchronized pointer names
into the holding register one ``clk`` edge after the synchronized request
rises, at the second edge after ``rst_n`` while a request waits, and at
each change of the synchronized pointer while the synchronized request is
up. A pointer changed while ``rst_n`` is low is taken by its first stage
no later than the edge after the one at which the reset synchronizer
takes ``rst_n`` high, so it has crossed by the first edge after
``rst_n``. Each copy thus takes the shadow that the update behind it
wrote, with the new values at most 6 ``clk`` cycles after the update's
edge.

The ``clk`` side acknowledges a copy of each shadow on a line of its own,
from the edge of the copy while the request is seen, and each line
crosses to ``ring_clk`` through a synchronizer of its own. The ring side
ends the request only on the acknowledge of the shadow written last. An
acknowledge that is still up from an earlier copy, or that was raised
before ``rst_n`` and is still crossing back, so ends no request for a
later update. Both acknowledges are low while ``rst_n`` is low. Outside a
ring reset the request stays up until the ``clk`` side has copied the
update behind it.

An update is taken when the handshake is idle, and in any state of the
handshake once 8 or more ``ring_clk`` cycles have passed since the last
update taken. One fewer than 8 cycles after it, an update that meets a
busy handshake is ignored. An update taken while the request is up keeps
it up, and one taken while an old acknowledge is still seen raises it
again. The handshake takes at least 6 ``ring_clk`` cycles, so neither
shadow is written twice within 12 cycles, and an update never writes the
shadow that the synchronized pointer names. No copy is torn, also at the
edge where the ``clk`` side leaves its reset. A ring reset clears the
request at its first edge and moves the current values into the first
shadow from its third edge, when the ``clk`` side no longer sees the
request.

The host interface copies the holding register with every beat that it
accepts, and a start command applies that copy, so a start command that
waits in the pin registers keeps the values of its acceptance.

Each reset is synchronized in its own domain and acts synchronously.
``rst_n`` reaches the tiles as ``bc_rst`` through the broadcast tree. What
each reset does, its minimum length and the first cycle in which each
port accepts a transfer are given in the interface document.

Every flop is a mux-D scan flop. Each clock domain has its own chains of
at most 2,000 flops. The tile has four chains. No chain ends on a
synchronizer's first stage. Clock gates are ``ICGx*`` cells behind a
wrapper, with the test enable on ``scan_en``. Synchronizers, clock gates
and SRAMs are reached only through their wrappers.

8. Floorplan
============

The die is an L. Its bounding rectangle is 1.15:1, and the upper-right
quarter (the notch) holds no cell, wire or via and is left to the chip's
reduction node. Each arm (the upper-left and lower-right quarters) holds
two rows of three tiles. The far row of each arm is turned by 180 degrees,
so every tile's broadcast edge faces the channel between the rows, where
the arm's two relay B registers stand. Relay A of each arm stands between
the hub and the arm, halfway along the arm. The lower-left quarter is the
hub. Its four particle banks form a 2 x 2 array toward the outer corner,
each a low and a high macro facing each other across a 15 um channel, and
the list macros, host interface, sequencer, root registers and result hub
stand at the inner corner. Write pins are on M6 on the notch's vertical
edge, result pins on M7 on its horizontal edge, and clocks, resets, ring
and scan on the bottom edge.

The tile outline follows from its synthesized scan-cell area
(5,083 um^2) times the growth measured from scan cells to routed cells
(1.07) over the 60% utilization of the specification. The outlines are
given in the following table. They are the outlines at RTL freeze.

==========================  ======================  ==============
Item                        Size                    Area
==========================  ======================  ==============
Tile die                    85.56 x 112.344 um      9,612 um^2
Tile core                   83.808 x 110.16 um      9,232 um^2
Top bounding rectangle      582.336 x 505.44 um     294,336 um^2
Notch                       291.168 x 252.72 um     73,584 um^2
Top die (the L)                                     220,752 um^2
==========================  ======================  ==============

The planned size of each level counts the level's own cells, the tiles
being one macro each at the top. The top's planned count was corrected at
RTL freeze from the first synthesis, which gave the top 53,000 cells of
its own (the predictor alone 26,600); nothing was added to or removed from
the logic for it. A synthesized netlist may hold up to 1.5 times the
planned count. The planned sizes are given in the following table.

==========================  ==================  ==========================
Level                       Planned cells       Basis
==========================  ==================  ==========================
``fpa_tile``                54,000              the plan of the block
``ithaca_fpa`` (own cells)  106,000             twice the first synthesis
==========================  ==================  ==========================

Channels are 8.2 um between the tiles of a row and 10.8 um between the
rows, within the 12 um of the specification. Every relay hop is at most
220 um (root to relay A about 160 um, relay A to relay B about 200 um).

The tile routes on M1 to M5 and has its supply pins on its M5 straps.
The top routes signals on M1 to M7 and over the tiles on M6 and M7 only.
Its supply mesh is on M8 and M9, with via stacks down to the tiles' and
the hub's M5 straps, and it is fed at the chip's bumps, one 16 um pad
every 50 um on each rail. The static IR drop is 3% per rail, shared as
0.75% inside the tile and 2.25% at the top, with each 256 x 256 SRAM at
6 mW and each 256 x 64 SRAM at 2 mW.

9. Timing budget
================

One cycle is 941 ps, less 25 ps of setup uncertainty and 5% derates on
cells and nets, early and late. The SRAMs have typical views only and
carry a 10% derate. The tile captures every input in a register at its
pin and drives its outputs from registers, so its inputs take 55% of the
period outside and its outputs 45%. At the top the write stream has
360 ps outside, the result stream 400 ps and the ring 10 ns on its 20 ns
clock. In scan shift every clock runs at 10 ns and scan ports take 30%
of it outside; in functional mode scan ports take 10% of their chain's
clock. The SRAMs' 50 ps input hold is met by their own clock buffers,
which clock them slightly ahead of their input registers, and by hold
buffers in the bank channels (612 in the first routed top). SLVT is at
most 25% of the cells, and LVT is the default.

The RTL is ready to freeze: both levels are routed and the tile passes
the sign-off.

10. Speed grade 1.125 GHz
=========================

The 1.125 GHz grade closes the design of release 1.1 with ``clk`` at
888 ps (1.125 GHz, rounded down to the picosecond). Its levels are
``fpa_tile_1125mhz`` and ``ithaca_fpa_1125mhz``, and their constraints are
those of release 1.1 with ``CLK_PERIOD_PS`` set to 888. Synthesis, the Vt
mix, placement, the clock trees, repair and routing are done again for the
new period. The levels of release 1.1 stay as they are.

10.1 Unchanged items
--------------------

The grade keeps the items in the following table as release 1.1 gives
them.

==============================  ==============================================
Item                            Value
==============================  ==============================================
RTL, function, cycle behaviour  release 1.1, with ``pass_cycles`` at most
                                6,600
Tile count                      12
Outlines                        tile 85.56 x 112.344 um, top L in
                                582.336 x 505.44 um
Floorplan                       arms, hub, banks and relays of section 8
Top-level pins                  on the notch's edges, as in release 1.1
``ring_clk``                    20 ns, asynchronous
Scan shift                      every clock at 10 ns
Top port delays                 write stream 360 ps, result stream 400 ps,
                                ring 10 ns
Uncertainty                     25 ps setup, 8 ps hold
Derates                         5% on cells and nets, 10% on the SRAMs
Skew through the hierarchy      at most 100 ps
Static IR drop                  0.75% in the tile, 2.25% at the top
Layers                          tile M1 to M5, top M1 to M7, M8 and M9 for
                                power
SLVT share                      at most 25% of the cells
Tile utilization                60%
==============================  ==============================================

The period is 53 ps shorter. Budgets given as shares of the period shrink
with it, and a path inside the top that meets a port delay fixed in time
loses the whole 53 ps. A path between two registers of ``clk`` loses
53 ps of slack on an unchanged layout. The worst setup path of the top in
run 10 runs between registers at +16.6 ps, and the layout of release 1.1
therefore does not meet 888 ps as it stands.

The figures of this section are budgets derived from the constraints. No
layout of the grade is timed in them, and those that rest on the typical
views of the SRAMs or on the wire data of the kit are estimates.

10.2 Tile ports
---------------

The inputs of the tile (``bc_*``, ``tile_id`` and ``chain_in_*``) take 55%
of the period outside and its outputs (``chain_out_*``) 45%, against the
mean clock arrival at the registers of the tile. What remains inside,
after the setup uncertainty, covers the path between the pin and its
register under the 5% derates. The budgets are given in the following
table, in ps.

====================  ==========  ==========  ==========================
Budget                941 ps      888 ps      Derivation at 888 ps
====================  ==========  ==========  ==========================
Inputs, outside       517.55      488.4       0.55 x 888
Inputs, inside        398.45      374.6       888 - 488.4 - 25
Outputs, outside      423.45      399.6       0.45 x 888
Outputs, inside       492.55      463.4       888 - 399.6 - 25
====================  ==========  ==========  ==========================

10.3 Scan ports
---------------

The scan ports of the tile take the same shares as its other pins in both
modes. In functional mode ``scan_en`` and ``scan_in`` have the input
budgets of section 10.2 and ``scan_out`` the output budgets. In scan
shift the ports of the tile take 55% and 45% of the 10 ns shift period
(5,500 ps and 4,500 ps), as in release 1.1.

The scan ports of the top take 10% of the period of their chain's clock
outside in functional mode and 30% of the 10 ns shift period in scan
shift. Only the functional budget of the ``clk`` chains (``scan_en`` and
the ``scan_in`` and ``scan_out`` bits of those chains) changes. The
highest chain holds the ``ring_clk`` flops. The budgets are given in the
following table, in ps.

=========================================  ==========  ==========  ====================
Budget                                     941 ps      888 ps      Derivation at 888 ps
=========================================  ==========  ==========  ====================
``clk`` chains, functional, outside        94.1        88.8        0.10 x 888
``clk`` chains, functional, inside         821.9       774.2       888 - 88.8 - 25
``ring_clk`` chain, functional, outside    2,000       2,000       0.10 x 20,000
All scan ports, shift, outside             3,000       3,000       0.30 x 10,000
All scan ports, shift, inside              6,975       6,975       10,000 - 3,000 - 25
=========================================  ==========  ==========  ====================

10.4 Stream and ring ports of the top
-------------------------------------

The delays of the stream ports are fixed in time, and the path inside the
top between a stream port and its register at the pin loses the whole
53 ps. The write inputs are ``wr_valid``, ``wr_data`` and ``wr_last``, and
the result outputs ``res_valid``, ``res_data`` and ``res_last``. The
budgets are given in the following table, in ps.

===============================  =======  ==============================  ==============================
Path                             Outside  Inside at 941 ps                Inside at 888 ps
===============================  =======  ==============================  ==============================
Write inputs to their registers  360      941 - 360 - 25 = 556            888 - 360 - 25 = 503
Register to ``wr_ready``         360      941 - 360 - 25 = 556            888 - 360 - 25 = 503
Register to the result outputs   400      941 - 400 - 25 = 516            888 - 400 - 25 = 463
``res_ready`` to its register    400      941 - 400 - 25 = 516            888 - 400 - 25 = 463
Ring ports, on ``ring_clk``      10,000   20,000 - 10,000 - 25 = 9,975    20,000 - 10,000 - 25 = 9,975
===============================  =======  ==============================  ==============================

The outside share of the period rises from 38.3% to 40.5% on the write
stream and from 42.5% to 45.0% on the result stream. The ring ports are
timed on ``ring_clk`` and do not change.

10.5 Relay hops
---------------

Section 8 bounds each relay hop at 220 um (root to relay A about 160 um,
relay A to relay B about 200 um), and the project's relay check holds that
limit. The bound follows from the floorplan, with relay A midway along
each arm, and release 1.1 gives no timing derivation of it. It is derived
here for 888 ps.

A hop runs from one relay register to the next through repeaters only.
Its route takes what is left of the period after the setup uncertainty,
the clock to output of the launching register, the setup of the capturing
register and the skew between the two stages, taken at its limit. The two
register figures are read from the slow-corner Liberty tables of the scan
flop of the relay registers, ``SDFHx1_ASAP7_75t_R``. Its clock to output
is at most 125 ps at a clock slew up to 40 ps and a load up to 6 fF, or
131 ps with the 5% late derate, and its setup is about 40 ps.

The wire delay is an estimate and not a measurement. A route repeated
with ``BUFx4_ASAP7_75t_L`` at the spacing that gives the least delay per
um was worked out from the resistance and capacitance per layer that the
kit gives for estimated parasitics (M5 19.3 ohm/um and 0.172 fF/um, M6
11.9 ohm/um and 0.176 fF/um) and from the slow-corner Liberty tables of
the buffer. The buffer delay is taken at the lumped load of its segment,
the wire as its Elmore delay, and the slew is carried from stage to
stage. This gives 0.71 ps/um on M6 with a repeater every 175 um and
0.83 ps/um on M5 with one every 135 um, or 0.75 and 0.87 ps/um with the
5% late derate.

The hop budget is given in the following table, in ps unless stated.

==================================  ==========  ==========  ==========================
Item                                941 ps      888 ps      Derivation at 888 ps
==================================  ==========  ==========  ==========================
Period                              941         888
Setup uncertainty                   25          25
Clock to output, relay register     131         131         125 x 1.05
Setup, relay register               40          40
Skew between the two stages         100         100         the limit of section 7
Left for the route                  645         592         888 - 25 - 131 - 40 - 100
Route length on M6                  860 um      789 um      592 / 0.75
Route length on M5                  741 um      680 um      592 / 0.87
A 220 um hop on M5                  191         191         220 x 0.87
==================================  ==========  ==========  ==========================

By this estimate a hop of 220 um takes about 191 ps of the 592 ps left at
888 ps. The 220 um bound therefore still holds at 888 ps and is not
tightened.

The laid-out hops are slower than a repeated route. In run 10 the latest
data arrival at relay B 1.0 is 1,274.7 ps (flat timing), and no register
has its clock later than 573.3 ps (skew check), so the data path of that
hop takes at least 701 ps. Its timing is set by the cells on the hop more
than by its length, and the length bound does not replace the flat timing
of the broadcast tree at the period of the grade. Run 10 gives the worst
hop, relay A 1 to relay B 1.0, +154.6 ps of setup slack at the slow
corner at 941 ps. A shorter period moves the required time of each hop by
the difference, and the same layout would keep +154.6 - 53 = +101.6 ps at
888 ps. The hold slack of the hops does not depend on the period. On the
grade's own layout the worst hop of the flat timing, again relay A 1 to
relay B 1.0, has +107.2 ps at 888 ps (run 12).

10.6 SRAM paths
---------------

The Liberty views of the SRAMs are typical only (25 C, 0.7 V). Their
delays carry a 10% late derate, and each figure through an SRAM is an
estimate. In the kit ``fakeram7_256x256`` and ``fakeram_256x64`` have the
same timing. The clock to ``rd_out`` is 218 ps, and ``addr_in``,
``wd_in``, ``we_in`` and ``ce_in`` have a setup and a hold of 50 ps each.
The derate acts on the delays of the macros and not on their setup and
hold checks, and the setup stays at 50 ps. Their minimum clock period is
157 ps. The budgets are given in the following table, in ps.

============================  ==========  ==========  ==============================
Path                          941 ps      888 ps      Derivation at 888 ps
============================  ==========  ==========  ==============================
Clock to ``rd_out``           239.8       239.8       218 x 1.10
Read path after ``rd_out``    676.2       623.2       888 - 25 - 239.8, for the bank
                                                      mux, the wiring and the read
                                                      register's setup
Write data and address path   866         813         888 - 25 - 50, for the clock
                                                      to output of the shared
                                                      registers, the wiring and
                                                      the hold buffers
============================  ==========  ==========  ==============================

The SRAMs are clocked slightly ahead of their input registers
(section 9). That adds to the budget of the read path and takes the same
time from that of the write data and address path, and the table leaves
it out. The 50 ps hold of the macros does not depend on the period and is
met as in release 1.1.

11. Record tags
===============

Release 1.3 returns a record tag in bits [127:118] of result beat 2. It
holds the record's entry number within its pass and the pass tag that the
host gives in START header bits [52:48] (Ithaca-FPA interface, section
3.1). The tiles are not changed and still hold zero in those bits. The
result hub puts the tag in as beat 2 leaves. Beats 0 and 1, ``res_last``,
the record order, the cycle behaviour and ``pass_cycles`` are those of
the design that the change starts from.

The change is made by a functional ECO on the routed tops (section
11.3). The RTL, the model, the testbench and the vectors of the released
design stay as they are. The change to each is a patch that the build
applies to a copy of them for the ECO levels.

11.1 Registers and select
-------------------------

The tag travels with its pass through the registers of the following
table.

==============  ===================  =====  ===========  ==============================
Register        Module               Width  Clock        Loaded when
==============  ===================  =====  ===========  ==============================
``start_tag``   ``host_interface``   5      ``clk``,     a START header is taken, from
                                            ungated      header bits [52:48]
``pass_tag``    ``sequencer``        5      ``clk``,     the start command is taken
                                            ungated      (``start_take``), from
                                                         ``start_tag``
``pass_tag``    ``result_hub``       5      ``clk``,     the pass's drains start
                                            ungated      (``drain_start``), from the
                                                         sequencer's ``pass_tag``
``output_tag``  ``result_hub``       5      ``clk``,     the pass's first beat is
                                            ungated      taken, from the hub's
                                                         ``pass_tag``
==============  ===================  =====  ===========  ==============================

The registers are not reset, like the start and pass registers beside
them, because each is loaded before it is read in every pass. A start
command that waits behind a running pass keeps its tag in ``start_tag``,
since the host interface takes no beat while a start waits.

The entry number is the hub's ``entry`` register, which counts the
records of a pass from zero, discarded ones included, in the order in
which they leave. Records at or above c are discarded after the others,
so every record that leaves carries 0 to c - 1.

The select stands in front of the ``res_data`` registers. When the hub's
``beat`` register is 2, bits [127:123] of the FIFO head are replaced by
``output_tag`` and bits [122:118] by ``entry``, and in every other beat
the head passes unchanged. The ``res_data`` registers take the selected
head only on a load and otherwise hold their value through a mux in front
of their D pins, so the select lies on the FIFO side of that hold path.

11.2 Register placement
-----------------------

Each register's clock, load point and place follows from a case that
would otherwise give a record the wrong tag or change a beat on the
pins.

The sequencer's and the predictor's clocks pass through stall gates,
which stop in stalled cycles, while the hub's output side runs in every
cycle. A tag register behind a stall gate would miss its load when a
host write stalls the cycle in which the pass's first beat is taken, and
every record of that pass would leave with the previous pass's tag. Every
tag register is therefore clocked from an ungated leaf. The sequencer's
``pass_tag`` is one of them, although a start is never taken in a
stalled cycle.

The next pass's field phase starts once this pass's drains have been
issued, not once its beats have been read. With c = 24, n = 1 and
``res_ready`` low for about 60 cycles after the last drain, the next
pass's drains start while entries 19 to 23 of this pass still wait in the
hub, and a tag copied only at ``drain_start`` would give them the next
pass's tag. The output side therefore takes its own copy when the pass's
first beat is taken, where it also takes the pass's entry count. That
copy is never late. The credits let at most eight beats of each arm be
in flight or in the FIFO, so a pass's first beat is read before the last
of its 3 * TILES drains is issued, and so before the next pass's drains
can start.

A tag counted in the block from reset would not show a reset of ``rst_n``
alone. A block reset in mid-pass 0 would number its next pass 0 again,
which is the tag that the reduction node expects, and it would stay one
pass behind the other blocks without a mismatch (likewise in passes 32,
64 and so on). The host therefore gives the tag in the start command, and the
block only carries it.

The ``res_data`` registers hold a beat by their hold mux while
``res_ready`` is low, and the ``beat`` register has already moved on to
the next beat. A select keyed on ``beat`` = 2 at the D pins would change
bits [127:118] of beat 1's POT while beat 1 is held. On the FIFO side of
the hold path it changes only what the registers load next. It is keyed
on the ``beat`` register and not on the load condition, so ``res_ready``,
whose path from the pin has 400 ps outside, drives no new cell.

11.3 ECO on the routed tops
---------------------------

The ECO is made on the routed top of each released grade, and each
result is a level of its own, as given in the following table.

============================  ================================================  ======
Level                         Start level                                       Period
============================  ================================================  ======
``ithaca_fpa_eco2``           ``ithaca_fpa_eco1``, the top of release 1.1       941 ps
                              after its pin ECO
``ithaca_fpa_1125mhz_eco2``   ``ithaca_fpa_1125mhz`` after its pin stage, the   888 ps
                              top of the 1.125 GHz grade
============================  ================================================  ======

Each ECO level has the limits of its start level. The tiles are not
touched, so each level uses the tile level and views of its grade
(``fpa_tile`` or ``fpa_tile_1125mhz``) as they are. The ECO changes the
routed database of its start level as follows:

1. The new cells are placed in free sites beside the registers that they
   copy or feed. ``start_tag`` stands by the host interface's start
   registers, the sequencer's ``pass_tag`` and the hub's ``pass_tag`` by
   the hub's drain count, ``output_tag`` by the hub's output count, and
   the selects by ``res_data[127:118]``. A site is free where only fill
   cells stand. Those fill cells are removed and the rest of a split one
   is filled again, so no other cell of the start layout is moved or
   removed.
2. Each new register copies the load enable of a register of the same
   kind (``start_fields``, ``sys_time``, the hub's ``pass_count`` and
   ``output_count``). The enable and its complement are found by reading
   that register's hold select in the start netlist, and one OAI22 cell
   then gives each new register its hold select. An enable of the start
   layout reaches the new cells through one buffer of its own, so that it
   gains a single load.
3. The sequencer's pass registers lie amid the predictor, behind the
   sequencer's stall gate, 140 to 190 um from the host interface and the
   hub. Its ``pass_tag`` therefore stands by the hub, where both its source
   and its load are, and only ``start_take`` is carried to it, from the
   head of its buffer tree through repeaters and an inverter for the
   complement.
4. Each new register takes its clock from the leaf of the ``clk`` tree
   that clocks the free-running register beside it, never through a stall
   gate, and is stitched into that register's scan chain just ahead of
   it. Every chain stays at 2,000 flops or fewer.
5. The select of each bit is an AO22 cell keyed on ``beat`` = 2, which a
   NOR2, an OR2 and an inverter decode once for the ten bits. Where the
   hold select takes the FIFO bit inverted, the select passes the field
   register's QN, and otherwise an inverter's output. A link longer than
   35 um (``entry`` and ``output_tag`` to the result registers, ``beat``
   to the decode) is driven through repeaters at most 70 um apart, the
   first beside its source.
6. Only the ECO's nets are routed again, incrementally: the new nets and
   those that the new cells join (header bits [52:48] of the host
   interface's beat register, the enables, the clock leaves, the scan
   segments that the new registers split and the inputs of the
   ``res_data[127:118]`` hold selects). Their global routes keep to M2
   to M5, below the buses over the hub. The detailed router moves a few
   neighbouring wires to make room, and the run record gives their
   number.

The tiles, the SRAMs, the pins, the outline and the power grid are not
changed. The top is synthesized with the tiles as black boxes and cannot
see that they drive bits [127:118] of beat 2 with zero, so the FIFO bits
and the ``res_data`` registers of those bits are in the routed top
already, and the ECO adds none. The new paths run between registers of
``clk`` and have no timing exception. The select adds one or two cells to
each path from the FIFO read to ``res_data[127:118]``.

The sign-off configuration of each ECO level holds its start layout's
ports, placement, clock tree, pins, pin order and outline frozen, with
the reason. The clock tree's exceptions are the twenty new registers,
which its leaves gain as sinks.
Its testbench, synthesis check and equivalence read the patched copy of
the RTL. The ECO's cell and net counts, its timing and its sign-off are
given in its run record.
