.. ----------------------------------------------------------------------------
.. R29_lane_rebuild.rst  Lane rebuilt, top grid and supply abstract
.. ----------------------------------------------------------------------------

==============================================
R29 Lane Rebuilt, Top Grid and Supply Abstract
==============================================

R29 rebuilt the lane from synthesis to GDS and views with ``make
scanner_lane-views`` in a clone of commit 04c6098, and wrote its views with
``flow/abstract.tcl`` of commit 4e33af4 (the lane's inputs are the same in
both). The lane's ``signoff`` run and checks then ran with ``make
signoff-command-scanner_lane`` and ``make signoff-checks-scanner_lane`` at
commit a030664, the recipes of ``make signoff``. The top's flow on this lane
started at commit 4ec56f7.

Changes behind the run
----------------------

- Lane rows end 1.2 um from an SRAM above or below them (1.0 before). In
  R28 the row under the distance table kept its top rail 1.068 um below the
  SRAM, inside the north SRAM grid's halo of 1 um where the lane's M5
  straps stop, so that rail had no via over the table's width and was fed
  from its east end only. The SRAM clock buffer in that row read 1.65% of
  VSS drop. The tapcell log of this run::

     Halo Around Macro : 3.0 1.2
     [INFO ODB-0303] The initial 670 rows (2244500 sites) were cut with 9 shapes for a total of 990 rows (1799117 sites).

- The north SRAM grid's M4-M5 vias have at most two cuts (commit 284f537),
  and each SRAM clock buffer stands beside the leaf driver that feeds it.
- The lane's LEF gives each M6 supply strap as pieces of 10.8 um centred on
  the top's M7 pairs (see below).

Lane
----

