.. ----------------------------------------------------------------------------
.. R41_lane_trunk_reserve.rst  Lane with the trunk layers' routing reserve
.. ----------------------------------------------------------------------------

===========================================
R41 Lane with the Trunk Layers' Reserve
===========================================

R41 builds the lane at commit 9578b3a, in which global routing keeps 5% of
the trunk layers' tracks (M5 and M6) instead of 25% (record R40). It starts
from R40's clock tree, which R40 built from a fresh clone at twelve threads
and whose stages the new commit leaves unchanged, and runs global routing,
detailed routing, the repair stage, the final stage and the views with
``make scanner_lane-views THREADS=12`` in its own build (``dsc-fix1``). Its
views were put in ``views/`` before its sign-off run, so that the rebuilt
check compares them with the ones just built.

Sign-off
--------

``signoff run signoff/scanner_lane.toml --record -j 10`` ends::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 961 s
   SIGNOFF PASS scanner_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. table:: Lane sign-off, R34 and R41

   ==========================  =====================  =====================
   Figure                      R34                    R41
   ==========================  =====================  =====================
   Setup at SS                 +15.1 ps               +11.3 ps
   Hold at FF                  +5.3 ps                +4.7 ps
   Port skew at SS (58.8 ps)   40.0 ps                41.4 ps
   Worst data transition       136.9 ps (FF)          135.2 ps (SS)
   IR drop VDD, VSS            0.372%, 0.373%         0.372%, 0.373%
   Power at SS                 51.22 mW               51.13 mW
   Wire length                 503,479 um             486,281 um
   Cell area                   12,929.6 um2           12,869.6 um2
   Verdict                     PASS, 28 items         PASS, 29 items
   ==========================  =====================  =====================

R41's setup path runs from a window bank SRAM (``back.bank.g_way[3]``) to
the copier, and its hold path from ``feed_data[4]`` to the feed buffer's
input register at FF, both as in R34.

Flow
----

.. table:: Lane stages at twelve threads (R41) and eight (R34)

   ==========================  ===================  ===================
   Stage                       R34                  R41
   ==========================  ===================  ===================
   Global routing stage        33.9 min             12.1 min
   Router's own time           14.0 min             1.3 min
   Trunk rules taken off       15                   none
   Detailed routing            50.4 min             28.3 min, 0 violations
   Repair stage                51 min               40 min
   Setup after repair (flow)   +15.1 ps             +11.3 ps
   ==========================  ===================  ===================

Clock trunk layers
------------------

``checks-trunk-scanner_lane`` still fails, but the wire off the trunk
layers fell to less than half and the longest miss from 35.5 um to
10.0 um.

.. table:: Lane trunk, 141 nets of core_clk

   ==========================  ===================  ===================
   Figure                      R34                  R41
   ==========================  ===================  ===================
   Nets off M5 and M6          39                   38
   Wire on M3, M4              201.8 um, 473.3 um   100.2 um, 144.3 um
   Longest miss                35.5 um on M3        10.0 um on M4
   Misses over 5 um            17                   2
   ==========================  ===================  ===================

The wire on M2 to M4 includes the pin access that the check allows. The
misses left are the detailed router's: the longest, 10.0 um on M4 in
``clknet_2_0_0_clock_gate_buffer_dfa_gate_gate_out``, has its guide on M6
from end to end (84.4 to 115.1 um, y = 76.4 to 77.0 um), and the M6 VSS
strap at y = 76.5 to 76.8 um covers most of that row, so the router went
to M4. The rest are jogs of 0.1 to 6.9 um.

Checks
------

SLVT share 0.48%, floorplan figures, four-state (9 of 9 control outputs
known) and scan shift (8 chains of 1,866 to 1,867 flops) pass on R41. The
clock gating check reads the RTL, which R41 does not change, and was not
run again.
