.. ----------------------------------------------------------------------------
.. R36_top_on_R34_lane.rst  Top built and signed off on R34's lane views
.. ----------------------------------------------------------------------------

============================================
R36 Top Built on R34's Lane, and Flat Timing
============================================

R36 builds the top from its placement (build ``dsc-run12``, placement of
commit c956a1e) on the views of R34's lane, whose whole ``signoff`` run
passed: ``make deflate_scanner-views THREADS=6`` with the lane's LEF,
Liberty, scan chains and GDS taken as built (``-o``). The tree, both routes
and the repair stage ran at the flow of c956a1e; the repair stage was run
again at 79d9f2d (a transition buffer midway between driver and loads),
and the final stage and the views at 79d9f2d. The lane's whole ``signoff``
report of R34 sits beside the top's, since the top's levels check reads
it. Margins: setup 15 ps, slew 20%, capacitance 10%, hold 13 ps (the hold
that the R32 top lost from its last repair to sign-off).

Stages
------

.. table:: Top stages (flow mode, slow and fast corners)

   ================  ============================================================
   Stage             Figures
   ================  ============================================================
   Tree              lane sinks from R34's netlist and SPEF at SS: registers
                     352.2, 395.1 and 421.0 ps (first, mean, last) after the
                     lane pin, SRAMs 395.1 to 429.4 ps; core register group
                     means 1,079.6 to 1,104.3 ps against a target of 1,091.8
                     ps; 198 trim buffers; hold repair 205 s (4,072 hold
                     buffers); setup +15.3 ps, hold +12.8 ps
   Global route      route 821 s; repair_design 284 s on 434 slew misses
                     (644 buffers); 528 hold buffers; 28 minutes in all
   Detailed route    31 minutes (1,850 s), 9.1 GB peak
   Repair, before    setup +21.0 ps, hold -2.3 ps, 37 nets with pins over 135
                     ps (worst 167.0 ps)
   Repair, edits     0 SLVT swaps, 19 hold buffers, a buffer on each of the 37
                     nets; whole route again
   Repair, after     setup +7.1 ps, hold +3.8 ps, no pin over 135 ps; census
                     equal to the routed database
   Final             census 60,888 nets with wires, 2,670,240 entries, 92,967
                     patches, equal to the routed database; final report
                     worst setup slack +23.8 ps (flow mode)
   ================  ============================================================

Sign-off
--------

``signoff run signoff/deflate_scanner.toml --record -j 8``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 578 s
   PASS  slack        30 of 30 items passed, 612 s
   PASS  corners      11 of 11 items passed, 615 s
   PASS  power        4 of 4 items passed, 688 s
           note: the power of scanner_lane is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  gatesim      24 of 24 items passed, 726 s
   PASS  clocks       13 of 13 items passed, 848 s
   PASS  mutants      2 of 2 items passed, 1130 s
   PASS  ir           2 of 2 items passed, 1228 s
   PASS  lvs          7 of 7 items passed, 1268 s
   PASS  routing      6 of 6 items passed, 1429 s
   PASS  drc          3 of 3 items passed, 4819 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail scanner_lane: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_bytes_per_cycle=16 bench_cycles=12289 synth_cells=43976 die_area_um2=3.4974e+05 core_area_um2=3.4821e+05 cell_area_um2=8002.2 wire_length_um=8.0342e+05 power_mw=12.342 period_ns=1.176 setup_slack_ns=0.04094 hold_slack_ns=0.003796 timed_endpoints=38898 exceptions=12 excepted_endpoints=5706 max_delays_ns=11
   SIGNOFF FAIL deflate_scanner (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The lines above are the run's own, cut to the checks that bear on the
layout (the rest, lock to sdc, passed as well). Levels ran in the run's
first second, before R34's lane report had been placed under
``build/signoff/scanner_lane``, where the check reads it; ``signoff run
--only levels`` with the report in place then read ``PASS  levels  1 of 1
items passed, 10 s``. R36 is therefore not signed off as a whole run; every
other check passed. The power figure of 12.3 mW leaves out the lanes,
whose Liberty views have no power (the note above).

The three worst paths of each clock, from the command's reports (slack in
ps):

.. table:: Worst paths of the top's clocks (R36)

   ==========  ============  ===============================================================================  =====
   Clock       Check         Path                                                                             Slack
   ==========  ============  ===============================================================================  =====
   core_clk    setup, SS     ``scheduler.source_base[1]`` to ``scheduler.start_offset[11]``                   40.9
   core_clk    setup, SS     ``decoder.chunk_seq[0]`` to ``stream_buffer.read_data[43]``                      41.7
   core_clk    setup, SS     ``decoder.chunk_seq[0]`` to ``stream_buffer.read_data[44]``                      42.0
   core_clk    hold, FF      ``summary_first[99]`` to ``stitcher.record_data[11]``                            3.8
   core_clk    hold, FF      ``scheduler.request_addr[5]`` to ``crossbar.bank_addr[5]``                       5.3
   core_clk    hold, FF      ``scheduler.refq_dest_r[0]`` to ``scheduler.source_base[0]``                     5.7
   fabric_clk  setup, SS     ``stream_valid`` to ``stream_buffer.write_open``                                 47.8
   fabric_clk  setup, SS     ``result_ready`` to ``result_buffer.read_gray[4]``                               49.0
   fabric_clk  setup, SS     ``stream_valid`` to ``stream_buffer.store_data[52]``                             49.4
   fabric_clk  hold, FF      ``stream_buffer.storage[14][64]`` to ``stream_buffer.storage[5][62]``            11.1
   fabric_clk  hold, FF      ``stream_buffer.storage[13][27]`` to ``stream_buffer.storage[15][48]``           12.3
   fabric_clk  hold, FF      ``stream_buffer.storage[5][22]`` to ``stream_buffer.storage[2][60]``             12.3
   ==========  ============  ===============================================================================  =====

