.. ----------------------------------------------------------------------------
.. R16_backend_first.rst  First clock tree and routing runs of both levels
.. ----------------------------------------------------------------------------

===============================
R16 First Clock Tree and Route
===============================

The stages after placement (``flow/backend.mk``: tree, global route,
detailed route, final, views) were first run on a lane placed from commit
d3488b1 without scan, in a build folder of their own, with setup repair
after the tree turned off (``SETUP_SLACK_MARGIN=-300``) because a full repair
took 7 minutes for 15 ps (-237 to -222 ps). Hold repair stayed on.

Lane
----

The SRAM clock pins leave the clock nets before the tree and go back on the
nearest leaf of their own clock net after it (``flow/scanner_lane/clock.tcl``,
``flow/cts_post.tcl``). The flow's log lines::

   core_clk_regs 12794 sinks, 641 leaf buffers, depth 5-6
   hold: 543 endpoints, 1709 hold buffers, final hold +10.005 ps
   overflow 0; usage M2 36.78% M3 31.57% M4 16.14% M5 3.79% M6 3.24%
   [ERROR DRT-0255] ... core_clk routeBox (179550 0) (182016 3990)

.. table:: Lane tree and global route (placement parasitics)

   ==============================  ==================================
   Figure                          Value
   ==============================  ==================================
   Register clock latency, SS      402 to 457 ps (55 ps spread)
   Register clock latency, FF      238 to 283 ps
   SRAM clock latency, SS          453 to 485 ps
   Trunk in the route guides       M5 42%, M6 35%, rest pin access
   Global route overflow           0
   Wire length                     566,788 um
   Antenna violations at grt       0
   Setup WNS after the tree        -290 ps (setup repair off)
   ==============================  ==================================

Detailed routing stopped three times with DRT-0255 on ``core_clk`` at the
south-east corner. The lane's M6 clock pin had been forced to the die
boundary, and because M6 runs east-west the pin placer moved it to the
corner of the east edge, half outside the die. ``flow/scanner_lane/io.tcl``
now places it by its centre at the middle of the south edge.

Top
---

With lane views written from the lane's tree database (insertion 361 to
488 ps at SS), the top's tree inserted 3,822 hold buffers and reached the
lanes' clock pins at 549 ps and its own registers at up to 1,250 ps, so the
core skew across the hierarchy came to about 476 ps (estimate, placement
parasitics) against 100 ps. The late branches are the top's gated trees
along the 836 um spine, and the lane pins must be delayed to meet them, or
the top's branches shortened. Global routing then stopped in pin access
(DRT-0073, no access point for ``bank_addr[0]`` of two lanes).

Second lane attempt
-------------------

A routing test of ``core_clk`` alone on the old global route showed that the
router cannot leave an M6 pin by the track on the die edge (y = 0.016 um),
and that a pin placed inside the die has its access points off the track
grid. A pin two tracks tall (0.192 x 0.128 um from the die edge) routed with
no violation, and ``io.tcl`` places it so (commit c920370). The lane was then
run again with scan, still with setup repair off after the tree::

   placement        wns -88.22    hold -14.62
   global route     wns -174.54   tns -8605.47   hold +9.71   overflow 0
   detailed route   iteration 0: 32,458 violations, iteration 1: 7,468

.. table:: Second lane attempt

   ==============================  ==================================
   Figure                          Value
   ==============================  ==================================
   Clock insertion, SS             330.7 to 443.1 ps
   Clock insertion, FF             179.1 to 245.8 ps
   Hold buffers after the tree     2,271 (1,459 endpoints)
   Global route wire length        641,043 um
   Antenna violations at grt       0
   ==============================  ==================================

The clock pin no longer stopped the router, but the violations of the class
"Rect Only" on M5 rose from 3,633 to 3,792 between the first two iterations,
and the run was stopped in iteration 2 for lack of time. The likely causes
are the M5 pin stacks, via landings and the trunk rule on M5; none has been
checked. The tree stage's own report showed the scan port paths without the
ports' reference-pin budgets (-463 ps on ``scan_out[0]``), so its figures
were not used. This run was synthesized from the working tree at 04:23, before the DFA
changes of 5f7c862 and the scan pin pairs of c920370, so its placement
(-88.2 ps, in the DFA's pair counts) is that of R17's RTL, not of R19.

Not reached at either level: a finished detailed route, fill, GDS, final
views, SPEF.
