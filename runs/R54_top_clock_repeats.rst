.. ----------------------------------------------------------------------------
.. R54_top_clock_repeats.rst  Top on R53's lane, clock tree nets repeated
.. ----------------------------------------------------------------------------

==================================================
R54 Top on R53's Lane with Repeated Clock Nets
==================================================

R54 lays out the top once on the committed lane views (R53's), with the
long nets of its register tree repeated before detailed routing, and signs
it off with the command and every project check of the top.

The fault
---------

No top had been built on R53's lane views, whose Liberty timing differs
from R48's. R51's top, on R48's views, failed the project's clock
transition check at 105.4 ps at SS against 70 ps, on the root net of its
register tree and that net's four children (record R52). A top flow on
R53's views (the flow of commit ad9a8fd) had reached its repair stage; its
detailed route, before the repair stage's edits, read on the flow's
extraction (``scripts/clock_slew.tcl`` with a 60 ps bar, SS, func)::

   FAIL  SS/func/clock_pin            core_clk_group0_delay1_1/A (BUFx4_ASAP7_75t_L) 88.4 ps over 60 ps
   ...
   FAIL  SS/func/clock_pin            clkbuf_2_2__f_core_clk_top_net/A (BUFx12_ASAP7_75t_L) 82.1 ps over 60 ps
   ...
   FAIL  SS/func/clock_pin            core_clk_top_delay_1/A (BUFx4_ASAP7_75t_L) 69.0 ps over 60 ps
   FAIL  SS/func/clock_pin            core_clk_feed_1/A (BUFx12_ASAP7_75t_L) 66.8 ps over 60 ps
   FAIL  SS/func/clock_pin            core_clk (port) 66.1 ps over 60 ps
   FAIL  SS/func/clock_transition     worst 88.4 ps at core_clk_group0_delay1_1/A (BUFx4_ASAP7_75t_L), 47 of 11130 clock pins over 60 ps

The same check on R53's lane read 48.0 ps at SS both on the flow's own
SPEF and on the sign-off command's, so the flow's extraction stands for
sign-off's on a given route. The register tree's nets, read in OpenROAD on
that database:

.. table:: Register tree nets of the top before R54 (R53's views, detailed route)

   ========================================  ===============  ========================================
   Net                                       Driver at (um)   Loads
   ========================================  ===============  ========================================
   ``clknet_0_core_clk_top_net``             304.2, 209.1     four BUFx12 at x 165.8 to 442.8
   ``clknet_2_0__leaf_core_clk_top_net``     166.4, 207.0     eleven group inputs at x 37.2 to 159.0
   ``clknet_2_1__leaf_core_clk_top_net``     176.9, 206.7     twelve at x 184.3 to 289.4
   ``clknet_2_2__leaf_core_clk_top_net``     443.4, 207.8     nine at x 401.7 to 579.1
   ``clknet_2_3__leaf_core_clk_top_net``     432.8, 208.0     thirteen at x 304.5 to 400.2
   ``core_clk_root_net``                     442.8, 208.8     the two delay chains, at x 303.2 and 442.0
   ========================================  ===============  ========================================

The tree builder's sink region for the top branch was 400 x 17 um along
the spine; it stopped dividing at fifteen sinks a region, so each leaf
region ran 200 um along the spine. These nets are long, not heavily
loaded: copies of the driver beside it, as the lane's split makes, leave
their wires as long.

The fix
-------

Commit 5d25839 adds ``flow/deflate_scanner/route_detail.tcl`` as the top's
detailed-route hook (``PRE_DETAIL_ROUTE_TCL``; the stage hashes it and the
files it sources, and the lane's stage stamp is unchanged). On the global
route it reads each clock tree net's pin slews on the router's estimate.
A net over 55 ps has its loads cut into groups of at most 40 um, as the
lane's split does; where every group centre lies within 30 um of the
driver, the driver gets copies beside it, else every group gets a repeater
of the driver's size midway between the driver and the group's centre, so
that each load gains one stage. The shift of the top registers' mean
arrival against the lane pins' is then taken off the top branch's shared
delay chain, in whole buffers. Commit 305ed55 adds a BUFx12 next to each
clock port whose loads read over the target, since the constraints drive
the port from a BUFx2 and its first repeater stands up to 60 um in.

On R53's global route (the stage's log)::

   route_detail.tcl: tree net clknet_2_0__leaf_core_clk_top_net, worst clock pin 109.3 ps, 5 groups up to 114.5 um from its driver: a repeater each
   route_detail.tcl: tree net clknet_0_core_clk_top_net, worst clock pin 110.5 ps, 2 groups up to 135.5 um from its driver: a repeater each
   route_detail.tcl: tree net clknet_0_scheduler.core_clk_part6, worst clock pin 83.1 ps, 2 groups within 19.0 um of its driver: 1 copies beside it
   route_detail.tcl: tree net clknet_0_decoder.clk_part2, worst clock pin 55.9 ps, one group within 30.0 um: left
   route_detail.tcl: tree net core_clk_root_net, worst clock pin 71.5 ps, 2 groups up to 139.8 um from its driver: a repeater each
   route_detail.tcl: 10 of 837 clock nets repeated or split, 26 cells
   route_detail.tcl: clock port core_clk, worst load 92.4 ps, 1 loads: drt_clock_port_core_clk at 0.0 236.0 um
   route_detail.tcl: clock port fabric_clk, worst load 84.0 ps, 1 loads: drt_clock_port_fabric_clk at 0.0 208.0 um
   route_detail.tcl: worst clock pin on the repeated nets now 47.3 ps
   route_detail.tcl: core_clk registers 1249.5 to 1267.7 ps (6423 pins), lane pins 801.9 to 802.4 ps (8 pins): +17.6 ps against the lanes
   route_detail.tcl: core_clk shared chain of 17 buffers of 28.1 ps: -1
   route_detail.tcl: core_clk registers now -9.5 ps against the lanes' shift
   route_detail.tcl: fabric_clk registers now -12.7 ps against the lanes' shift

Six nets were repeated (the register tree's root net, its four children
and the clock root net), four load-heavy nets got copies beside their
drivers, and both clock ports a buffer. The router took the double-spacing
rule off two of the new nets (GRT-0273).

A first run of the stage with the repeats alone (commit 5d25839) reached
its repair stage; its detailed route read the core clock port at 68.7 ps
and the port's load at 69.3 ps at SS on the flow's extraction, every other
clock pin at 51.2 ps or less. That run was stopped, the port buffer added,
and the stage run again.

Flow
----

``make deflate_scanner-final THREADS=12`` at commit 305ed55 in the build
folder of R53, whose top stages up to global routing had been built on
R53's views by the flow of ad9a8fd (their stage stamps were unchanged, so
the detailed-route stage was the first to run; the lane's stages did not
run). Detailed routing took 28.6 minutes and ended with no violation. The
repair stage, on the flow's extraction::

   eco.tcl: before repair
   worst slack max 11.0
   worst slack min 6.1
   eco_leaves.tcl: 9 of 864 clock nets split, 8 driver copies
   eco.tcl: lanes\[0\].scanner/core_clk now at 736.4 ps (target 736.4 ps, spread 0.8 ps)
   eco.tcl: 0 cells on paths under 10 ps of setup take the SLVT flavor
   eco.tcl: 53 hold buffers on 53 inputs
   eco.tcl: after repair
   worst slack max 15.6
   worst slack min 7.5

It placed 45 transition buffers before its route; after it two data pins
read 157.9 and 151.2 ps on its extraction, and the final stage gave the
drivers of three pins over 145 ps the SLVT flavor. The final stage brought
the eight lane clock pins within 0.6 ps (677.1 to 677.8 ps at SS without
derates).

Sign-off
--------

``signoff run signoff/deflate_scanner.toml --record -j 10`` on the final
database, at commit 305ed55 (about 88 minutes beside the project's checks)::

   PASS  electrical   13 of 13 items passed, 826 s
   PASS  slack        30 of 30 items passed, 834 s
   PASS  clocks       13 of 13 items passed, 1266 s
   PASS  lvs          7 of 7 items passed, 1553 s
   PASS  ir           2 of 2 items passed, 1588 s
   PASS  routing      6 of 6 items passed, 2017 s
   ...
   SIGNOFF PASS deflate_scanner: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: R54 top, sign-off figures

   =============================  ===========================================
   Figure                         R54
   =============================  ===========================================
   Setup, func                    +15.6 ps at SS, +190.8 ps at TT, +273.8 ps
                                  at FF
   Hold, func and shift           +7.5 ps at FF, +14.9 ps at TT, +21.0 ps at
                                  SS
   Setup, shift                   +4.34 ns at SS
   Data transition                144.1 ps at SS (``place34761/A``)
   Register clock pins (TT)       43.3 ps (``summary_last[95]``), 60 ps bar
   Fabric port skew               27.4 ps at SS, 50 ps bar
   IR drop                        0.301% (VDD), 0.311% (VSS)
   Power, workload at SS          421.4 mW
   Cell area (top cells)          7,932.6 um2, 58,613 placed cells
   gatesim                        24 of 24
   =============================  ===========================================

Project checks
--------------

``make signoff-checks-deflate_scanner SIGNOFF_STATUS=build/signoff-status-r54``
beside the command run, and ``make checks-clock-slew-deflate_scanner``
once the command had extracted:

.. table:: R54 top, project checks

   ========================  ======  ==============================================================
   Check                     Result  Figure
   ========================  ======  ==============================================================
   ``checks-clock-slew``     pass    52.1 ps at SS, 45.0 ps at TT, 43.6 ps at FF, both modes; none
                                     of 11,208 clock pins over 70 ps; worst at
                                     ``clkbuf_4_4__f_decoder.clk_part2/A``
   ``checks-flat``           pass    setup +17.2 ps at SS; hold +10.2 ps (SS) and +1.3 ps (FF) in
                                     func mode, +25.4 and +7.0 ps in shift mode; core skew 95.6 ps
                                     at SS (func), 76.6 (SS shift), 58.4 (FF func), 39.7 (FF shift)
   ``checks-slvt``           pass    0.52% of standard cells
   ``checks-trunk``          fail    20 of 237 trunk nets off M6 and M7, up to 10.4 um on M4
                                     (``drt_clock_21_net``)
   ``checks-figures``        pass    836.352 x 418.176 um, channels 11.904 um
   ``checks-scan``           pass    72 chains of 577 to 1,867 flops, 128,174 in all
   ``checks-xprop-final``    pass    2 of 2 control outputs known after reset
   ``checks-rate``           pass    16.00 bytes per core cycle, seeds 1 to 3 (RTL)
   ``checks-power-final``    pass    8.48% (14.20 mW idle, 167.42 mW workload, standard cells at
                                     SS); the first run's Verilator build was stopped by the
                                     kernel (signal 9, exit 137) beside the command's drc, and
                                     ``make checks-power-final-deflate_scanner`` alone passed
   ========================  ======  ==============================================================

The flat core skew runs at SS in func mode from the top register
``stream_buffer.read_binary[3]`` (1,019.2 ps) to lane 3's window bank SRAM
(1,114.8 ps); R50 read 106.5 ps. The longest trunk miss is the run between
the two left buffers of the register tree's first level, which stand
10.4 um apart on one row and are joined on M4.

The layout picture ``runs/images/top_final.png`` and the congestion picture
``runs/images/top_congestion.png`` are of this run (``make
picture-final-deflate_scanner``); global routing had no gcell over
capacity.

CI
--

``.ci/run`` on a clean clone of 305ed55 with an empty ``HOME``, on six
cores at a lower priority beside the top's sign-off run and checks: exit 0
in about 30 minutes.
