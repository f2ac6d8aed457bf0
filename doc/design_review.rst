.. ===========================================================================
.. design_review.rst   Plan review findings and their coverage
.. ===========================================================================

=======================
Ithaca-FPA plan review
=======================

1. Result
=========

The plan was reviewed against the requirements by working concrete cases
through it. Every finding below held for the plan and was fixed in the
plan and the specification before the RTL was written. No requirement was
eased. A second review was read against the specification as it stood and
found three more cases (section 3). The record-tag ECO of release 1.3 was
reviewed against its plan by reading the released RTL (section 4).

Bench runs are the ``+test=`` names of the top-level testbench, and cases
are the vector sets in ``tests/cases/``. Run numbers refer to the run
records. A finding that no test covers says so in its last column.

2. First review
===============

The findings of the first review are listed in the following table.

=====  ========================================  ========  ==================================  ========================================
Item   Failing case                              Severity  Fix                                 Covered by
=====  ========================================  ========  ==================================  ========================================
R1     A host that waits for a pass's forces     high      The end phase drains the pass's     Bench run ``workload`` and every
       before its next start never sees them,              own results, and the next gather    sequential pass of the other runs. The
       because pass k drained in pass k+1                  may overlap only the drain's tail   host offers each start once the previous
                                                                                               pass's last beat is taken, and the run
                                                                                               fails unless the start is accepted in
                                                                                               that cycle
R2     A registered ``chain_in`` duplicates and  high      ``chain_in_data`` feeds the first   Bench run ``back_to_back`` (starts
       drops beats on back-to-back drains                  beat register, and a tile holds     queued behind running passes), with
                                                           exactly six chain stages            every beat compared to the model in
                                                                                               every run
R3     Drains issued against present free space  medium    Credits reserved at drain issue,    Assertion in the result hub on a write
       overflow an 8-entry FIFO                            with 16 FIFO entries                into a full FIFO, active in every bench
                                                                                               run in both simulators
R4     A start just after ``ring_update`` uses   medium    The holding register is copied at   Bench run ``ring_window`` (starts from 3
       the old time with no sign                           once, and the interface gives the   clk cycles before to 8 clk cycles after
                                                           window                              the ``ring_clk`` edge that samples the
                                                                                               update), and the directed bench's case
                                                                                               ``sync_order``: the same window after
                                                                                               each reset, with either synchronizer
                                                                                               one clk edge late, and two updates
                                                                                               while ``rst_n`` is low, the last 0 to
                                                                                               3 clk cycles before it ends
R5     The nearest-size rule can pick an odd     high      ``TILES`` is 12, 14 or 16, and      No test of the project. The guard in the
       tile count                                          elaboration fails otherwise         top's RTL stops elaboration at ``TILES``
                                                                                               = 15 (seen once in the linter), and the
                                                                                               floorplan generator refuses 15 too. Run
                                                                                               01 records the choice of 12
