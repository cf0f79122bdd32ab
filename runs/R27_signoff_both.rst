.. ----------------------------------------------------------------------------
.. R27_signoff_both.rst  Both levels to GDS and whole sign-off runs
.. ----------------------------------------------------------------------------

=========================================
R27 Both Levels to GDS, Whole Sign-off
=========================================

The lane of commit 5432b42 and the top of commit 9308af6 (the lane's files
are the same in both) were built with ``make scanner_lane-views`` and then
``make deflate_scanner-final`` in a clean clone with its own build folder,
so that every stage ran from synthesis under the content stamps. ``signoff``
then ran whole on each level with ``--record``, the lane first.

Changes behind the run
----------------------

The changes answer the failing items of R25 and the partial top run after
R26:

- Lane grid: M5 straps of 0.312 um on a 1.35 um pitch over the two literal
  tables and the 64x28 SRAM, and a strap pair just inside every row end cut
  by an SRAM keep-out that lies more than half a pitch from a lane strap.
- Repair from the tree on aims past the limits: 15 ps of setup margin, 20%
  of slew margin and 10% of capacitance margin (``flow/backend.mk``).
- The flow's SDC mode leaves ``test_mode`` free under a false path instead of
  holding it at 0, so that repair buffers its nets. The top's gate copies'
  SE pins had 7.4 ns of slew in R26's tree report.
- Gate cloning is off. In R26 the resizer cloned a top clock gate copy
  without its CLK connection, and two registers (``feed_credit[2]`` and
  ``[5]``) were left without a clock.
- RTL: the top's scheduler and crossbar gates wake from a registered copy of
  the lanes' queue-head flags. With the flags taken combinationally across
  the spine, the top's tree stage reported::

     final | ... | -160.801 | 0.0 | -497.2 | 6 | crossbar_gate.gate_part9/ENA

  from ``lanes[4]`` through an OR tree and 20 repeaters. With the register
  the same stage reported +15.8 ps.

Lane
----

