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

Final stage and a trial sign-off run
------------------------------------

The routed database went through the flow's final steps (fill, final
report, GDS merge) with the ORFS steps called directly, since the stage
stamps had moved on with later commits. ``signoff`` then ran whole on a
copy of the lane's configuration whose ``[files]`` named this build
folder. That copy is not committed, and its RTL checks compared the R19
netlist with the RTL of 5240a74, which differs in the summary unit's pin
registers, so the ``rtl`` item below is not a valid verdict on either. Its
last line::

   SIGNOFF FAIL trial_lane_scanrun (not signed off): 19 passed; failed: size, equiv,
   rtl, routing, ir, slack, clocks, electrical, record; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

.. table:: Trial sign-off of the R24 lane (failing items)

   ==========  ==================================================================
   Item        The command's line
   ==========  ==================================================================
   size        79,751 cells (at most 78,000), buffers and ties aside
   slack       setup/func/SS -38.1 ps, summary_take to summary_gate.gate/ENA
   electrical  slew at SS: 14 pins over, worst scan_out[2] 403 ps (limit 150)
   clocks      clock pin slew at TT 61.2 ps (limit 60) on one register
   routing     the four M4 spacing violations at the SRAM joins
   ir          VDD 1.45%, VSS 1.43% (limit 0.5%), worst at the 64x28 SRAM
   equiv       448 of 14,939 registers differ from the synthesized netlist
   rtl         1,053 of 13,920 registers differ from the RTL
   record      no row in runs/signoff.csv for the trial's name
   ==========  ==================================================================

Passed: lock, placement, structure, grid, design, lvs (traced, since the
kit has no deck), crossings, parasitics, corners, power (55.2 mW), bench,
exceptions, constrained, sdc, macros, coverage, gatesim, drc and mutants.
The slack, electrical and routing misses are the ones that commits ffe5446,
660660a and 3b3099c address. The equivalence misses name registers of the
match copier (``buffer_data``, ``held``) whose fan-in holds seven flops
that synthesis left without a name (``_161339_`` and six more, from
``match_copier.sv`` line 548) and that have no partner in the final
netlist; the RTL check lists 1,012 RTL registers and 1,019 netlist
registers without a partner. Both point at register names that synthesis
does not keep; neither has been traced further yet. The IR drop is local
to the 64x28 SRAM (9.1 mV there, 3.6 mV at the next worst node).
