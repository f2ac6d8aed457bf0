.. ===========================================================================
.. interface.rst   Ithaca-FPA ports, packets, results and resets
.. ===========================================================================

======================
Ithaca-FPA interface
======================

1. Ports
========

The host writes particle state, active lists and start commands on a
256-bit valid/ready stream and reads the forces on a 128-bit valid/ready
stream. A serial ring on its own clock carries the softening, the system
time and the scale exponents. The ports of ``ithaca_fpa`` are listed in
the following table. Every stream port is timed against ``clk``.

==================  ====  =====  ============================================
Port                Dir   Width  Function
==================  ====  =====  ============================================
``clk``             in    1      compute clock, 941 ps
``rst_n``           in    1      reset of the ``clk`` domain, active low
``wr_valid``        in    1      write beat valid
``wr_data``         in    256    write beat
``wr_last``         in    1      last beat of a packet
``wr_ready``        out   1      write beat accepted when high with
                                 ``wr_valid``
``res_valid``       out   1      result beat valid
``res_data``        out   128    result beat
``res_last``        out   1      last beat of a pass
``res_ready``       in    1      result beat accepted when high with
                                 ``res_valid``
``ring_clk``        in    1      ring clock, 20 ns, asynchronous to ``clk``
``ring_rst_n``      in    1      reset of the ring domain, active low
``ring_in``         in    1      serial ring data from the previous block
``ring_shift``      in    1      shift enable
``ring_update``     in    1      update strobe
``ring_out``        out   1      serial ring data to the next block
``scan_en``         in    1      scan shift enable
``scan_in``         in    C      scan chain inputs, one per chain
``scan_out``        out   C      scan chain outputs, one per chain
==================  ====  =====  ============================================

A transfer on either stream takes place at a rising edge of ``clk`` at
which valid and ready are both high. While ``wr_ready`` is low the host may
change or withdraw its beat. The block's outputs change only after rising
edges of their clock. ``scan_en`` is low in functional use.

2. Write stream
===============

2.1 Packets
-----------

A packet is a header beat followed by payload beats, and ``wr_last`` marks
its last beat. A header beat with ``wr_last`` set is a packet with no
payload. The commands are listed in the following table.

==========  ======================================================  =======
Command     Header fields                                           Payload
==========  ======================================================  =======
0x01 ROWS   [7:0] 0x01, [25:16] first particle index                 rows
0x02 LIST   [7:0] 0x02, [8] list (0 = A, 1 = B), [23:16] first       entries
            entry
0x03 START  [7:0] 0x03, [8] list, [23:16] first entry, [29:24]        none
            entry count c, [42:32] field count n, [52:48] pass
            tag (from release 1.3)
==========  ======================================================  =======

Header bits not named are ignored, and so is the pass tag in releases 1.0
to 1.2.4. A packet with any other command is accepted and discarded up to
its ``wr_last``. Payload beats that follow a START header up to
``wr_last`` are discarded.

2.2 Particle rows
-----------------

A ROWS payload is a sequence of half-rows, low half first, for particles
first, first + 1 and so on, modulo 1,024. The halves are given in the
following table.

======  ===================================================================
Half    Layout
======  ===================================================================
Low     [63:0] X, [127:64] Y, [191:128] Z (position), [223:192] mass
        (FP32), [255:224] particle time
High    [31:0] vx, [63:32] vy, [95:64] vz (FP32), [127:96] ax, [159:128]
        ay, [191:160] az (FP32), [253:192] jerk, [255:254] reserved,
        ignored
======  ===================================================================

The low half is held in the host interface until the high half arrives,
and both halves are written in one cycle, so a read never sees half of a
row. A low half that ends a packet is discarded. Each row write is one
stall cycle.

2.3 List entries
----------------

A LIST payload holds one entry per beat, in bits [63:0], for entries
first, first + 1 and so on, modulo 256. The entry is given in the
following table.

=========  ================================================================
Bits       Field
=========  ================================================================
[9:0]      particle index
[15:10]    reserved, ignored
[47:16]    cutoff radius (FP32)
[55:48]    acceleration and potential scale exponent S (signed)
[63:56]    jerk scale exponent Sj (signed)
=========  ================================================================

Each entry write is one stall cycle.

2.4 Start command
-----------------

