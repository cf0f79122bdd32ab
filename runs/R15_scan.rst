.. ----------------------------------------------------------------------------
.. R15_scan.rst  Scan insertion and shift simulation at both levels
.. ----------------------------------------------------------------------------

=====================
R15 Scan Insertion
=====================

Scan runs in the flow: ``flow/scan_swap.tcl`` replaces every DFFHQN flip-flop
with the SDFH cell of the same drive and Vt after the floorplan, and
``flow/scan_stitch.tcl`` stitches the chains by location after global
placement. The first runs were made on the RTL of commit d3488b1, each level
placed with scan, and the chains were then shifted by
``scripts/scan_shift_sim.py`` (Verilator, cell models from the Liberty
files) on netlists written from the placed databases.

.. table:: Chains after placement

   ===================  ============  ======  ===============  ===========================
   Level                Clock         Chains  Flops a chain    Shift simulation
   ===================  ============  ======  ===============  ===========================
   ``scanner_lane``     core_clk      8       1,854 to 1,855   SCAN PASS, 3,726 cycles
   ``deflate_scanner``  core_clk      4       1,534 to 1,535   SCAN PASS, with the lanes'
   ``deflate_scanner``  fabric_clk    4       543 to 544       64 chains (72, 126,976 flops)
   ===================  ============  ======  ===============  ===========================

The stitch found 24 synchronizer first stages at the top and ended no chain
on one. A lane chain changes clock gate branch 2 to 4 times and has 3.0 to
3.5 mm of wire between flops. No lockup latch was added: at FF with ideal
clocks the worst flop-to-flop hold slack on a scan input was +10.2 ps, and
2,379 scan inputs had less than 20 ps. Hold after the clock tree must be
repaired with ``scan_en`` free (the flow's mode), which has not been checked
after routing yet.

On the placed lane of d3488b1 the swap cost about 28 ps of WNS on data paths
(-310.5 to -338.0 ps in that run) and 4 points of utilization (50.2 to
54.4%). The scan enable tree first failed the flow's timing by 279 ps at
14,038 scan enable pins, because the SDC gave ``scan_en`` the one-cycle port
budget of data. The flow's mode now gives ``scan_en`` eight core periods
(it changes only with the 10 ns shift clock), and both sign-off modes hold
it constant.

The floorplan check's chain trace stopped at buffers that repair placed on
a chain (926 of 1,855 flops counted). It now follows buffers and inverters,
fails when a scan flop is on no chain or a chain reaches no ``scan_out``, and
its bad case cuts one chain.

Commits: the flow scripts and checks in the commit that follows e95061a.
Not run yet: the shift simulation on routed netlists, and hold on the scan
paths after the clock tree.
