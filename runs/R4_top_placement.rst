.. ----------------------------------------------------------------------------
.. R4_top_placement.rst  First top placement with the real RTL
.. ----------------------------------------------------------------------------

======================
R4 Top Placement
======================

The top of commit a1178e3 was synthesized with the lane as a hardened block
(its abstract from R3), floorplanned on the 886.272 x 443.136 um outline with
the eight lanes in two rows around the 54.144 um spine, and placed
(``make deflate_scanner-place THREADS=8``). Synthesis gave 41,641 cells, of
which 8,203 are flip-flops and 8 are lanes. The floorplan check passed. The
flow's reports read::

   detailed place report_tns    tns max -343609.62
   detailed place report_wns    wns max -847.68
   core_clk period_min = 2023.68 fmax = 494.15
   fabric_clk period_min = 942.47 fmax = 1061.04

A listing of the worst core_clk slack per register group (OpenSTA on the
placed database, func mode) showed three causes:

.. table:: Worst core_clk slack by cause

   =====================================================  ==========  ==========================================
   Group                                                  Slack, ps   Cause
   =====================================================  ==========  ==========================================
   ``scheduler.release_slot``, ``release_seq``            -848        Release check: a chain of adders over the
                                                                      lengths of five chunks in one cycle
   ``crossbar.route_valid``, ``select_valid``             -249        Valid logic across the spine in one stage
   ``summary_ready``, ``chunk_final``, ``feed_credit``    -190 to     Lane pins up to 400 um from the centre
                                                          -206        registers, with no stage near the lane
   =====================================================  ==========  ==========================================

The fabric clock met its period. The worst fabric path in the flow's report
ran from ``test_mode`` through the reset bypass to ``result_valid``, which
exists only in the flow's mode, where the test inputs are left free.

The fix is RTL pipelining: the release check over several cycles (the
scheduler allows one release every five cycles), the crossbar's valid paths
cut at its spine stages, and one register stage per lane near the lane. It is
recorded with the next top placement.

R8 Top Placement After the Release Fix
======================================

The release check now takes two cycles, with its comparisons and increments
registered in the first (one release at most every 10 cycles, which the
frontier and the dispatch end, both moving only forward, allow). The top was
placed again on that RTL (three runs, the last one counted) and listed per
register group with the test inputs held low, as in sign-off's func mode:

.. table:: Worst core_clk slack per group, func mode, ps

   ==============================================  ============  ============
   Group                                           R4            R8
   ==============================================  ============  ============
   ``scheduler`` release registers                 -848          +156
   ``scheduler.chunk_release``                     -557          +509
   ``crossbar`` route, response and select valid   +256          +216
   Lane-facing summary and chunk signals           +309 to +327  +350 to +452
   ``scheduler.frontier_next``                     +152          -295
   ``scheduler.start_*``                           +110          -268
   ``scheduler.state``                             +32           -94
   ``crossbar.select_data``                        met           -47
   ==============================================  ============  ============

The lane-facing groups that missed in R4 had missed only in the flow's own
mode, in which ``test_mode`` was left free and the timer took a path from
that port through the reset bypass and the whole reset tree. The flow's mode
now holds ``test_mode`` low and leaves only ``scan_en`` free. The fill
engine's control paths (16- and 17-bit adds and compares built as ripple
chains) moved between placement runs by up to 450 ps and are the next work.
