.. ----------------------------------------------------------------------------
.. R24_lane_route.rst  Lane clock tree with repair, global and detailed route
.. ----------------------------------------------------------------------------

================================
R24 Lane Tree and Detailed Route
================================

The R19 lane (commit c920370, placed with scan) was taken through the tree,
global routing and detailed routing with the stages of ``flow/backend.mk``,
in a build folder of its own, with two changes against R16: setup repair
after the tree was on (``SETUP_SLACK_MARGIN`` = 0, the flow's setting), and
the clock trunk's non-default rule doubled the spacing only, not the width
(commit 660660a).

Tree and global route
---------------------

The flow's repair after the tree, and again after global routing::

   4_1_cts  final | 2 |  54 |  2 | 0 |  2 | +0.0% | -63.151 | -1289.7 | -63.2 | 1 | summary_gate.gate/ENA
   5_1_grt  final | 2 | 167 | 10 | 0 | 18 | +0.0% | -66.842 | -1299.5 | -66.8 | 1 | summary_gate.gate/ENA
   Total          3702225        842725           22.76%             0 /  0 /  0
   Design area 18209 um^2 56% utilization.

The one failing endpoint, the summary gate's enable from the
``summary_take`` pin, and the transition misses on port nets are described
in record R22, with the changes that followed. The tree's insertion at SS
was 330 to 439 ps at the registers and SRAMs; the tree stage inserted 2,349
hold buffers, and the global route stage 158 more.

Detailed route
--------------

Violations after each iteration of the detailed router (6 threads)::

   27537 3240 2084 43 10 10 4 4 4 ...

Iteration 0 took 15 minutes, iteration 1 11 minutes. No "Rect Only" or
"NS Metal" violation appeared in any iteration, against 3,633 "Rect Only"
on M5 and 209 on M6 after iteration 0 of R16's second attempt with the
double-width rule. From iteration 6 on, four metal spacing violations on M4
remained.
