.. ----------------------------------------------------------------------------
.. R52_clock_transition.rst  The 70 ps clock transition check, and a lane split
.. ----------------------------------------------------------------------------

============================================
R52 Clock Transition at Every Corner
============================================

R52 adds the project's clock transition check, runs it on R51's lane and
tries a split of the lane's slow clock nets in the lane's repair stage.

The fault
---------

The design specification, section 5.2, limits clock nets to 70 ps at every
corner. Both levels' constraints set it with ``set_max_transition 70
-clock_path``, which the timer (OpenSTA 3.1.0, also inside OpenROAD) does
not apply, so the flow and the sign-off command hold clock pins to the
150 ps design limit. The command's ``electrical`` check passed R51's lane,
and its ``clocks`` check holds register clock pins to 60 ps at TT alone.

The check
---------

Commit 6844832 adds ``scripts/clock_slew.tcl`` and ``make
checks-clock-slew-LEVEL``: every pin that the timer counts in a clock
network, on the level's final database with the parasitics that the
sign-off command extracted at the corner (its ``parasitics/CORNER.spef``),
one OpenROAD session for each of SS, TT and FF and each of ``func`` and
``shift``, against 70 ps. ``make signoff`` runs it after each level's
command run. Its bad input fails as intended::

   FAIL  SS/func/clock_pin            flop_0/CLK (DFFHQNx1_ASAP7_75t_R) 350.5 ps over 70 ps
   ...
   FAIL  SS/func/clock_transition     worst 350.5 ps at flop_0/CLK (DFFHQNx1_ASAP7_75t_R), 5 of 12 clock pins over 70 ps
   selftest clock_slew: fails as expected

The lighter leaf of the case (``flop_4``, 21.4 ps at its driver's input)
is not failed. Commit d7874ed moves the procedures that the check shares
with the flat timing check into ``scripts/check_common.tcl``; both
self-tests fail as before, and the flat timing check has not run on a top
since.

R51's lane
----------

``make checks-clock-slew-scanner_lane`` on R51's lane (its build folder
and sign-off run; the layout equals R48's, whose views are in ``views/``),
about 1.7 minutes a session at four threads:

.. table:: R51's lane against 70 ps

   ======  =====  ==========  =================================================================  ==========
   Corner  Mode   Clock pins  Worst pin                                                          Over 70 ps
   ======  =====  ==========  =================================================================  ==========
   SS      func   18,560      93.9 ps, ``clkbuf_leaf_31_clock_gate_buffer_dfa_gate_gate_out/A``  14
   SS      shift  18,560      93.9 ps, the same pin                                              14
   TT      func   18,560      82.2 ps, the same pin                                              7
   TT      shift  18,560      82.2 ps, the same pin                                              7
   FF      func   18,560      79.6 ps, the same pin                                              6
   FF      shift  18,560      79.6 ps, the same pin                                              6
   ======  =====  ==========  =================================================================  ==========

Each session counts 14,939 register clock pins, all in the network. At SS
13 of the 14 pins are the loads of ``clknet_3_7_0_clock_gate_buffer_dfa_gate_gate_out``:
a BUFx8 at (143.8, 77.1) um drives twelve BUFx12 leaf buffers, the SRAM
buffer ``clkbuf_macro_dfa_table_second_memory`` at (160.7, 117.1) um and
a dummy load, through 132 um of wire (68.4 um on M5, 60.1 um on M6, 3.6 um
on M3 and M4, 16 via stacks to M1; 3.47 kOhm and 14.7 fF in the sign-off
SPEF). The fourteenth is ``clkbuf_leaf_390_clock_gate_buffer_front_gate_gate_out_regs/A``
at 71.9 ps, a load of a BUFx12 whose fifteen loads span 109.7 um. Other
nets over 60 ps on the flow's extraction: two more nets of the DFA gate
tree (68.5 and 63.6 ps).

The driver's size was tried in place in an OpenROAD session on the same
database and sign-off SPEF at SS (``replace_cell``, wires kept):

.. table:: Worst load of the two nets with other drivers, SS

   ======================  =====================  =======================
   Driver                  DFA net (BUFx8 now)    Front net (BUFx12 now)
   ======================  =====================  =======================
   as built                93.9 ps                71.9 ps
   BUFx12 L / SL           81.9 / 77.9 ps         71.9 / 67.1 ps
   BUFx16f L / SL          75.4 / 72.8 ps         64.1 / 61.0 ps
   BUFx24 L / SL           72.6 / 70.7 ps         61.0 / 58.8 ps
   ======================  =====================  =======================

No driver brings the DFA net under 70 ps, so it needs splitting.

The split in the lane's repair stage
------------------------------------

Commit 935c003 (not on main, kept as ``runs/R52_clock_split.patch``)
generalized the top's leaf split to tree nets over 60 ps and ran it as the
lane's repair-stage hook. ``make scanner_lane-views THREADS=12`` in a copy
of R51's lane build reran the repair stage alone (stamps of every earlier
stage equal)::

   clock_split.tcl: tree net clknet_3_0_0_clock_gate_buffer_dfa_gate_gate_out spanned 105.8 um with its driver, worst clock pin 68.5 ps: 3 groups
   clock_split.tcl: tree net clknet_3_4_0_clock_gate_buffer_dfa_gate_gate_out spanned 50.1 um with its driver, worst clock pin 63.6 ps: 2 groups
   clock_split.tcl: tree net clknet_3_7_0_clock_gate_buffer_dfa_gate_gate_out spanned 77.1 um with its driver, worst clock pin 92.4 ps: 4 groups
   clock_split.tcl: tree net clknet_5_24__leaf_clock_gate_buffer_front_gate_gate_out_regs spanned 109.7 um with its driver, worst clock pin 71.8 ps: 4 groups
   clock_split.tcl: 4 of 1393 clock nets split, 9 driver copies
   eco.tcl: port register branch -43.6 ps from the mean of 14939 registers (latest corner), target -25.0 ps, 241 pins, chain of 9 buffers of 25.5 ps
   eco.tcl: 29 cells on paths under 10 ps of setup take the SLVT flavor
   eco.tcl: 696 hold buffers on 289 inputs

