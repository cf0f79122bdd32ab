.. ----------------------------------------------------------------------------
.. R37_top_lane_pins.rst  Lane clock pins and lane hold margins at the top
.. ----------------------------------------------------------------------------

==============================================
R37 and R38 Lane Clock Pins and Lane Hold Margin
==============================================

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

R38_FLAT

Project checks
--------------

R37_R38_CHECKS

Sign-off
--------

R38_SIGNOFF
