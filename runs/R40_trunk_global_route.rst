.. ----------------------------------------------------------------------------
.. R40_trunk_global_route.rst  Clock trunk layers lost in global routing
.. ----------------------------------------------------------------------------

==========================================
R40 Clock Trunk Layers in Global Routing
==========================================

R40 started release 1.0 from a fresh clone of commit 50bf4b1 with an empty
build folder (``make signoff RUN_NAME=R40 THREADS=12 SIGNOFF_JOBS=12``, at
21:48 UTC). It was stopped in the lane's detailed routing at 22:45, once the
cause of the lane's clock trunk misses had been found in global routing, so
that the release is made on the flow that fixes it. No figure of R40 beyond
the lane's global route is taken.

Thread count
------------

R34 built the lane at eight threads, R40 at twelve. Global placement, timing
repair and the tree were the same in both runs, and global routing gave the
same figures, but its guides differ and so does the first detailed-routing
pass. A build therefore repeats another only at the same thread count.

.. table:: R34 and R40, the lane up to the first detailed-routing pass

   =====================================  ===========================  ===========================
   Figure                                 R34 (8 threads)              R40 (12 threads)
   =====================================  ===========================  ===========================
   Global placement, last iteration       HPWL 3.192327e+05 um         HPWL 3.192327e+05 um
   Legalized HPWL                         388,612.4 um                 388,612.4 um
   Global route wire length               681,002 um                   681,002 um
   Trunk nets that lost their rule        15                           15
   Route guides                           26,868,508 bytes             26,868,740 bytes, 352 lines differ
   Violations after the first pass        30,714                       30,770
   =====================================  ===========================  ===========================

Cause
-----

In R34's global route of the lane, the router's overflow rounds took the
trunk rule off 15 trunk nets, all of them at the feed buffer's entry gates,
where sixteen gated trees share a small area::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clock_gate_buffer_front_feed_g_entry_14_gate_gate_out

A net without its rule was no longer held to the clock layers: with every
trunk rule taken off before a global route of R34's routed lane (from its
``5_1_grt.odb``), 11 of its 135 trunk nets had guides below M5 (148.8 um
in all), although the clock layer range was set. R34's guides
of that net hold 22 boxes on M4 (runs of up to 10 um) against 11 on M5 and
one on M6, and its routed wire has 29.1 um on M4. At the top, R36's global
route took the rule off four nets (``net42783`` among them, which R39 routed
for 47.6 um on M4 after the repair stage). Both levels reserve 25% of every
layer's tracks for the detailed router (the platform's setting), and global
routing used 6.5% of M5 and 5.8% of M6 in the lane, 7.6% of M6 and 0.7% of
M7 at the top.

Global route again
------------------

The lane's global route was repeated from R34's tree (its ``4_cts.odb``,
with the stage's timing repair and detailed placement before it, three
threads), and the guides of the trunk nets counted. A trunk net here drives
no register, SRAM or lane clock pin and no buffer that does; 135 nets in the
lane and 304 at the top. The top's was repeated from R36's tree with the
fix only.

.. table:: Global routing of the trunk from the same tree

   =========================  ==================  =============  ==============================  ==========
   Setting                    Rules taken off     Extra rounds   Trunk guides over 1 um below    Router
                                                                 the trunk layers                time
   =========================  ==================  =============  ==============================  ==========
   Lane, 25% on M5 and M6     15                  43             17 of 135 nets, 597.9 um,       11.5 min
                                                                 worst 73.5 um
   Lane, 5% on M5 and M6      none                11             none                            1.4 min
   Top, 5% on M6 and M7       3                   117            5 of 304 nets, 6.3 um,          14.3 min
                                                                 worst 1.7 um
   =========================  ==================  =============  ==============================  ==========

Fix
---

``flow/route_global.tcl`` (commit 9578b3a) keeps 5% of the two trunk
layers' tracks from the global router at both levels, and 25% of the other
layers. The lane's global route keeps every trunk rule. At the top the
router still takes the rule off three nets, where its congestion reports
name clock nets of the stitcher, the scheduler and the result buffer, so
the top's gain is smaller. Record R41 builds the lane with the
fix, and R42 the top on R34's lane.

Not done
--------

The top's global route with the old setting was not repeated with the same
count, so the top's row has no counterpart. R40's lane stopped before its
route, and no sign-off figure of it exists.