R51's repair stage made 4 SLVT swaps and 278 hold buffers on 223 inputs.
Detailed routing took 75.8 minutes and ended with no violation. The stage
and the final stage then read, on the flow's extraction at both corners::

   eco.tcl: after repair
   worst slack max -9.3
   worst slack min -5.2
   eco_flavors.tcl: 47 cells on paths under 10 ps of setup take the SLVT flavor
   worst slack max -8.4
   worst slack min -5.2

The worst setup path runs from ``scan_in[7]`` to the SI pin of
``back.queue.stage_distance[636]`` through six hold buffers of the tree
stage and two of this repair stage (-9.2 ps at SS); the worst hold path is
``dfa.tracks[10].count[4]`` to the SI pin of ``dfa.tracks[9].match_second``
(-5.2 ps at FF). The split nets' loads and the copies' nets had no
parasitics while the stage's repairs ran (the stage's SPEF names the nets
as routed before the split): in a session on R51's database a split net's
far load read 37.9 ps without wires where the routed net gave 93.9 ps, so
the repairs saw the split subtrees early.

The clock check on this lane's final database with the flow's own SPEF
(the lane had no sign-off run) read a worst pin of 74.6 ps at SS, two pins
over 70 ps, both inputs of copies on the parent nets, which now reach
every copy.

A second attempt moved each split net and its parent net to new nets,
estimated every net's parasitics from placement and read the stage's SPEF
again, so that only the new nets kept the estimate. The stage stopped in
its hold repair::

   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 459 EST-0104

In a one-corner session on R51's lane the same sequence kept the estimate
on the new net (72.5 ps against 93.9 ps extracted), but in a two-corner
session, as in the stage, the SPEF read after the estimate left the new
net without wires (37.9 ps). Setting the parasitics source to
``detailed_routing`` instead made ``insert_buffer`` crash. A third
variant, copies midway between the driver and their group, was written but
not run. None of the three is in the flow; the lane's layout is still
R48's.

At global route
---------------

The same nets on R51's global-route database (``5_1_grt.odb``, parasitics
estimated from its guides with ``estimate_parasitics -global_routing``, SS,
func) read higher than the sign-off extraction of the routed lane:

