.. ----------------------------------------------------------------------------
.. R30_lane_gates.rst  Lane front and back end clock gates
.. ----------------------------------------------------------------------------

====================================
R30 Lane Front and Back End Gates
====================================

R28's ``checks-power`` read an idle standard-cell power of 83.07% of the
workload's, against 15%::

   group              load (W)     idle (W)
   Sequential       1.2200e-01   1.1300e-01
   Clock            7.5500e-02   6.8500e-02
   POWER FAIL  idle standard-cell power is 83.07% of the workload's (limit 15%)

The lane's front end (feed buffer, aligner, parser, builder, decoder: 8,641
flip-flops in R29's netlist) and back end (copier, queue, window bank,
chunk state: 4,161) ran on the root clock, so 12,800 of its 14,936
flip-flops were clocked with no stream. Only the DFA (1,295) and summary
(744) groups had gates.

Change
------

Commit 359f143 gives both groups a gate beside the lane's clock pin. Each
unit reports busy from its own state, the input port registers (feed, fill,
remote read, row release) move to the root clock, and each gate stays open
three cycles after its group goes quiet. The specification's clock gating
section lists the wake conditions.

The change is checked by ``make checks-gating``: the lane bench, built with
a second lane whose gates ``test_mode`` forces on, compares every port on
every cycle (the queue entry fields only while ``refq_valid`` is high). All
12 lane bench runs are equal. Its bad input, the DFA gate without its busy
term, fails at the first summary::

   FAIL  test_basic               BENCH FAIL gated and forced-on lanes differ: summary_ready dut 0 lockstep 1 (time 35267.652 ns, cycle 29989)

The same check with the three-cycle hold removed also passes all 12 runs, so
the hold is a margin and not seen to be needed.

Function and CI
---------------

A CI run from a clean clone of 359f143 (empty HOME, 4 threads) passed in 29
minutes 35 seconds:

.. table:: Function items on 359f143 (CI run)

   ==========  ===================================  ===================================
   Item        Lane                                 Top
   ==========  ===================================  ===================================
   bench       15 of 15                             16 of 16
   coverage    98.6% lines, 96.9% branches          96.9% lines, 94.9% branches
   mutants     28 of 30, 18 of 20                   26 of 30, 19 of 20
   ==========  ===================================  ===================================

Three of the lane's survivors hold a new gate open (``back_hold``, the front
group's busy term stuck at 1, the reset term of the back gate's enable).
Gating is invisible at the ports, so no bench sees them; only the power
ratio does.

Power ratio estimate
--------------------

Neither level has been built to GDS from 359f143. The ratio was estimated
with the project's scripts (``power_activity.py`` and ``power_ratio.py
run``) on R29's final top netlist and SPEF, whose RTL 359f143 does not
change, and the lane's synthesized netlist of 359f143 (no clock tree, no
scan, no parasitics)::

   activity idle     idle.saif: 3999 core cycles (4703226 ps) from core cycle 511, 621720 nets, 15861821 toggles
   group              load (W)     idle (W)
   Sequential       2.6100e-01   2.2700e-02
   Combinational    6.0300e-02   3.7700e-02
   Clock            6.8800e-03   6.3500e-03
   cells            3.2818e-01   6.6750e-02
   POWER FAIL  idle standard-cell power is 20.34% of the workload's (limit 15%)

R28's idle run had 1,040,777,539 toggles in the same window. The estimate
is 20.3% against 15%, from 83.1%. It is not the check's figure: the lanes
have no tree, which leaves out their clock network in both runs, and
their flip-flops see an ideal clock edge. The idle power is now led by
combinational cells (37.7 mW, half of it switching).

Not run
-------

- The lane and top flows, the ``signoff`` runs and the own checks on
  359f143. ``make signoff`` was started in a clean clone of 359f143 and had
  reached the lane's global route (WNS 0, worst slack +11.6 ps) when the
  record was written.

The estimate above does not stand. Its activity files annotated 364,560 of
2.64 million pins (13.8%), none of the top's own cells, and sta gave every
other pin its default input activity. R31 measured the ratio on routed
netlists with the activity script corrected: 7.81% (record R31).
