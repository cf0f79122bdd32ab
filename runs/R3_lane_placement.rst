.. ----------------------------------------------------------------------------
.. R3_lane_placement.rst  Lane placement after the area pass
.. ----------------------------------------------------------------------------

======================
R3 Lane Placement
======================

The lane of commit a1178e3 was taken through synthesis, floorplan, power grid,
timing-driven global placement, repair and detailed placement
(``make scanner_lane-place THREADS=8``) on the 194.496 um square floorplan.
Timing is at SS with the long-life derates, scan flip-flops not yet swapped
in, ideal clocks and placement parasitics. The flow's reports
(``reports/3_detailed_place.rpt``) read::

   detailed place report_tns    tns max -11.23
   detailed place report_wns    wns max -10.55
   core_clk period_min = 1186.55 fmax = 842.78

The worst path ran from the DFA engine's chunk position to its last-pair
register, the chunk-boundary logic beside the track loop, not the loop. The
floorplan check passed on every item (macros on the west, east and north
edges with pins inward, pins on the south edge, 50.0% utilization counted as
cells and SRAM over the core).

This run had a weakness that the flow did not show: the front and back end
clock gates had a constant enable, through which OpenSTA passes no clock
edge, so 7,496 registers were untimed in func mode. Commit 7cf2710 connects
those groups to the root clock, and run R5 repeats the placement with them
timed.

.. table:: Lane placement figures

   ===========================  =================
   Figure                       R3 (a1178e3)
   ===========================  =================
   Cells after synthesis        87,048
   Flip-flops                   14,761
   WNS / TNS core_clk, ps       -10.55 / -11.23
   Placement density overflow   0.19 at the end
   Utilization                  50.0%
   ===========================  =================

Not run: clock tree, global and detailed routing, hold at FF, shift mode in
the flow's reports (the CI's place checks time it separately).