.. table:: Worst load by net at SS, global-route estimate and routed lane

   ================================================================  ===========  =============
   Net                                                               Global       Routed,
                                                                     route        sign-off SPEF
   ================================================================  ===========  =============
   ``clknet_3_7_0_clock_gate_buffer_dfa_gate_gate_out``              114.1 ps     93.9 ps
   ``clknet_3_0_0_clock_gate_buffer_dfa_gate_gate_out``              90.6 ps      68.3 ps
   ``clknet_5_24__leaf_clock_gate_buffer_front_gate_gate_out_regs``  86.3 ps      71.9 ps
   ``clknet_3_4_0_clock_gate_buffer_dfa_gate_gate_out``              73.2 ps      63.4 ps
   ``clknet_5_21__leaf_clock_gate_buffer_back_gate_gate_out``        68.8 ps      52.5 ps
   ``clknet_3_6_0_clock_gate_buffer_dfa_gate_gate_out``              66.1 ps      55.8 ps
   ================================================================  ===========  =============

A split at global route
-----------------------

The same split was tried, in an OpenROAD session and not in the flow, on
R51's global-route database with the router's estimate (SS, func), tree
target 60 ps, leaves on their slews alone, copies renamed ``eco_split_N``.
It split 12 of 1,393 clock nets with 17 copies; the net
``clock_gate_buffer_front_gate_gate_out`` (the front gate's buffer, 73.1 ps
on the estimate, 57.2 ps routed) joins the four of the repair stage. With
each copy at its group's centre and the kept driver moved to its own group,
the split nets read at most 57.5 ps after the split, but three parent nets
rose to 107.4, 100.4 and 86.7 ps, and ``front.aligner.clk``, the net into
the front gate's buffer, which had moved to (91.7, 2.0) um, to 374.1 ps.
With every driver of a tree net left in place and each copy beside it, fed
from the same parent, the worst clock net read 72.4 ps (a copy that drives
one load 124 um from the front gate's buffer), the next 60.6 ps, and every
parent net at most 56.0 ps. That variant is ``runs/R52_clock_split.patch``
with the copies renamed and these lines before each group's cell is
placed::

   if {$kind eq "tree"} {
       set cx $dx
       set cy $dy
   }

The router's estimate reads these nets 20 to
35% above the sign-off extraction of the routed lane (table above), and
the stages after global routing would time the split nets from their own
routes.

R51's top
---------

R51's top flow, the committed flow on the committed lane views, ran on to
its final stage during R52 (repair stage as in R50: 8 of 540 leaves split
with 11 copies; setup +24.9 ps and hold +5.6 ps on the flow's extraction).
It had no whole sign-off run, so ``signoff run signoff/deflate_scanner.toml
--only parasitics -j 4`` wrote the command's extraction into a folder of
its own (382 s, ``PASS parasitics``), and the check read it (``make
checks-clock-slew-deflate_scanner`` with ``CLOCK_SLEW_SIGNOFF`` set to that
folder, 6 minutes):

.. table:: R51's top against 70 ps

   ======  ===========  ===========================================================  ==========
   Corner  Clock pins   Worst pin                                                    Over 70 ps
   ======  ===========  ===========================================================  ==========
   SS      11,118       105.4 ps, ``clkbuf_2_0__f_core_clk_top_net/A``               31
   TT      11,118       94.5 ps, the same pin                                        18
   FF      11,118       92.3 ps, ``crossbar_gate.gate_part1_delay2_1/A``             16
   ======  ===========  ===========================================================  ==========

Both modes read the same; each session counts 8,742 register clock pins and
the two clocks. At SS the 31 pins lie on five nets:

.. table:: Top nets with clock pins over 70 ps at SS

   ========================================  ==========  ========  =====  ========
   Net                                       Driver      Worst     Loads  Span
   ========================================  ==========  ========  =====  ========
   ``clknet_0_core_clk_top_net``             BUFx12      105.4 ps  4      296 um
   ``clknet_2_3__leaf_core_clk_top_net``     BUFx12      100.1 ps  13     140 um
   ``clknet_2_0__leaf_core_clk_top_net``     BUFx12      91.9 ps   13     163 um
   ``clknet_2_2__leaf_core_clk_top_net``     BUFx12      77.1 ps   9      214 um
   ``clknet_2_1__leaf_core_clk_top_net``     BUFx12      73.3 ps   12     132 um
   ========================================  ==========  ========  =====  ========

The root net of the top's register tree and its four children, whose loads
are the first delay buffers of the register groups' balancing chains. No
register, SRAM or lane clock pin is among the misses.

CI
--

``.ci/run`` on a clean clone of d7874ed with an empty ``HOME``, pinned to
three cores at a lower priority beside the repair stage and R51's top
flow: ``exit 0`` in 72.5 minutes, the new self-test included.
