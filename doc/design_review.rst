.. ----------------------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

=============================
Deflate Scanner Design Review
=============================

1 Scope
=======

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each worked concrete cases through it step by step
on one kind of failure: ordinary operation, limits and errors, and budgets. A
second round of cases on the same plan followed (rows DR-15 to DR-20). Each
row below gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Bench runs are named as
``lane:RUN`` for the lane bench and ``top:RUN`` for the system bench.

2 Findings
==========

The findings are listed in the table below.

.. table:: Review findings

   =====  ========  ===========================================================  ===========================================================  ==================================================
   Row    Severity  Failing case                                                 Fix                                                          Covered by
   =====  ========  ===========================================================  ===========================================================  ==================================================
   DR-1   high      A queued copy with distance 1 and length 4 reads its own     Only the first (distance) source bytes must be final. The    ``fill_pipeline.m``, ``top:backref_runs``,
                    destination, so "all source bytes final" never holds and     fill path repeats them with that period.                     ``lane:local_overlap``
                    the chunk never becomes final.
   DR-2   high      Dynamic headers of ordinary text are 513 to 869 bits and     12-bit header length, up to 19 beats over several segments.  ``top:headers``
                    the largest about 2,316, against 4 beats.                    A header longer than stated is a bad header.
   DR-3   high      Files without flush points fill a 32-entry queue; the        64-entry queue, stall on full. A chunk with nonzero          ``reconcile.m``, ``top:no_flush``
                    stalled lane blocks the stream carrying its predecessor.     ``back_reach`` is sent whole after every earlier chunk.
                                                                                 The rate of such files stays near one lane's decode rate
                                                                                 (section 8 of the design specification).
   DR-4   high      Chunk 9 sent wholly before the end of chunk 0 deadlocks      At most eight chunks in flight, checked by the packet        ``reconcile.m``, ``top:order``
                    the stitcher.                                                decoder as an order error.
   DR-5   medium    One segment per chunk holds the stream on one lane for       Segments of up to 8 beats dealt round-robin, 16-beat feed    ``top:workload``
                    about 3,300 cycles.                                          buffer.
   DR-6   high      One symbol a cycle gives base64 text about 8,400 decode      Two-literal entries, entries computed two a cycle. Content   ``top:workload``, ``top:english``,
                    cycles per 8 KB chunk against 4,096 DFA cycles.              whose literal codes do not pair stays decode-bound; the      ``top:literal_heavy``
                                                                                 rates are stated in the design specification.
   DR-7   high      A fill lands in a word that the copier still holds           The copier writes out its part-built word before it stalls   ``fill_pipeline.m``, ``lane:trickle``
                    part-built; the copier's later write restores zeros.         and reports a written-word pointer.
   DR-8   high      A chunk starting inside a stored block copies the next       The descriptor carries the remaining stored length.          ``top:stored_fixed``
                    block's bits as data.
   DR-9   medium    A 7,169-byte chunk ends with one byte in slot 0, and slot 1  Slot 1 past the end takes the identity row and its accept      ``top:odd_multi``, ``lane:odd``
                    reads a stale byte.                                          is masked.
   DR-10  medium    A reset while idle reaches no gated flip-flop.               Clock gates forced on in reset; the reset minimum length     ``top:reset_mid``, ``top:reset_min``,
                                                                                 includes the gate latency.                                   ``lane:reset``
   DR-11  high      About 1,200 wires cross the spine's centre against 1,093     54 um spine, 60 um west column, one shared feed bus, end     Top global route, floorplan check script
                    tracks in 30 um.                                             state instead of the whole map.
   DR-12  high      A 125 um side holds only two inward-facing 42 um SRAM        134 um lane, three 256x64 on each of west and east, 256x32   Floorplan check script, lane global route
                    edges, and the lane has eight such SRAMs.                    and 64x28 on the north edge.
   DR-13  medium    3,000 um2 for 26,000 instances leaves no room for 5,100      Lane size derived from flip-flops and SRAM perimeter.        First synthesis, utilization check
                    scan flip-flops.
   DR-14  low       Every lane pin on M5 ends the top's clock tree on M5.        Lane ``core_clk`` pin on M6.                                 Floorplan check script, clock-trunk check
   DR-15  high      Chunk n+8 overwrites rows of chunk n while chunk n's own     Rows of chunk n are released only when chunk n itself is     ``reconcile.m``, ``top:backref_runs``
                    local copy, queued behind a cross-chunk copy, still needs    final as well.
                    them.
   DR-16  high      A queue entry leaves at read issue, so a later local copy    An entry stays queued until its last fill is written; the    ``fill_pipeline.m``, ``lane:local_overlap``
                    copies placeholder zeros; two RMW fills of one word          fill port has credits and fills of one word are applied in
                    overwrite each other.                                        order.
   DR-17  high      Both dealing rules hold, yet chunk 17 starts while chunk 0   Chunks start in order, and chunk m only after the last       ``reconcile.m``, ``top:order``
                    is still being sent, and the shared feed bus deadlocks.      segment of every chunk up to m-8.
   DR-18  high      Chunks with back-references are sent whole, one at a time,   None yet. The rate of such streams is stated in the design   ``top:no_flush`` (rate printed)
                    so eight lanes run at about 4.6 bytes a cycle.               specification and the case stays open.
   DR-19  high      Nothing in sign-off holds the aging derates or the 70 ps     The committed SDC carries the long-life derates and both     Sign-off ``sdc`` and ``electrical`` checks,
                    clock transition limit.                                      transition limits; the settings check fails when either is   ``scripts/check_settings.py``,
                                                                                 missing. The timer does not apply the SDC's clock-path       ``scripts/clock_slew.tcl``
                                                                                 limit, so the project's clock transition check reads every
                                                                                 clock pin against 70 ps at SS, TT and FF on the final
                                                                                 database. The lane splits slow clock nets at global
                                                                                 route (R53), the top repeats long clock tree nets before
                                                                                 detailed routing (R54), and both pass it.
   DR-20  medium    Nothing marks a chunk's last segment, so a truncated chunk   A last-segment flag in the segment header. Bits that run     ``top:errors``
                    hangs without a result.                                      out end the chunk with ``bad_code`` and a record.
   =====  ========  ===========================================================  ===========================================================  ==================================================

3 Changes After the Review
==========================

The changes below were made after the first synthesis and placement. They
change the plan's structure or sizes, and they have not yet had a review by
reviewers outside the work. Each is covered by the runs named.

.. table:: Changes after the review

   =====  ==============================================================  ==============================================================  ==========================================
   Row    Change                                                          Reason                                                          Covered by
   =====  ==============================================================  ==============================================================  ==========================================
   CH-1   Lane of 182.0 um instead of 134 um, top of 836 x 418 um         First synthesis gave 3.3 times the planned cells (run R1)       Floorplan check, runs R3 to R7  
   CH-2   One fill engine in the scheduler instead of one per lane        Only the lane holding chunk F+1 can have an entry to fill       Unit bench of the scheduler,
                                                                                                                                          ``top:no_flush``, ``top:backref_runs``
   CH-3   Queue overlap checked against the queued span                   Comparators against 64 entries cost 4,400 cells                 ``lane:local_overlap``, ``top:no_flush``
   CH-4   Descriptors held at 56 results pending                          The 64-entry chunk table must keep the five chunks behind the   ``top:order`` (results held back)
                                                                          frontier
   CH-5   Front and back end groups on the root clock                     Their gates had no idle condition yet                           Run R5
   =====  ==============================================================  ==============================================================  ==========================================