.. table:: Lane stages (SS, flow mode, the flow's own reports)

   ===========================  ==========================================
   Stage                        Figures
   ===========================  ==========================================
   Placement                    WNS -13.9 ps, TNS -36.9 ps, 54%
   Tree and repair              WNS +15.0 ps, hold +9.2 ps, 1,728 hold
                                buffers
   Global route                 overflow 0, WNS +13.6 ps, 200 hold buffers,
                                56%; 13 minutes
   Detailed route               iterations 27,462, 3,211, 2,099, 50, 7, 7,
                                0; 32 minutes on 8 threads, 15.0 GB
   Final report (one SPEF)      WNS +17.3 ps, TNS 0
   ===========================  ==========================================

The command's last line::

   SIGNOFF OPEN scanner_lane (not signed off): 24 passed; open: size, rtl, clocks;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. table:: Lane sign-off against R25

   ====================  =====================  ================================
   Item                  R25 (3b3099c)          R27 (5432b42)
   ====================  =====================  ================================
   Setup, worst          -8.0 ps (4 endpoints)  +17.3 ps (SS, SRAM to copier)
   Hold, worst           +6.4 ps                +5.6 ps (FF)
   Data slew misses      35, worst 175.8 ps     0, worst 135.4 ps
   IR drop VDD / VSS     1.45% / 1.43%          0.357% / 0.329%
   Clock slew at TT      passed                 3 of 14,936 pins at 62.8 ps
                                                against 60 ps
   Power, workload       55.2 mW                55.2 mW
   rtl                   1,008 registers        1,008 registers and 296 of 573
                                                SRAM inputs differ
   size                  79,751 cells           79,751 cells
   ====================  =====================  ================================

A first whole run of the same lane ran with R25's pending rows still in
``signoff/pending``, and failed slack, electrical and IR only because
nothing failed under those rows. The rows were removed, the clock slew row
was added, and the run above is the second.

The worst of the three clock pins over 60 ps at TT,
``front.builder.write_low[21]``, is one of 21 sinks of a BUFx12 leaf buffer
of the root's register tree (``clkbuf_leaf_260_core_clk_root_regs``). The
flow's repair leaves clock nets alone. A repair round
on the routed database (a script outside the flow, tried once on R25's
lane) repaired setup and data slew, but it routes every net again (63
minutes) and does not touch clock nets, so it is not part of the flow.

Top
---

.. table:: Top stages (SS, flow mode, the flow's own reports)

   ===========================  ==========================================
   Stage                        Figures
   ===========================  ==========================================
   Placement                    WNS -21.1 ps, TNS -48.1 ps, 78%
   Tree and repair              WNS +15.8 ps, hold +9.9 ps, 1,838 hold
                                buffers; 74 trim buffers, top groups at
                                1,013.5 to 1,052.7 ps against 1,030.7
   Global route                 overflow 0 after 11 rounds of extra
                                iterations, WNS +16.4 ps, 297 hold
                                buffers; 54 minutes
   Detailed route               iterations 14,857, 1,477, 724, 17, 0;
                                26 minutes on 8 threads, 9.6 GB
   Final report (one SPEF)      WNS +26.7 ps, TNS 0
   ===========================  ==========================================

A first whole run of ``signoff`` on this top was stopped by the kernel's
out-of-memory killer beside a four-state simulation and flat timing. Its
items up to then showed two faults of the flow. The top's clock script
names each buffer and its output net alike, so 126 clock nets read as
unextracted (parasitics) and Yosys declined the netlist (gatesim). The
final stage now renames those nets (``flow/route_final.tcl``)::

   [INFO FLW-0961] route_final.tcl: 126 nets renamed apart from their instances

and only the final stage ran again (the lane's final stage too, since the
top's final stage takes in its GDS; its database came out the same, its
GDS differs in the stream's time stamps). The second whole run is the
top's record.

.. table:: Top sign-off items that fail (second whole run)

   ===========  ================================================================
   Item         The command's line
   ===========  ================================================================
   slack        hold/func/FF -6.3 ps, ``scheduler.frontier_mask[2]`` to
                ``scheduler.span_next[26]`` (SI); 12 of 19,366 endpoints
   electrical   slew at SS: 8 pins over, worst ``place40377/A`` 163.9 ps
   clocks       slew at TT 91.1 ps (at most 60), ``feed_credit[2]`` CLK; 1 of
                8,689 pins
   crossings    3,158 crossings with no [[crossing]] entry
   drc          M4.W.3: 2,718 markers; M6.W.3: 14 markers
   levels       scanner_lane: no run of its own has judged this GDS
   ===========  ================================================================

Passed in the same run: lock, size, design, structure, placement, equiv,
grid, parasitics, corners, coverage, macros, bench, constrained,
exceptions, sdc, power, gatesim, ir (0.32% and 0.31%, fed over the top's
M9 pin shapes, since the configuration gives no bump map), routing, rtl,
lvs (traced) and mutants (27 of 30 and 18 of 20). The command's last
line::

   SIGNOFF FAIL deflate_scanner (not signed off): 23 passed; failed: crossings, drc,
   slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The drc item (79 minutes, 706 of the die's 3,528 windows) found 2,718
markers of M4.W.3 and 14 of M6.W.3 (a vertical width that is an even
multiple of the minimum), the first at (136.54, 14.88) um; their cause has
not been traced. The levels item failed because the top's final stage
streamed the lane's GDS again after the lane's run (the database is the
same, the stream's time stamps are not), so no lane run has judged this GDS.

The crossings configuration listed only the reset inputs. The reset-carry
and FIFO pointer synchronisers, the FIFO words (qualified by the pointers)
and the scan data inputs (static in functional mode) were then listed in
``signoff/deflate_scanner.toml``, and a run of that item alone passed::

   PASS  crossings    7 of 7 items passed, 48 s

Project checks on the final databases
-------------------------------------

The table below gives the project's own checks, run on the final databases
of this build.

.. table:: Project checks (R27)

   =====================  =======================================================
   Check                  Result
   =====================  =======================================================
   checks-slvt            lane 0.43%, top 0.38% of cells (limit 32%): pass
   checks-figures         lane 182.016 um square, 55.2%; top 2:1, channels
                          11.904 um, spine 54.144 um, west column 60.672 um: pass
   checks-scan            72 chains, 128,177 flops through the top's and the
                          lane's final netlists: pass
   checks-xprop           lane 9 of 9, top 2 of 2 control outputs known after
                          reset (final netlists, Icarus): pass
   checks-trunk           lane 24 of 116, top 38 of 232 trunk nets with
                          segments off the trunk layers: fail
   checks-flat            setup passes (SS +7.9 ps); core skew 108.5 ps (SS,
                          func) and 102.8 ps (SS, shift) against 100 ps; hold
                          -13.1 ps at FF, func: fail
   checks-power           not run (see below): fail
   =====================  =======================================================

In the flat run the latest core clock arrives at the lanes' literal table
SRAM clock pins (946.9 ps at SS) and the earliest at a top register
(``summary_first[45]``, 838.4 ps). The top's lane taps cross the spine on M5 (three)
and M3 (one) instead of M7, and several top and lane trunk nets have
segments of 1 to 27 um on lower layers. The idle-to-load power ratio did
not run. The gate-level build of the whole top took about 15 GB and was
killed for memory beside the other runs, and a build with the lanes as
hierarchical blocks, which stays small, stops in Verilator's SAIF writer
(an assertion in ``verilated_saif_c.cpp``).

Not run
-------

``make signoff`` as one command. Its parts ran one by one in the clean
clone: the level targets, both ``signoff`` runs and the project checks.
The repair round on the routed database (tried once on R25's lane outside
the flow) is not part of the flow.
