.. ----------------------------------------------------------------------------
.. R34_lane_signoff_pass.rst  Lane signed off with the port branch rebuilt
.. ----------------------------------------------------------------------------

==================================================
R34 Lane Signed Off
==================================================

R34 rebuilds the lane from its clock tree with ``make scanner_lane-views
THREADS=8`` in a clean clone (flow inputs of commit 7a73c3c, placement of
R33, which the flow reused since none of its inputs changed). Its whole
``signoff run --record -j 5`` (checkout 812b8ab) ends SIGNOFF PASS.

Changes
-------

The port skew miss of R33 (``summary.state_q[2]`` 66.6 ps before the
registers' mean at SS) was one register that the tree builder had hung on
a level-one net of the port register branch, one buffer level above its
neighbours. The other registers of the branch lay 14 to 41 ps before the
mean, so the branch's own spread was 27 ps at SS.

.. table:: Changes of R34

   =====================================  ==========================================
   Change                                 Reason
   =====================================  ==========================================
   ``cts_post.tcl``: a register on a      ``summary.state_q[2]`` on
   net that feeds two or more loaded      ``clknet_1_1__leaf_core_clk_root_regs``
   buffers moves to the nearest leaf      (R33)
   net below it
   ``eco.tcl``: the port register         the tree step's estimate missed the
   branch's chain gains or loses delay    routed branch by +64 ps (R32) and +23 ps
   buffers until its routed mean lies     (R33)
   within half a buffer of 25 ps before
   the mean at SS
   ``wire_census.tcl``: the repair and    R33's patches lost to an extraction
   final stages stop when the database    before the write (record R33b)
   to be written holds fewer wires or
   patches than the routed one
   ``slvt_swaps.tcl``: one swap           two copies of the loop (repair and
   procedure for both stages              final stage)
   =====================================  ==========================================

A first tree with the branch on the mean (no lead) read -42.1 ps of setup
at SS after the tree step, against +14.8 ps with the 60 ps lead of R33.
The worst path ran from ``fill_data[15]`` through six hold buffers (225
ps at SS) into ``back.bank.fill_in_data[15]``: with the port registers on
the mean, their inputs' hold at FF (minimum input delay 0 from the mean)
took buffers that cost three times their FF delay in setup at SS. That
tree also moved 12 of the tree builder's dummy loads (CKINVDC cells) with
the registers. It was stopped in global route, the lead restored and the
dummy loads kept in place (commits 7a73c3c and b70e2dd).

Stages
------

.. table:: Lane stages (SS, flow mode)

   ===========================  ==========================================
   Stage                        Figures
   ===========================  ==========================================
   Tree and repair              1 register moved to a leaf; root registers
                                19.9 ps after the mean, 3 of 12 delay
                                buffers removed, -51.8 ps after; setup
                                +14.8 ps, hold +9.4 ps, 2,667 hold buffers
                                (13 minutes)
   Global route                 282 slew misses repaired, 318 hold buffers
                                (34 minutes)
   Detailed route               0 violations (50 minutes, 15.4 GB)
   Repair, before               setup +12.6 ps, hold -3.1 ps; port
                                register branch 33.8 ps before the mean
                                (target 25, no change)
   Repair, edits                0 SLVT swaps, 44 hold buffers, buffers on
                                2 nets over 135 ps; whole route again
   Repair, after                setup +15.1 ps, hold +5.3 ps; census
                                90,653 nets, 4,332,504 entries, 151,465
                                patches, equal to the routed database
   Final                        0 SLVT swaps, census equal
   ===========================  ==========================================

Sign-off
--------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 223 s
   PASS  electrical   13 of 13 items passed, 515 s
   PASS  slack        36 of 36 items passed, 518 s
   PASS  ir           2 of 2 items passed, 600 s
   PASS  routing      6 of 6 items passed, 946 s
   PASS  clocks       10 of 10 items passed, 1106 s
   PASS  gatesim      24 of 24 items passed, 1317 s
   PASS  drc          3 of 3 items passed, 1328 s
   PASS  mutants      2 of 2 items passed, 1588 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: synth_cells=83796 die_area_um2=33130 core_area_um2=32725 cell_area_um2=12930 wire_length_um=5.0348e+05 power_mw=51.221 period_ns=1.176 setup_slack_ns=0.015063 hold_slack_ns=0.005293 timed_endpoints=61260 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS scanner_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three worst paths of ``core_clk`` (the lane's only clock), from the
command's reports, are given in the table below (slack in ps).

.. table:: Worst paths of ``core_clk``

   =========  =================================================================  =====
   Check      Path                                                               Slack
   =========  =================================================================  =====
   setup, SS  ``back.bank.g_way[2]`` SRAM to ``back.copier.buffer_data[0][33]``  15.1
   setup, SS  ``back.bank.g_way[2]`` SRAM to ``back.copier.buffer_data[2][33]``  15.5
   setup, SS  ``back.bank.g_way[2]`` SRAM to ``back.copier.buffer_data[1][33]``  16.2
   hold, FF   ``feed_data[121]`` to ``front.feed.input_data[121]``               5.3
   hold, FF   ``fill_mask[4]`` to ``back.bank.fill_in_mask[4]``                  5.9
   hold, FF   ``feed_data[113]`` to ``front.feed.input_data[113]``               5.9
   setup, SS  shift mode: ``back.chunk_written[10]`` to its port                 2,664
   =========  =================================================================  =====

Port registers
--------------

The clock arrival of the 431 registers on port paths against the mean over
all 14,929 registers, from the command's func mode sink arrivals and the
database's tree, is given in the table below (ps; limit 58.8 either way).

.. table:: Port register windows

   ======  ======================  ===================  ===================  ===================
   Corner  All port registers      Root branch (235)    Back group (147)     Summary group (48)
   ======  ======================  ===================  ===================  ===================
   SS      -40.0 to +26.4, -12.3   -40.0 to -19.1       -5.5 to +13.5        +21.6 to +26.4
   TT      -29.7 to +19.7, -8.0    -29.7 to -11.6       -4.5 to +10.8        +15.2 to +19.7
   FF      -23.1 to +16.4, -5.3    -23.1 to -6.6        -4.1 to +8.9         +11.9 to +16.4
   ======  ======================  ===================  ===================  ===================

The root branch spreads over 20.9 ps at SS and 16.6 ps at FF, and the mean
of all port registers lies 12.3 ps (SS) and 5.3 ps (FF) before the
register mean. The spread of all port registers (66.3 ps at SS) comes from
the gated summary group, which the tree builder clocks 23 ps after the
mean, against the root branch's lead. The branch was not rebuilt as a
spine: with its one stray register on a leaf, its own spread met the 30 ps
aimed at.

Project checks
--------------

.. table:: Project checks on R34's final database

   ==============  ======  ===============================================
   Check           Result  Figure
   ==============  ======  ===============================================
   SLVT share      pass    0.68% of standard cells (limit 32%)
   Figures         pass    182.016 um square, 54.8% utilization
   Scan shift      pass    8 chains of 1,866 to 1,867 flops, 14,929 in all
   Four-state      pass    9 of 9 control outputs known after reset
   Trunk layers    fail    39 of 141 trunk nets leave M5-M6 outside pin
                           access; worst 35.5 um on M3
                           (``clock_gate_buffer_front_feed_g_entry_8_gate_gate_out``)
                           and 14.6 um on M4
   ==============  ======  ===============================================

Global routing gives the clock layers only to clock nets without a
register clock pin, and nothing in this OpenROAD sets a layer range on one
net, so the trunk check's misses stand (signoff/pending). The pictures
``runs/images/lane_final.png`` and ``lane_congestion.png`` are drawn from
this run's databases.
