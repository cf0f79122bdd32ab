.. ----------------------------------------------------------------------------
.. R37_top_lane_pins.rst  Lane clock pins and lane hold margins at the top
.. ----------------------------------------------------------------------------

=====================================================
R37 to R39 Lane Clock Pins and Lane Hold Margin (Top)
=====================================================

R37 and R38 take R36's detailed route of the top (R34's lane views) through
a new repair stage and the final stage, each in a build of its own
(``dsc-run13``, ``dsc-run14``) with ``make deflate_scanner-views
THREADS=6`` and the lane's files taken as built. They judge the two fixes
of R36's flat misses (record R36): the lane clock pins brought to one
arrival, and a hold margin on every path out of a lane and into a lane's
data input (``ECO_BLOCK_HOLD_MARGINS=slow:40,fast:23``, the gaps between
flat timing and the top with the views, rounded up).

R37 ran the repair stage of commit 9a1a5bb. Its first start put a BUFx6f
in front of lanes 0 and 7, which were 3.0 ps early, and left them 14 ps
late, since the choice did not include keeping no buffer (fixed in
ec7ef47); its second start stopped with signal 11 when a second path
search freed the first one's paths (fixed in 9a1a5bb). Both were stopped
before detailed routing. R38 ran the repair stage of commit 2ae5f9f, in
which each lane pin takes the size of its driving buffer and a front
buffer, if any, out of five sizes each, timed in place, so that all pins
come nearest one arrival.

The repair stage's new route left pins just over the 150 ps transition
limit in both runs (R37's sign-off: ``_44808_/B`` 151.7 ps, ``place38936/A``
151.0 ps and a third at SS; R38's final report: the same two at 151.6 and
151.0 ps), although the stage had buffered every pin over 135 ps before
it. R37's sign-off run was stopped once electrical had failed, and R38's
before its end. R39 is R38's database with its final stage run again at
commit 75bf654, in which the driver of each pin over 145 ps on the routed
wires takes the SLVT flavor, which keeps footprint and wires, unless its
hold suffers: three drivers were swapped and no pin over 150 ps was left.

Repair stage
------------