.. table:: Lane stages (SS, flow mode, the flow's own reports)

   ===========================  ==========================================
   Stage                        Figures
   ===========================  ==========================================
   Placement                    WNS -12.0 ps, TNS -58.1 ps
   Tree and repair              WNS +14.8 ps, hold +9.6 ps, 2,534 hold
                                buffers; skew 119.3 ps with the SRAM
                                clock pins (SS)
   Global route                 overflow 0, WNS +15.4 ps; 15 minutes
   Detailed route               violations 27,137, 3,087, 1,883, 29, 0;
                                40 minutes on 8 threads, 14.9 GB
   Final report (one SPEF)      WNS +24.1 ps, 56% utilization
   ===========================  ==========================================

The lane's whole run ended::

   SIGNOFF OPEN scanner_lane (not signed off): 25 passed; open: size, rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. table:: Lane sign-off against R28

   ====================  ============================  ================================
   Item                  R28 (017d6c9)                 R29 (04c6098)
   ====================  ============================  ================================
   Setup, worst          +16.8 ps                      +24.1 ps (SS)
   Hold, worst           +5.3 ps                       +5.1 ps (FF)
   Clock slew at TT      0 over, worst 27.0 ps         0 over, worst 25.2 ps
   IR drop VDD / VSS     0.327% / 1.65%                0.413% / 0.415%
   Mutants               30 of 30, 19 of 20            30 of 30, 19 of 20
   Coverage              98.6%, 96.9%                  98.6%, 96.9%
   Power, workload       55.8 mW                       55.9 mW
   drc                   pass (73 of 361 windows)      pass (73 of 361 windows)
   size, rtl             open                          open, unchanged
   ====================  ============================  ================================

The worst drop is now at the distance table itself::

   pass drop/VDD: 0.41333 % (at most 0.5), 2.6 mV at front.builder.distance_table.memory (117.667, 178.56)
   pass drop/VSS: 0.4146 % (at most 0.5), 2.61 mV at front.builder.distance_table.memory (117.667, 178.176)

The deck's M4.W.3 and M6.W.3 rules, run alone on the whole lane GDS
(KLayout, the probe that found the north grid's vias in R28), found no
marker.

.. table:: Lane checks (R29)

   =================  ====================================================
   Check              Result
   =================  ====================================================
   checks-slvt        0.48% of cells: pass
   checks-figures     square, 55.5%: pass
   checks-scan        8 chains of 1,867 flops: pass
   checks-xprop       9 of 9 control outputs known after reset: pass
   checks-trunk       25 of 117 trunk nets with segments off M5 and M6:
                      fail
   =================  ====================================================

Top supply and bumps
--------------------

R28's top read 2.64% of VDD drop and 2.72% of VSS drop at the lanes. The
item's currents showed where: each lane's 55.8 mW entered its M6 supply
straps at one point, the middle of each strap, and ran 3.6 um along the M6
strap to the nearest M7 via::

   M6,535.9120,242.6130,M6,539.5020,242.6130,2.111e-03
   M6,535.9120,302.0130,M6,539.5020,302.0130,2.062e-03

So the drop analysis draws a block's current at the middle of each of its
pin shapes. R27's top read 0.32% with the same grid because its lanes drew
no current: its power item counted 11.8 mW for the whole top (R28: 458.7
mW, of which 55.8 mW for each lane from the lane's own run). The drop was
estimated with the item's method (the
same layer resistances, the lanes' power alone, pdngen on R28's top
floorplan) for each change before it went into the flow:

.. table:: Top drop estimates, VDD (lanes' power only, R28 floorplan)

   ====================================================  ==============  ==========
   Grid                                                  Fed over M9     Bumps
   ====================================================  ==============  ==========
   R28: M7 10.8 um, M8 and M9 20 um                      2.61%           3.79%
   M7 pair astride the lane's middle, M8 10 um           1.36%           2.12%
   As above, M9 10 um                                    1.17%           1.73%
   As above, M7 5.4 um over the lanes                    0.93%           1.53%
   M7 astride, M8 and M9 10 um, lane pins in pieces      -               0.21%
   ====================================================  ==============  ==========

The top now has M8 and M9 pairs every 10 um and an M7 pair astride each
lane's middle (commit 87b162a), and the lane's LEF gives every supply strap
as 17 pieces of 10.8 um, each centred on one of those M7 pairs (commit
4e33af4). The metal is unchanged; the pieces let the analysis draw the
lane's current along its straps, as the lane draws it. The plan feeds the
mesh from bumps on a 40 um pitch per rail, which the top's configuration
did not give. ``flow/bumps.py`` now writes them into
``signoff/deflate_scanner.bumps.toml``: 16 um pads, each centred between
two M9 straps of its rail, with a feed point every 4 um along both
(commit 2ef513c).

The same estimate on R29's top after the tree (``4_cts.odb``, its real grid
and the R29 lane's LEF), fed at the committed bump points, reads 0.18% on
VDD and 0.22% on VSS, with the lanes' 55.9 mW each and the top's own cells
left out. That is an estimate of the project's, not the ``signoff`` item.

Top gate copies
---------------

R28's top clocks item read 99.8 ps of clock slew at TT (2 of 8,689 pins)
on a leaf of the decoder gate's third copy, whose 13 registers spanned
213 to 361 um along the spine. gates.tcl had merged small groups of the
lanes' credit registers into their neighbours whatever the distance. A
small group now joins its neighbour only within two group widths (80 um,
commit 4ec56f7); the top's run gave 43 copies where R28 had 41.

Top
---

The top's flow on this lane ran at commit 4ec56f7: global route without
overflow after 1 h 57 min (WNS +15.1 ps), detailed route to 0 violations
in 31 minutes, final report WNS +13.0 ps, 79% utilization, 8,831 hold
buffers at the tree step. Its lane views still have the 0.128 um clock pin.
The top's whole ``signoff`` run (``signoff run signoff/deflate_scanner.toml
--record``, with the lane's R29 report under ``build/signoff``) ended::

   SIGNOFF OPEN deflate_scanner (not signed off): 27 passed; open: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Top sign-off against R28

   ====================  ==================================  ==================================
   Item                  R28 (017d6c9)                       R29 (4ec56f7, R29's lane)
   ====================  ==================================  ==================================
   Setup, worst          +6.8 ps                             +13.0 ps (SS, func, feed_data[60])
   Hold, worst           +7.9 ps                             +0.02 ps (FF, scheduler span)
   Clock slew at TT      99.8 ps on 2 pins: fail             32.7 ps, 0 of 8,689 pins over
   IR drop VDD / VSS     2.64% / 2.72%: fail                 0.344% / 0.324%: pass
   drc                   M4.W.3 2,601, M6.W.3 16             M6.W.3 16 (the lanes' clock pins)
   levels                lane run FAIL                       lane run OPEN
   Mutants               pass                                pass (2 of 2 items)
   Power                 458.7 mW                            459.1 mW
   ====================  ==================================  ==================================

The drop items::

   pass drop/VDD: 0.34381 % (at most 1.5), 2.17 mV at clkbuf_2_0__f_core_clk_top_net (165.294, 207.09)
   pass drop/VSS: 0.32365 % (at most 1.5), 2.04 mV at clkbuf_3_4__f_stitcher.clk_part5 (386.802, 224.64)

So the 10 um mesh, the lane's supply pins in pieces and the bump feed points
bring the top's drop from 2.7% to 0.34%, close to the own estimate of 0.22%
(which left the top's own cells out). The bounded gate copy groups bring the
worst clock slew at TT from 99.8 ps to 32.7 ps. M4.W.3 is gone with the
lane's two-cut vias. The 16 M6.W.3 markers stand at the lanes' 0.128 um
clock pins, which commit 365fcde widens to 0.160 um; that lane has not been
built into a top. The hold margin at FF is 0.02 ps on one scheduler path, a
figure that a later rebuild may lose.

What was not run or not finished
--------------------------------

- The top's checks (flat timing, power ratio, trunk and the rest) were not
  run on R29's top; R28's stand.
- A lane with the 0.160 um clock pin (commit fdfb792) was built to views in
  a separate build folder and has not been judged.
