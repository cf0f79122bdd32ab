.. ----------------------------------------------------------------------------
.. R53_lane_clock_split.rst  Lane clock nets split at global route
.. ----------------------------------------------------------------------------

=============================================
R53 Lane Clock Nets Split at Global Route
=============================================

R53 builds the lane with the clock net split of commit 96c3e7d from an
empty build folder and signs it off, so that every clock pin of the lane
meets the 70 ps clock transition limit at SS, TT and FF.

The fault
---------

R51's lane (layout equal to R48's) passed the sign-off command, but the
project's clock transition check read 14 clock pins over 70 ps at SS, 7 at
TT and 6 at FF, up to 93.9 ps, on the loads of one tree net of the DFA
engine's gated clock: a BUFx8 driving twelve leaf buffers, an SRAM's buffer
and a dummy load over 132 um of M5 and M6 (record R52). No driver size
brought that net under 70 ps, and a split in the repair stage left the
routed lane short of setup and hold, since the stage's repairs timed the
split nets without wires.

The fix
-------

The lane's global-route stage now routes once, estimates every clock pin's
slew from that route at both flow corners, and splits tree nets whose pins
read over 60 ps and leaves over 50 ps before the stage's own route and
repairs (``flow/scanner_lane/route_global.tcl``, procedures in
``flow/clock_split.tcl``). A tree net's driver stays in place and its
copies stand beside it, each driving one group of loads of at most 40 um;
this is the variant that record R52 measured at global route. The router's
estimate reads these nets 20 to 35% above the sign-off extraction (record
R52), which is the margin between the targets and 70 ps.

The stage's first repair stopped when the split's estimate was left in
place::

   repair_design -verbose -cap_margin 10 -slew_margin 20
   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 121 EST-0104

Two variants of the hook were run side by side on the same tree database
(six threads each, not in the flow): with the split between ``global_route
-start_incremental`` and ``-end_incremental`` the stage stopped the same
way, and with ``estimate_parasitics -placement`` after the split it ran
through. The hook ends with that line.

The stage split 12 of 1,393 clock nets with 17 copies::

   route_global.tcl: tree net clknet_3_0_0_clock_gate_buffer_dfa_gate_gate_out spanned 105.8 um with its driver, worst clock pin 98.9 ps: 3 groups
   route_global.tcl: tree net clknet_3_7_0_clock_gate_buffer_dfa_gate_gate_out spanned 77.1 um with its driver, worst clock pin 118.0 ps: 4 groups
   route_global.tcl: tree net clknet_5_24__leaf_clock_gate_buffer_front_gate_gate_out_regs spanned 109.7 um with its driver, worst clock pin 86.3 ps: 4 groups
   ...
   route_global.tcl: 12 of 1393 clock nets split, 17 driver copies

Flow
----

``make scanner_lane-cts THREADS=12``, then ``make
scanner_lane-global-route THREADS=12`` and ``make scanner_lane-views
THREADS=12``, at commit 96c3e7d in an empty build folder. The stages up to
the tree took 23 minutes, the global-route stage 15, detailed routing 34
(no violation), the repair stage 36 and the final stage and views 14, 2
hours 2 minutes in all; with the stopped global-route stage and the two
trial hooks the lane reached its views 2 hours 29 minutes after its start.

After the global-route stage, the router's estimate (an OpenROAD session on
``5_1_grt.odb`` at SS in ``func`` mode, not a check of the project) read
every clock pin at 72.6 ps or less, on the copy that drives one buffer
124 um from the front gate's buffer; the next was 60.4 ps. The stage ended
with setup met (worst slack +13.9 ps with the flow's 15 ps margin) and
241 hold buffers.

The repair stage made R51's kind of edits::

   eco.tcl: before repair
   worst slack max -4.5
   worst slack min -1.3
   eco.tcl: port register branch -46.5 ps from the mean of 14939 registers (latest corner), target -25.0 ps, 241 pins, chain of 9 buffers of 25.5 ps
   eco.tcl: port register branch +1 buffers, now -24.5 ps from the mean
   eco.tcl: 4 cells on paths under 10 ps of setup take the SLVT flavor
   eco.tcl: 320 hold buffers on 239 inputs
   eco.tcl: after repair
   worst slack max 9.6
   worst slack min 1.3

and the final stage gave 21 cells the SLVT flavor (setup +17.6 ps, hold
+1.3 ps on the flow's extraction).

Sign-off
--------

``signoff run signoff/scanner_lane.toml --record -j 12``, with the new
views copied into ``views/`` first (``rebuilt`` compares them), took 22
minutes::

   figures: synth_cells=83424 die_area_um2=33130 core_area_um2=32725 cell_area_um2=12883 wire_length_um=4.9189e+05 power_mw=51.148 period_ns=1.176 setup_slack_ns=0.018391 hold_slack_ns=0.001512 timed_endpoints=76210 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS scanner_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make checks-clock-slew-scanner_lane`` on that run's extraction::

   pass  SS/func/clock_transition     worst 48.0 ps at clkbuf_leaf_2_clock_gate_buffer_dfa_gate_gate_out/A (BUFx12_ASAP7_75t_L), 0 of 18594 clock pins over 70 ps
   pass  TT/func/clock_transition     worst 41.7 ps at clkbuf_regs_1_core_clk/A (BUFx12_ASAP7_75t_L), 0 of 18594 clock pins over 70 ps
   pass  FF/func/clock_transition     worst 40.2 ps at clkbuf_regs_1_core_clk/A (BUFx12_ASAP7_75t_L), 0 of 18594 clock pins over 70 ps
   CLOCK SLEW PASS

The ``shift`` sessions read the same slews.

.. table:: The lane before and after the split

   ===============================  ======================  ======================
   Figure                           R51 (layout of R48)     R53
   ===============================  ======================  ======================
   Worst clock pin, SS              93.9 ps (14 over 70)    48.0 ps (none over)
   Worst clock pin, TT              82.2 ps (7 over 70)     41.7 ps (none over)
   Worst clock pin, FF              79.6 ps (6 over 70)     40.2 ps (none over)
   Setup at SS (command)            +11.7 ps                +18.4 ps
   Hold at FF (command)             +0.6 ps                 +1.5 ps
   Cell area                        12,879 um2              12,883 um2
   Power at SS, workload            51.10 mW                51.15 mW
   Wire length                      491,551 um              491,888 um
   ===============================  ======================  ======================

Checks
------

``make signoff-checks-scanner_lane``: gating, SLVT share (0.76%), floorplan
figures (54.7% utilization after routing), scan shift through the final
netlist (8 chains, 14,930 flops) and the four-state simulation (9 of 9
control outputs known) pass; the clock trunk check fails as before (32 of 142 trunk nets
leave M5 and M6 outside pin access, up to 4.7 um on M3; R48 39 of 141, up
to 4.4 um), which stays in the pending list.

CI
--

``.ci/run`` on a clean clone of e9c686f (the commits after it change the
README and this record) with an empty ``HOME``, on six cores at a lower
priority beside the top's flow, ran to its last step in 30.6 minutes with
no error line from make.

What was not run
----------------

The top was not built on these views within R53, so no figure of the top
rests on them: the top's figures in the README are R50's and R51's, on
R48's lane views.