.. table:: Repair stage at the top (flow mode, the slow corner's late arrival with derates)

   =====================  ==========================================  ==========================================
   Figure                 R37                                         R38
   =====================  ==========================================  ==========================================
   Lane pins before       674.4 to 694.3 ps                           674.1 to 694.0 ps
   Lane pin edits         BUFx3 in front of lanes 2 to 5; lanes 0     drivers BUFx16f (lanes 0, 3, 4, 7) and
                          and 7 left 3.0 and 3.1 ps early             BUFx12f (1, 2, 5, 6); BUFx3 in front of
                                                                      lanes 2 and 5, BUFx6f of 3 and 4
   Lane pins after        691.3 to 695.2 ps                           689.2 to 689.8 ps
   Inputs under margin    3 at slow (45 ps), 143 at fast (28 ps)      14 at slow, 224 at fast
   Hold buffers           162 on 162 inputs                           244 on 243 inputs
   Transition buffers     37 nets                                     37 nets
   After the new route    setup +36.2 ps, hold +3.5 ps                setup +29.9 ps, hold +4.3 ps
   Census                 61,035 nets, 2,670,039 entries, 92,951      61,117 nets, 2,676,192 entries, 93,124
                          patches, equal                              patches, equal
   Detailed route         29 minutes, 12.1 GB                         29 minutes, 12.0 GB
   =====================  ==========================================  ==========================================

Timed with the lane views on R38's routed wires and without derates, the
eight lane pins lie at 635.0 to 635.6 ps at SS (R36: 620.6 to 639.6 ps).

Flat timing
-----------

``make checks-flat-deflate_scanner`` on R37, with R34's lane netlist and
SPEF in every copy:

.. code-block:: text

   pass  SS/func/setup            WNS 15.1 ps, TNS 0.0 ps
   pass  SS/func/hold             WNS 6.9 ps
   FAIL  SS/func/core_clk_skew    101.4 ps (limit 100), earliest 968.9 ps at lanes[7].scanner/front.feed.input_data[26]$_DFF_P_/CLK, latest 1070.3 ps at lanes[2].scanner/back.bank.g_way[3].memory.memory/clk
   pass  SS/shift/setup           WNS 4598.0 ps, TNS 0.0 ps
   pass  SS/shift/hold            WNS 28.0 ps
   pass  SS/shift/core_clk_skew   64.1 ps (limit 100), earliest 968.9 ps at lanes[7].scanner/front.feed.input_data[26]$_DFF_P_/CLK, latest 1033.0 ps at stream_buffer.read_held$_SDFFE_PN0P_/CLK
   pass  FF/func/setup            WNS 271.1 ps, TNS 0.0 ps
   pass  FF/func/hold             WNS 3.5 ps
   pass  FF/func/core_clk_skew    64.8 ps (limit 100), earliest 581.7 ps at crossbar.bank_return_data[207]$_DFF_P_/CLK, latest 646.5 ps at lanes[6].scanner/back.bank.g_way[3].memory.memory/clk
   pass  FF/shift/setup           WNS 5210.8 ps, TNS 0.0 ps
   pass  FF/shift/hold            WNS 4.3 ps
   pass  FF/shift/core_clk_skew   33.5 ps (limit 100), earliest 583.2 ps at lanes[4].scanner/front.feed.input_data[26]$_DFF_P_/CLK, latest 616.7 ps at stream_buffer.read_data[113]$_DFFE_PP_/CLK
   FLAT FAIL

The hold margin closed flat hold at both corners. The skew miss of 1.4 ps
is lane 7's unbuffered pin against lane 2's, 4 ps apart, on top of the
lane's own 96.4 ps window, which led to R38.

``make checks-flat-deflate_scanner`` on R39:

.. code-block:: text

   pass  SS/func/setup            WNS 15.1 ps, TNS 0.0 ps
   pass  SS/func/hold             WNS 10.5 ps
   pass  SS/func/core_clk_skew    98.7 ps (limit 100), earliest 966.5 ps at lanes[7].scanner/front.feed.input_data[26]$_DFF_P_/CLK, latest 1065.2 ps at lanes[2].scanner/back.bank.g_way[3].memory.memory/clk
   pass  SS/shift/setup           WNS 4600.3 ps, TNS 0.0 ps
   pass  SS/shift/hold            WNS 23.8 ps
   pass  SS/shift/core_clk_skew   67.0 ps (limit 100), earliest 966.5 ps at lanes[7].scanner/front.feed.input_data[26]$_DFF_P_/CLK, latest 1033.5 ps at stream_buffer.read_data[59]$_DFFE_PP_/CLK
   pass  FF/func/setup            WNS 271.9 ps, TNS 0.0 ps
   pass  FF/func/hold             WNS 3.2 ps
   pass  FF/func/core_clk_skew    62.5 ps (limit 100), earliest 580.9 ps at lanes[3].scanner/front.feed.input_data[26]$_DFF_P_/CLK, latest 643.4 ps at lanes[6].scanner/back.bank.g_way[3].memory.memory/clk
   pass  FF/shift/setup           WNS 5207.3 ps, TNS 0.0 ps
   pass  FF/shift/hold            WNS 2.5 ps
   pass  FF/shift/core_clk_skew   35.8 ps (limit 100), earliest 580.9 ps at lanes[3].scanner/front.feed.input_data[26]$_DFF_P_/CLK, latest 616.8 ps at stream_buffer.read_held$_SDFFE_PN0P_/CLK
   FLAT PASS

Flat timing passes at both corners in both modes. The core skew at SS in
func mode is 98.7 ps, of which the lane's own window takes 96.4 ps, so 1.3
ps of the target is left. Closing that further needs the lane: its port
registers' branch runs 25 ps before its register mean by plan (port input
hold), and its window bank SRAMs are clocked 8 to 9 ps after its latest
register. Flat hold at FF is +2.5 ps in shift mode (``scan_in[65]`` to the
stream FIFO's ``read_data[72]``) and +3.2 ps in func mode (lane 7's
``summary_count[5]`` to the stitcher's ``summary_count[96]``), which the
lane margin of 23 ps at the fast corner left after the flat gap.

Project checks
--------------

On R37 and again on R39 (``make checks-*-deflate_scanner``):

.. code-block:: text

   R37  SLVT PASS  0.44% of standard cells are SLVT (limit 32%)
   R37  FIGURES PASS  deflate_scanner  6_final.odb
   R37  TRUNK FAIL  17 of 319 trunk nets of core_clk leave M6-M7 outside pin access
   R37  SCAN PASS  72 chains of 577 to 1867 flops, 128121 in all, shifted for 3750 cycles with scan_en and test_mode at 1 (verilator)
   R37  XPROP PASS  2 of 2 control outputs known after reset
   R39  SLVT PASS  0.45% of standard cells are SLVT (limit 32%)
   R39  FIGURES PASS  deflate_scanner  6_final.odb
   R39  TRUNK FAIL  16 of 319 trunk nets of core_clk leave M6-M7 outside pin access
   R39  SCAN PASS  72 chains of 577 to 1867 flops, 128121 in all, shifted for 3750 cycles with scan_en and test_mode at 1 (verilator)
   R39  XPROP PASS  2 of 2 control outputs known after reset

R39's first trunk, scan and four-state runs and its first sign-off run
stopped when the disk filled (``No space left on device``; drc, ir and
mutants ended in errors there). The trunk, scan and four-state lines above
and the sign-off run below were made again after old build folders had
been removed; the SLVT and figures lines are from the first runs, which
ended before the disk filled.
Of R39's 16 trunk misses, 15 are jogs of 0.1 to 3.7 um on M4 and M5 along
the M6 and M7 runs, and one is a repair buffer's net on the top register
tree (``net42783``, 47.6 um on M4).

Power ratio
-----------

``make checks-power-final-deflate_scanner`` on R39 with R34's lane: the
workload and the idle case (pattern loaded, no stream) simulated on the
final netlists of the whole scanner, every one of 2,824,363 pins annotated
in both, power at SS:

.. code-block:: text

   group              load (W)     idle (W)
   Sequential       8.3800e-02   5.8200e-03
   Combinational    2.6500e-02   3.6600e-03
   Clock            5.7800e-02   4.9700e-03
   Macro            1.5700e-01   9.2800e-03
   cells            1.6810e-01   1.4450e-02
   POWER PASS  idle standard-cell power is 8.60% of the workload's (limit 15%)

The check reports the groups for the whole scanner; it does not split them
between the lanes and the top.

Sign-off
--------

``signoff run signoff/deflate_scanner.toml --record -j 10`` on R39, with
R34's lane report beside the top's from the start (the layout checks and
the verdict; lock to sdc, bench, coverage and rtl passed as well):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 578 s
   PASS  electrical   13 of 13 items passed, 580 s
   PASS  slack        30 of 30 items passed, 582 s
   PASS  power        4 of 4 items passed, 582 s
   PASS  clocks       13 of 13 items passed, 835 s
   PASS  mutants      2 of 2 items passed, 864 s
   PASS  ir           2 of 2 items passed, 1059 s
   PASS  lvs          7 of 7 items passed, 1131 s
   PASS  routing      6 of 6 items passed, 1268 s
   PASS  drc          3 of 3 items passed, 3883 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_bytes_per_cycle=16 bench_cycles=12289 synth_cells=43976 die_area_um2=3.4974e+05 core_area_um2=3.4821e+05 cell_area_um2=8019.6 wire_length_um=8.037e+05 power_mw=422.13 period_ns=1.176 setup_slack_ns=0.039194 hold_slack_ns=0.004346 timed_endpoints=38898 exceptions=12 excepted_endpoints=5706 max_delays_ns=11
   SIGNOFF PASS deflate_scanner: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The three worst paths of each clock, from the command's reports (slack in
ps):