A start command starts a pass over entries first to first + c - 1 of the
named list and field particles 0 to n - 1. c is clamped to 1 ... 2 *
TILES and n to 1 ... 1,024. The pass is described in the specification
(Ithaca-FPA specification, section 5).

From release 1.3 the pass tag of the start command is returned in every
record of the pass (section 3.1). The block does not interpret it, and the
host may give any value.

3. Result stream
================

Each pass returns c records of three beats, in entry order, and
``res_last`` is high on the last beat of the last record. The beats are
given in the following table. Sums are two's complement, scaled as the
specification's section 2.1 gives.

======  ==================================================================
Beat    Contents
======  ==================================================================
0       [63:0] ACC_x, [127:64] ACC_y
1       [63:0] ACC_z, [127:64] POT (sum of m/r)
2       [31:0] JERK_x, [63:32] JERK_y, [95:64] JERK_z, [105:96] nearest
        neighbor index, [116:106] neighbor count, [117] overflow,
        [127:118] record tag (section 3.1)
======  ==================================================================

A host that waits for ``res_last`` before its next start command never
waits for that command, and no beat is accepted at the second edge after
it.

3.1 Record tag
--------------

Bits [127:118] of beat 2 hold the record tag, which names the pass and the
entry that a record belongs to. The fields are given in the following
table, by release.

=========  ========  =====================  ==============================
Bits       Field     Releases 1.0 to 1.2.4  Release 1.3
=========  ========  =====================  ==============================
[122:118]  entry     zero                   the record's entry number e
                                            within its pass, 0 to c - 1,
                                            with c as clamped
[127:123]  pass tag  zero                   the pass tag of the start
                                            command that started the
                                            record's pass
=========  ========  =====================  ==============================

The entry number counts the records of the pass in the order in which
they leave. Record e holds the results of list entry first + e, modulo
256. Every record of a pass carries its own start command's tag, also
where requests meet (section 5). A host that leaves the header's tag at
zero gets tag 0 in every record.

Beats 0 and 1, ``res_last``, the record order, the cycle timing of both
streams and every other port are the same in every release.

4. Ring
=======

The ring is a 128-bit shift segment on ``ring_clk``. At a rising edge with
``ring_shift`` high the segment shifts one place toward bit 0, ``ring_in``
enters at bit 127 and bit 0 leaves. ``ring_out`` is bit 0 of the segment.
The fields are given in the following table.

===========  =============================================================
Bits         Field
===========  =============================================================
[31:0]       softening eps2 (FP32)
[63:32]      system time T
[71:64]      time-scale exponent Et (signed)
[79:72]      position-scale exponent P (signed)
[127:80]     reserved, ignored
===========  =============================================================

At a rising edge with ``ring_update`` high the segment, as it stood before
any shift at that edge, is copied into a shadow register, and the values
cross to ``clk``. The ``clk`` side copies them into the holding register,
and a start command takes the holding register as it stands at the edge
that accepts the command. After ``rst_n`` the holding register is zero
until the next update crosses. An update that is still crossing when
``rst_n`` alone is sampled low may cross again once ``rst_n`` has ended.
Updates sampled while ``rst_n`` is low are taken by the rules of section
4.1, whatever the length of the reset, and the last one taken crosses once
``rst_n`` has ended, with the values as they were sampled. A start command
accepted at edge 3 after ``rst_n`` (section 6) uses zero or those values,
and one accepted from edge 4 on, and 6 or more ``clk`` cycles after the
update's edge, uses them. An update taken before ``ring_rst_n`` ends, while
both resets are applied, never crosses (section 6).

4.1 Order against start commands and other updates
--------------------------------------------------

These rules hold with ``clk`` at a period of 3.9 ns or less, so that five
``clk`` periods fit in one ``ring_clk`` period and the handshake ends within
8 ``ring_clk`` cycles, whichever of the two allowed edges each
synchronizer's first stage takes a change at. The outcomes
are given in the following table.

========================================  =================================
Case                                      Outcome
========================================  =================================
Start command accepted 6 or more clk      the pass uses the new values
cycles after the ``ring_clk`` edge that
samples ``ring_update``
Start command accepted before that edge   the pass uses the old values
Start command in between                  the pass uses either the old or
                                          the new values, never a mix
Update sampled within 8 ``ring_clk``      it may be ignored; the shift
cycles of the last update taken           segment keeps its contents
Update 8 or more ``ring_clk`` cycles      it is taken
after the last update taken
========================================  =================================