R6     The result stall froze the drain it       high      The drain path runs in stalled      Bench run ``ready_low`` (``res_ready``
       waited for                                          cycles                              low for 600 cycles across the next
                                                                                               pass's start and gather)
R7     A write claiming the macro in the cycle   high      The read path is never stalled,     Bench runs ``write_offsets`` (identical
       a read's data arrives loses the row                 and reads are issued only in        row and list rewrites swept over every
                                                           write-free cycles against a skid    cycle offset of seven passes) and
                                                           buffer                              ``stall``
R8     A ring reset could start or tear an       medium    The copy completes within a few     Bench runs ``reset_ring``
       update                                              clk cycles, and the ring reset      (``ring_rst_n`` alone at 12 offsets
                                                           acts on the ring side only          around an update and around a pass end)
                                                                                               and ``reset_both``
R9     Two scan chains of 2,000 flops cannot     medium    Four tile chains, with the count    The floorplan check (four tile chains of
       hold the tile                                       confirmed at the first synthesis    at most 2,000 flops) and ``make
                                                                                               check-scan`` (4 chains of 1,646 to 1,647
                                                                                               shift in run 07)
R10    The top misses its IR share with one      high      0.75% in the tile and 2.25% at the  The sign-off IR check of ``ithaca_fpa``.
       feed point a bump                                   top, bumps as 16 um pads, wider M8  It failed in run 05 (2.58% on VSS) and
                                                           and M9 over the banks               passes from run 06 on (1.68% in
                                                                                               run 07)
R11    Registers on every macro pin overran the  medium    Shared write and address            Cell count by unit in run 01, the hold
       top's cell count                                    registers, and one read register    buffer count in run 03 (612), and the
                                                           after the bank mux                  sign-off size check
R12    The first tile outline could not reach    medium    Outline from the scan-cell area     The floorplan check's utilization test
       60% utilization                                     times the growth to routed cells    on the placed and the routed tile (59.0%
                                                           over 0.60 (1.2 planned, 1.07        routed in run 04)
                                                           measured in run 04)
R13    Relay A at the inner corner left a 350    medium    Relay A midway along each arm       ``make check-relays`` (every hop at most
       um hop                                                                                  220 um, 202.8 um in run 05) and ``make
                                                                                               check-flat-timing``
=====  ========================================  ========  ==================================  ========================================

3. Second review
================

The findings of the second review are listed in the following table.

=====  ========================================  ========  ==================================  ========================================
Item   Failing case                              Severity  Fix                                 Covered by
=====  ========================================  ========  ==================================  ========================================
R14    A field read between the two beats of a   high      The low half is held in the host    Bench run ``rewrite`` (rows with new
       row write gets half old, half new state             interface, and both macros are      content written before the pass reads
                                                           written in one cycle                them, and the old content written back
                                                                                               after, each pass matching wholly old or
                                                                                               wholly new results) and ``back_to_back``
                                                                                               (a low half that ends a packet leaves no
                                                                                               trace). No run places a read between the
                                                                                               two beats of a row whose content changes
R15    Cutoff and nearest neighbor judged on     high      r2 without softening for the        Case ``special``, pass 5. Row 37 lies
       the softened distance drop a star just              cutoff and the nearest neighbor,    inside the cutoff on r2 and outside it
       inside the cutoff                                   with eps2 added for the reciprocal  on r2 + eps2 (eps2 = 0.01), and it must
                                                           square root only                    be counted and be the nearest neighbor.
                                                                                               A nearest-neighbor choice on the
                                                                                               softened distance keeps the same order
                                                                                               unless rounding makes two softened
                                                                                               distances equal, so this pass tells the
                                                                                               cutoff rule apart but not the
                                                                                               nearest-neighbor rule
R16    One scale exponent for acceleration and   medium    A separate signed jerk scale        Case ``special``, pass 6. A far star's
       jerk sums loses small accelerations or              exponent in list-entry bits         acceleration term survives only at the
       overflows the jerk                                  [63:56]                             slot's acceleration scale, and the jerk
                                                                                               sum needs a smaller jerk scale, with no
                                                                                               overflow
=====  ========================================  ========  ==================================  ========================================

4. Record-tag ECO
=================

The findings of the review of the record-tag ECO are listed in the
following table. Each held for the plan of the ECO and was fixed in the
plan and the specification (Ithaca-FPA specification, section 11). The
equivalence and RTL checks are those of the sign-off of the ECO levels
``ithaca_fpa_eco2`` and ``ithaca_fpa_1125mhz_eco2``.

=====  ========================================  ========  ==================================  ========================================
Item   Failing case                              Severity  Fix                                 Covered by
=====  ========================================  ========  ==================================  ========================================
R17    Tag registers on a stall-gated clock      high      Every new register is clocked from  Bench run ``ready_low`` (a pass's first
       keep a stale tag. A host write in the               an ungated leaf of the tree that    beat taken in a stalled cycle, with list
       cycle before a pass's first beat is                 clocks the registers beside it      writes two and three cycles before it),
       taken blocks the tag's load, and all 24                                                 runs ``stall`` (seeds 1 and 2) with the
       records leave with the previous tag                                                     tags compared, and the equivalence and
                                                                                               RTL checks of the ECO levels
R18    A tag copied when the drains start is     high      The tag reaches the output side     Bench run ``special`` (``res_ready``
       overtaken by the next pass. With c = 24,            when the pass's first beat is       holds entries 19 to 23 of a pass with c
       n = 1 and ``res_ready`` low for about 60            taken, where the hub copies the     = 24 while the next pass's drains start,
       cycles after the last drain, entries 19             entry count                         every beat compared). The pass has n =
       to 23 leave with the next pass's tag                                                    115, not 1, since the released vectors
                                                                                               hold no pass with c = 24 and n = 1
R19    A tag counted from reset misses a block   medium    The host gives the tag in START     Bench runs ``reset_clk`` (``rst_n``
       reset alone in pass 0. Its next pass is             header bits [52:48], and the tag    alone in the first pass and in mid-
       tagged 0 again, as the reduction node               travels with its pass               drain, the next records carrying the
       awaits, and the block stays a pass                                                      next start's tag), ``reset_ring``
       behind unseen                                                                           (``ring_rst_n`` alone in mid-pass) and
                                                                                               ``back_to_back`` (tags 0 to 31 in short
                                                                                               passes, starts accepted while a pass
                                                                                               runs)
R20    A select at the output registers' D pin   medium    The select stands on the FIFO side  Bench run ``ready_low`` (beat 1 held for
       alters a held beat. Keyed on ``beat`` =             of the hold path, keyed on the      eight cycles while beat 2 waits), and
       2, it changes bits [127:118] of beat 1's            ``beat`` register, so               the equivalence and RTL checks of the
       POT while ``res_ready`` holds beat 1                ``res_ready`` drives no new cell    ECO levels
=====  ========================================  ========  ==================================  ========================================

5. Gaps
=======

Two findings are not fully covered. R5 has no test of the project, only
the guard in the RTL and the check in the floorplan generator. R14's fix is exercised for rewrites before and after the pass's
read and for a lone low half, but no run times a read between the two beats
of a changed row.

The runs named for R17 to R20 are those of the testbench as the ECO's
patches change it, and their results stand in the ECO's run record.