.. table:: Worst paths of the top's clocks (R39)

   ==========  ============  ===============================================================================  =====
   Clock       Check         Path                                                                             Slack
   ==========  ============  ===============================================================================  =====
   core_clk    setup, SS     ``decoder.chunk_seq[0]`` to ``stream_buffer.read_data[43]``                      39.2
   core_clk    setup, SS     ``decoder.chunk_seq[0]`` to ``stream_buffer.read_data[44]``                      39.6
   core_clk    setup, SS     ``stitcher.lane[5]`` to ``stitcher.record_data[23]``                             40.2
   core_clk    hold, FF      ``summary_first[99]`` to ``stitcher.record_data[11]``                            4.3
   core_clk    hold, FF      ``scan_in[65]`` to ``stream_buffer.read_data[72]``                               7.0
   core_clk    hold, FF      ``decoder.feed_data[52]`` to ``feed_data[52]``                                   7.4
   fabric_clk  setup, SS     ``result_ready`` to ``result_buffer.read_gray[4]``                               47.6
   fabric_clk  setup, SS     ``stream_valid`` to ``stream_buffer.store_data[52]``                             47.6
   fabric_clk  setup, SS     ``stream_valid`` to ``stream_buffer.store_data[9]``                              47.8
   fabric_clk  hold, FF      ``stream_buffer.storage[14][64]`` to ``stream_buffer.storage[5][62]``            11.0
   fabric_clk  hold, FF      ``stream_buffer.storage[5][79]`` to ``stream_buffer.storage[1][79]``              11.6
   fabric_clk  hold, FF      ``stream_buffer.storage[4][73]`` to ``stream_buffer.storage[8][74]``              11.8
   ==========  ============  ===============================================================================  =====

The lane's three worst paths are those of its own run (record R34). The
lane paths into and out of the top are timed here through the lane's views
and in the flat check above through its netlist. ``make release
RUN_NAME=R39 RELEASE_LEVEL_RUNS=scanner_lane=R34@7a73c3c`` collected 29
files from this build and R34's (``RELEASE PASS``); each level's SPEF serves
all three corners, and ``views/MANIFEST.txt`` is that release's.