5. Requests that meet
=====================

The outcomes where requests meet on one address or resource are listed in
the following table.

===========================================  ==============================
Case                                         Outcome
===========================================  ==============================
Row write during a pass                      each read of a row gives
                                             either the old or the new
                                             row, never a mix, and no read
                                             gives an older row than an
                                             earlier read of the same row.
                                             A read already made is not
                                             affected
Row or list write accepted before a start    its pass reads the new value
command
List write to the list of a running or       each entry is read as either
waiting pass                                 the old or the new value
Start command while a pass runs              the START beat is accepted and
                                             copies the holding register as
                                             it stands at the acceptance.
                                             It waits until the running
                                             pass's field phase and tile
                                             pipelines have ended.
                                             ``wr_ready`` is low while it
                                             waits, apart from one edge, so
                                             at most one more beat is
                                             accepted behind it
Row or list writes during a pass             accepted; each costs one stall
                                             cycle
``res_ready`` low                            results wait in the hub; the
                                             next field phase waits until
                                             the chains are empty
===========================================  ==============================

From release 1.3 the record tags meet the same requests. The outcomes are
given in the following table.

===========================================  ==============================
Case                                         Outcome
===========================================  ==============================
Start command accepted while a pass runs     the running pass's records,
                                             also those that leave after
                                             the acceptance, carry the
                                             running pass's tag, and the
                                             waiting pass's records carry
                                             its own
``res_ready`` low while a beat is offered    the offered beat is held
                                             unchanged until it is
                                             accepted. Bits [127:118] of
                                             beat 0 and beat 1 never take
                                             a tag
Next pass's drains start while records of a  every record carries the tag
pass wait in the hub for ``res_ready``       of its own pass
Row or list write in any cycle of a pass,    every record of the pass
also in the cycle before the pass's first    carries its tag
beat leaves the hub
===========================================  ==============================

6. Resets
=========

Both resets are asynchronous inputs, synchronized by two flops in their
own domains, and act synchronously. Edge numbers below count rising edges
of the named clock, with edge 0 the first at which the reset input is
sampled high.

==================  ======================================================
Item                ``rst_n``
==================  ======================================================
Minimum length      8 ``clk`` cycles low
Clears              every ``clk``-domain register: the host interface
                    (a packet under way is lost), the sequencer, the
                    predictor, the skid buffer, the hub FIFOs and the
                    output register, the holding register, the ``clk``
                    side of the ring handshake, and through ``bc_rst``
                    every tile's pipeline, slots and accumulators
Keeps               memory contents, the whole ring domain
Ports in reset      ``wr_ready`` and ``res_valid`` low from the second
                    edge after ``rst_n`` is sampled low
First transfer      ``wr_ready`` is high after edge 2, so the first write
                    beat can be accepted at edge 3
Ring values         a start command accepted at edge 3 uses zero or the
                    last update taken while ``rst_n`` was low; one
                    accepted from edge 4 on, and 6 or more ``clk``
                    cycles after that update's edge, uses it (section 4)
Record tags         the records of a pass under way that the result
                    stream has not yet delivered are lost, and so is a
                    start command that waits behind that pass. The first
                    records after the reset carry the tag of the first
                    start command accepted after it (release 1.3)
==================  ======================================================

==================  ======================================================
Item                ``ring_rst_n``
==================  ======================================================
Minimum length      4 ``ring_clk`` cycles low
Clears              the shift segment, ``ring_out`` and the ring side of
                    the handshake
Keeps               the values in the shadow registers, the whole ``clk``
                    domain; an update already crossing completes with the
                    values as they were, and the reset starts no copy
Ports in reset      ``ring_shift`` and ``ring_update`` are ignored from the
                    second edge after ``ring_rst_n`` is sampled low, and
                    obeyed at the two edges before it
First transfer      ``ring_shift`` and ``ring_update`` are ignored at
                    edges 0 and 1 and obeyed from edge 2
Record tags         not touched
==================  ======================================================

Both resets together clear both domains. When both are applied, as at
power-up, ``rst_n`` is released no earlier than ``ring_rst_n``. An update
taken while ``rst_n`` is low before ``ring_rst_n`` ends is dropped, and the
holding register is zero until the next update crosses. Memory contents are not reset.
