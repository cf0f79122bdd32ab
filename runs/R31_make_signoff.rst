.. ----------------------------------------------------------------------------
.. R31_make_signoff.rst  Both levels on the frozen RTL
.. ----------------------------------------------------------------------------

==================================
R31 Both Levels on the Frozen RTL
==================================

R31 is ``make signoff THREADS=8`` in a clean clone, on the RTL of the freeze
(commit 359f143, the lane's front and back clock gates). The lane's flow ran
from that clone at commit 359f143 up to global route, and was resumed from
its saved global route database with ``make scanner_lane-views THREADS=12``
at commit 246222d, whose lane inputs are the same. ``make signoff`` then ran
at commit 5badaf4: it found every lane stage up to date, ran the lane's
command and checks, and built the top. The clone was brought forward
between steps, each time before the step that reads the changed files: the
pending rows (commit 8af5622) before the top's command, and the power
scripts (commit 25bcc39) before the top's checks. No flow input of either
level changed after the top's flow started.

Changes behind the run
----------------------

- The lane's clock gates of commit 359f143 (Design Specification, section 5.5).
- The top's flow adds 45 ps of setup uncertainty at the lanes' clock pins in
  its own mode (commit becbc3c), since the lane's Liberty setup arcs take
  its clock with the late derate (R28's flat setup miss of -36.9 ps).
- The top's trunk nets shorter than 5 um keep the default routing rule
  (``flow/deflate_scanner/route_global.tcl``). On R29's tree database the
  first global route took 66 s with that change against 38 minutes before,
  where the router had run eight rounds of 30 overflow iterations around the
  spine's clock cells before dropping the rule on eight of them::

     [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: stitcher.clk_part8
     ...
     [INFO GRT-0303] Global routing runtime = 00:38:00

  In R31 the hook printed::

     route_global.tcl: trunk rule kept on 149 nets, default rule on 209 nets under 5.0 um
     [INFO GRT-0303] Global routing runtime = 00:05:44

Lane
----

.. table:: Lane stages (SS, flow mode, the flow's own reports)

   ===========================  ==========================================
   Stage                        Figures
   ===========================  ==========================================
   Placement                    WNS -6.9 ps, TNS -16.8 ps
   Tree and repair              WNS +15.0 ps, 2,782 hold buffers
   Global route                 overflow 0, WNS +15.2 ps, 190 hold
                                buffers; 23 minutes
   Detailed route               violations 29,914, 3,657, 2,516, 54, 5, 5,
                                0; 34 minutes on 12 threads, 15.3 GB
   Final report (one SPEF)      WNS +10.9 ps, hold -3.6 ps (FF, fill
                                port), 56% utilization
   ===========================  ==========================================

The lane's whole run ended::

   SIGNOFF FAIL scanner_lane (not signed off): 24 passed; failed: slack; open: size, rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The failed item is hold at FF, on 22 endpoints, the worst from the fill
port to the window bank's fill input registers::

   fail hold/func/FF: -0.006623 ns (at least 0), fill_data[56] to back.bank.fill_in_data[56]$_DFF_P_/D; 22 of 30417 endpoints miss, by 0.04244 ns in all

Since commit 359f143 these registers sit on the root clock behind the
tree's ten delay buffers (``delaybuf_8`` to ``delaybuf_17``, 265 ps at FF),
while the port's budget counts from the mean register clock (200 ps). The
flow's last hold repair, at global route, left them at +6.9 ps, and detailed
routing took 13.5 ps of it. The row ``scanner_lane:slack`` holds the miss.

.. table:: Lane sign-off against R29

   ====================  ============================  ================================
   Item                  R29 (04c6098)                 R31 (359f143)
   ====================  ============================  ================================
   Setup, worst          +24.1 ps                      +10.9 ps (SS)
   Hold, worst           +5.1 ps                       -6.6 ps (FF), 22 endpoints
   Clock slew            worst 25.2 ps                 worst 41.0 ps
   Clock skew            -                             54.4 ps
   IR drop               0.413% / 0.415%               0.373%
   Mutants               30 of 30, 19 of 20            28 of 30, 18 of 20
   Coverage              98.6%, 96.9%                  98.6%, 96.9%
   Power, workload       55.9 mW                       53.6 mW
   Cells (size check)    79,751                        79,261, 14,929 flip-flops
   drc, lvs, gatesim     pass                          pass
   size, rtl             open                          open
   ====================  ============================  ================================

The lane's own checks passed except the trunk layers: SLVT 0.59%, figures,
scan shift through the final netlist, four-state simulation (9 of 9 control
outputs known) and the gating check (12 of 12 runs equal, every gate closed
within its bound)::

   SLVT PASS  0.59% of standard cells are SLVT (limit 32%)
   LOCKSTEP PASS  12 runs, gated lane equal to the lane with its gates forced on
   IDLE PASS  12 runs, every gate closed within its bound and in each run's idle tail

Top
---

.. table:: Top stages (SS, flow mode with 80 ps setup uncertainty at the lanes' clock pins)

   ===========================  ==========================================
   Stage                        Figures
   ===========================  ==========================================
   Placement                    WNS -85.8 ps, TNS -88.6 ps; 10 minutes
   Tree and repair              WNS +15.0 ps, 9,033 hold buffers; 20
                                minutes
   Global route                 overflow 0, WNS +15.0 ps, 468 hold
                                buffers; 67 minutes (R29: 116), of which
                                47 in repair_design (2,761 slew misses,
                                4,325 buffers)
   Detailed route               violations 15,424, 1,657, 821, 5, 0; 34
                                minutes on 8 threads, 10.0 GB
   Final report (one SPEF)      WNS 0, worst slack +2.5 ps, 79%
                                utilization
   ===========================  ==========================================

The top's flow took 2 hours 30 minutes from synthesis to GDS (R29: about
3 hours). Repair at global route is now led by repair_design, which takes
the slew misses that placement's estimate did not see on the long nets of
the spine.

The top's whole run ended::

   SIGNOFF FAIL deflate_scanner (not signed off): 27 passed; failed: gatesim; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

drc passed on all 706 windows in 9,727 s on four jobs, with no M6.W.3
marker at the lanes' 0.160 um clock pins. The items::

   PASS  drc          3 of 3 items passed, 9727 s

   PASS  slack        30 of 30 items passed, 642 s
   PASS  electrical   13 of 13 items passed, 639 s
   PASS  clocks       13 of 13 items passed, 1108 s
   PASS  ir           2 of 2 items passed, 1710 s
   PASS  lvs          7 of 7 items passed, 1320 s
   PASS  bench        16 of 16 items passed, 526 s
   PASS  coverage     3 of 3 items passed, 790 s
   PASS  mutants      2 of 2 items passed, 4013 s
   PASS  rtl          6 of 6 items passed, 2212 s
   FAIL  gatesim      23 of 24 items passed, 2160 s
           fail final/test=literal_heavy: fails from seed1, seed2, seed3, ones: BENCH FAIL buffered_copies: record 1 taken 5403 core cycles after the first beat, locked at 5402

The gatesim miss is the system bench's latency lock (commit f524619),
which asked for the exact core cycle of each record although beats and
records cross between the two asynchronous clocks; the final netlist's tree
moved one record by a cycle. Commit e5462a2 allows two cycles either way
(mutant 11 still misses by 34 to 107 cycles), and ``signoff run --only
gatesim`` on R31's databases at that commit passed::

   PASS  gatesim      24 of 24 items passed, 826 s

The worst hold slack of the top's run is +4.0 ps at FF (func and shift),
against +0.02 ps in R29.

Own checks on the top
---------------------

The idle-to-load power ratio is measured for the first time on routed
netlists of the frozen RTL, and passes::

   activity idle  share 100.0% of pins annotated (at least 90% required)
   group              load (W)     idle (W)
   Sequential       9.2300e-02   5.7300e-03
   Combinational    2.6700e-02   3.8300e-03
   Clock            6.3600e-02   4.7000e-03
   cells            1.8260e-01   1.4260e-02
   POWER PASS  idle standard-cell power is 7.81% of the workload's (limit 15%)

R30's estimate of 20.3% was wrong by its method, not by the design. Its
activity files annotated 364,560 of 2.64 million pins: the bench's tracing,
switched off by file, took the top's inlined netlist with it, and Verilator
leaves out scopes and nets named ``_N_``, which synthesis gives most cells.
Every other pin took sta's default input activity, propagated through the
logic, which in the idle run read as 37.7 mW of combinational power. The
activity script now traces by scope, with ``--trace-underscore``, and stops
each cell model's trace after its ports; the ratio script fails below 90%
of pins annotated. Both were seen to fail on bad inputs (R30's file, and two
small files of the selftests).

Flat timing in sta, every level's final netlist and SPEF, passed setup and
hold at SS and FF in both modes (R28: -36.9 ps setup), with 45 ps more
margin at the lanes' clock pins in the top's flow. The core skew across the
hierarchy fails in func mode::

   pass  SS/func/setup            WNS 3.6 ps, TNS 0.0 ps
   pass  SS/func/hold             WNS 15.9 ps
   FAIL  SS/func/core_clk_skew    138.4 ps (limit 100), earliest 902.7 ps at crossbar.response_data[317]$_DFFE_PP_/CLK, latest 1041.1 ps at lanes[0].scanner/back.bank.g_way[3].memory.memory/clk
   pass  SS/shift/core_clk_skew   93.7 ps (limit 100)
   pass  FF/func/hold             WNS 0.8 ps
   FAIL  FF/func/core_clk_skew    106.4 ps (limit 100), earliest 535.2 ps at summary_count[50]$_DFF_P_/CLK, latest 641.6 ps at lanes[0].scanner/back.bank.g_way[3].memory.memory/clk
   pass  FF/shift/core_clk_skew   56.2 ps (limit 100)

The latest sink is a lane's window bank SRAM clock pin. In shift mode the
latest is a flip-flop (1,015.2 ps at SS), so the lane's SRAM clock pins
arrive about 26 ps after its latest flip-flop. The top balances its groups
to the mean of the lane view's clock pin arcs (Deflate Scanner Integration
Notes, section 5), which does not see the SRAM pins' later arrival. Moving
that target, or the lane's SRAM clock taps, is the likely fix. Neither has been tried.

The SLVT share is 1.52%, the outline and channel figures pass, and every
chain shifts through the final netlists::

   SCAN PASS  72 chains of 577 to 1867 flops, 128121 in all, shifted for 3750 cycles with scan_en and test_mode at 1 (verilator)

 The trunk
check fails: 47 of 305 top trunk nets have segments off M6 and M7, the
longest the four lane taps, which cross the spine on M5 or M3 for 25 to 27
um.

Not done
--------

- The lane's hold miss is not repaired. Commit 782c76d sets a hold margin
  of 25 ps for the lane's tree and global route, not yet built.