Flat timing
-----------

``make checks-flat-deflate_scanner``: the top's final netlist and SPEF with
eight copies of R34's lane netlist and SPEF, one ``sta`` session a corner
and mode.

.. code-block:: text

   pass  SS/func/setup            WNS 15.1 ps, TNS 0.0 ps
   FAIL  SS/func/hold             WNS -10.8 ps
   FAIL  SS/func/core_clk_skew    115.3 ps (limit 100), earliest 953.5 ps at lanes[4].scanner/front.feed.input_data[26]$_DFF_P_/CLK, latest 1068.9 ps at lanes[6].scanner/back.bank.g_way[3].memory.memory/clk
   pass  SS/shift/setup           WNS 4597.8 ps, TNS 0.0 ps
   pass  SS/shift/hold            WNS 20.4 ps
   pass  SS/shift/core_clk_skew   79.3 ps (limit 100), earliest 953.5 ps at lanes[4].scanner/front.feed.input_data[26]$_DFF_P_/CLK, latest 1032.9 ps at stream_buffer.read_held$_SDFFE_PN0P_/CLK
   pass  FF/func/setup            WNS 279.0 ps, TNS 0.0 ps
   FAIL  FF/func/hold             WNS -6.0 ps
   pass  FF/func/core_clk_skew    73.3 ps (limit 100), earliest 573.2 ps at lanes[4].scanner/front.feed.input_data[26]$_DFF_P_/CLK, latest 646.5 ps at lanes[6].scanner/back.bank.g_way[3].memory.memory/clk
   pass  FF/shift/setup           WNS 5204.9 ps, TNS 0.0 ps
   pass  FF/shift/hold            WNS 0.8 ps
   pass  FF/shift/core_clk_skew   43.3 ps (limit 100), earliest 573.2 ps at lanes[4].scanner/front.feed.input_data[26]$_DFF_P_/CLK, latest 616.5 ps at stream_buffer.read_data[113]$_DFFE_PP_/CLK
   FLAT FAIL

Diagnosis
---------

Hold. The three worst flat hold paths at SS run from lane 2's summary
registers to the stitcher's input registers at the top (``summary_last[30]``
-10.8 ps, ``summary_last[34]`` -10.0 ps, ``summary_count[37]`` -9.1 ps),
and at FF from lane 5's (``summary_end_state[21]`` -6.0 ps). Timed with the
lane's Liberty view instead (``sta`` on the top's netlist and SPEF), the
same paths read +28.6 ps at SS and +16.4 ps at FF: the view's arc from
``core_clk`` to ``summary_last[4]`` is 533.6 ps at SS where the flat path
takes 494.4 ps. The view holds one arc for both checks, written with the
long-life late derates on (560.5 ps at the smallest load), and the top
derates it early again, so hold out of a lane reads 39.4 ps (SS) and 22.4
ps (FF) better with the views than flat. Paths into the lanes' port
registers read 16 to 21 ps better with the views at FF (``feed_data[22]``
of lane 7: +36.9 ps with the view, +16.3 ps flat).

Core skew. Without derates, the top's tree reaches the four inner lanes'
clock pins at 620.6 to 622.1 ps and the four outer lanes' at 636.3 to 639.6
ps at SS (12.9 ps apart at FF). Each lane spans 96.4 ps from its earliest
sink's early arrival (a port register of the front feed) to its latest
sink's late arrival (the window bank SRAM ``g_way[3]``); the early and the
late arrival differ by 9.5 ps at the lane's earliest sink alone, with no
derate, and report_clock_latency counts the earliest early and the latest
late arrival. Lane 4's earliest sink and lane 6's latest thus read 115.3
ps. In shift mode the SRAMs are no sinks and the skew is 79.3 ps.

Fix, judged in R37: the repair stage at the top brings each lane clock
pin within one buffer of the latest (``flow/eco.tcl``, block clock pins),
and keeps a hold margin of 40 ps (slow) and 23 ps (fast) beyond its own 5 ps
on every path out of a lane and into a lane's data input, the gaps above
rounded up (``ECO_BLOCK_HOLD_MARGINS`` in ``flow/backend.mk``). The cause,
a view that cannot carry early and late arcs at once, stays: a view
written without derates would let the top derate the lane's arcs once, but
would take the late derate off the lanes' setup arcs, which the flow's mode
now covers with 80 ps of setup uncertainty at the lane pins.

Project checks
--------------

.. code-block:: text

   SLVT PASS  0.45% of standard cells are SLVT (limit 32%)
   FIGURES PASS  deflate_scanner  6_final.odb
   TRUNK FAIL  16 of 315 trunk nets of core_clk leave M6-M7 outside pin access

Of the 16 trunk misses, 13 are jogs of 0.1 to 3.7 um on M4 or M5 along the
M6 and M7 runs, away from any pin; the worst is a repair buffer's net on
the top register tree (``net42783``, 47.6 um on M4).
