.. ----------------------------------------------------------------------------
.. R28_make_signoff.rst  make signoff from a clean clone, both levels
.. ----------------------------------------------------------------------------

==========================================
R28 make signoff From a Clean Clone
==========================================

``make signoff`` ran in a clean clone of commit 017d6c9 with an empty build
folder on a new machine. The lane's stages had been built by ``make
scanner_lane-views`` in the same clone a few commits earlier (the lane's
inputs did not change in between, so the content stamps found every lane
stage current), and a run of the lane's clocks, slack and electrical items
alone decided the lane's pending rows before the whole run. ``make signoff``
then built the top from synthesis to GDS, ran ``signoff`` whole on the lane
beside the top's flow and on the top after it, and ran the project's checks
on the final databases.

Changes behind the run
----------------------

- Lane clock leaves hold at most 16 registers within 30 um (20 and 40
  before). R27's lane had three clock pins at 62.8 ps at TT on a leaf of 21
  sinks.
- Every lane SRAM clock pin gets a leaf buffer of its own, fed like the
  nearest leaf buffer. Before, a pin within 20 um of a leaf driver joined
  that leaf, and the tree report of this run's first tree put two SRAM pins
  on one leaf of 16 registers, 117 ps after the earliest register::

     281.57         network latency dfa.position[4]$_SDFFE_PP0P_/CLK
            398.93 network latency front.builder.literal_low_table.memory/clk

  With the change the same report read 110.45 ps (the latest pin being a
  window bank SRAM at 392.02 ps).
- The top's repair after the tree and at global route aims at 40% slew and
  20% capacitance margin and 20 ps of hold margin (the lane keeps 20%, 10%
  and 10 ps). R27's top had 8 slew misses up to 163.9 ps and 12 hold misses
  of up to 6.3 ps at FF.
- The top's clock script names each net apart from its buffer at the
  source (``_net``), and the top's GDS merge reads a copy of the lane's
  layout whose via cells carry the lane's name (``flow/gds_unique.py``).
- ``make signoff`` runs the lane's command and checks beside the top's flow
  and the top's checks beside its command, and prints a status line for
  each.

Lane
----

.. table:: Lane stages (SS, flow mode, the flow's own reports)

   ===========================  ==========================================
   Stage                        Figures
   ===========================  ==========================================
   Placement                    WNS -13.9 ps, TNS -36.9 ps, 54.2%
   Tree and repair              WNS +15.2 ps, hold +2.8 ps, 2,320 hold
                                buffers; skew 110.5 ps (SS, with the SRAM
                                clock pins)
   Global route                 overflow 0, WNS +12.5 ps, hold +10.0 ps,
                                180 hold buffers, 55.7%; 16 minutes
   Detailed route               violations 27,388, 3,278, 2,025, 30, 2, 2,
                                0; 45 minutes on 8 threads, 15.1 GB
   Final report (one SPEF)      WNS +16.8 ps, TNS 0, hold +3.5 ps
   ===========================  ==========================================

The lane's whole run ended::

   SIGNOFF FAIL scanner_lane (not signed off): 24 passed; failed: ir; open: size, rtl;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. table:: Lane sign-off against R27

   ====================  ============================  ================================
   Item                  R27 (5432b42)                 R28 (017d6c9)
   ====================  ============================  ================================
   Setup, worst          +17.3 ps                      +16.8 ps (SS)
   Hold, worst           +5.6 ps                       +5.3 ps (FF)
   Data slew misses      0, worst 135.4 ps             0, worst 145.5 ps
   Clock slew at TT      3 of 14,936 pins at 62.8 ps   0 over, worst 27.0 ps
   IR drop VDD / VSS     0.357% / 0.329%               0.327% / 1.65%
   Mutants               29 of 30, 19 of 20            30 of 30, 19 of 20
   Coverage              98.6%, 96.9%                  98.6%, 96.9%
   Power, workload       55.2 mW                       55.8 mW
   size, rtl             open                          open, unchanged
   ====================  ============================  ================================

The IR item failed on one cell::

   fail drop/VSS: 1.6483 % (at most 0.5), 10.4 mV at clkbuf_macro_front_builder_distance_table_memory (110.808, 174.42)

That is the 64x28 SRAM's own clock buffer, which the tree step placed at the
SRAM's pin. Legalization put it in the row piece that starts at 109.4 um
under the SRAM (``ROW_643_3``), 1 um from its west end, where the rails are
fed from far away. R27's lane had this SRAM on a register leaf, so the
buffer is new in R28. The buffer now stands beside the leaf buffer that
feeds it, among the registers (commit 284f537, not yet run whole).

The drc item ran on 73 of the lane's 361 windows. A run of the deck's
M4.W.3 and M6.W.3 rules alone on the whole lane GDS (KLayout, 33 s) found
M4.W.3 in one via cell, ``VIA45_1_5_58_58``, which the north SRAM grid puts
on every crossing of its 0.312 um M5 straps with the SRAMs' M4 rails. pdngen
draws that via's M4 pad as the whole crossing, 0.312 x 0.096 um, and 0.096
um is four times the M4 width. The windows drawn missed those vias in this
run and in R27, and the top's drc found them inside the lanes in R27. A
trial of pdngen on the floorplan showed that with at most two cuts a
crossing (``-max_columns 2``) the via's pad is 0.024 um high, as on the
lane's other straps; three or four cuts still draw the whole crossing. The
change is in commit 284f537. The lane's and the top's vias of one name were
compared on the floorplans and are alike, so the renamed via cells of the
GDS merge are a guard, not the fix.

The lane's checks ran beside the top's flow:

.. table:: Lane checks (R28)

   =================  ====================================================
   Check              Result
   =================  ====================================================
   checks-slvt        0.39% of cells: pass
   checks-figures     square, 55.4%: pass
   checks-scan        8 chains of 1,867 flops: pass
   checks-xprop       9 of 9 control outputs known after reset: pass
   checks-trunk       29 of 116 trunk nets with segments off M5 and M6,
                      up to 4.1 um: fail
   =================  ====================================================

Top
---

.. table:: Top stages (SS, flow mode, the flow's own reports)

   ===========================  ==========================================
   Stage                        Figures
   ===========================  ==========================================
   Placement                    WNS -31.6 ps, TNS -85.6 ps, 78%
   Tree and repair              WNS +16.7 ps, hold +19.7 ps, 8,866 hold
                                buffers; 69 trim buffers, groups at
                                1,010.8 to 1,045.2 ps against 1,027.5
   Global route                 overflow 0 after 9 rounds of extra
                                iterations (41 minutes), WNS +15.1 ps,
                                hold +20.0 ps; repair of 2,660 slew nets
                                took 55 minutes; 107 minutes in all
   Detailed route               violations 14,620, 1,587, 739, 13, 0;
                                33 minutes on 8 threads, 9.9 GB
   Final report (one SPEF)      WNS +6.8 ps, TNS 0, hold +8.2 ps, no slew
                                miss
   ===========================  ==========================================

The wider hold margin took the tree step's hold buffers from 1,838 (R27)
to 8,866, and the wider slew margin made the repair at global route the
longest step of the top's flow. Setup at the final report is 19.9 ps below
R27's.

A run of the deck's M4.W.3 and M6.W.3 rules alone on the whole top GDS
(KLayout, 88 s) found M4.W.3 only in the lane's ``VIA45_1_5_58_58``, in
both lane orientations, and no M6.W.3 marker (R27's drc item had 14).

The top's ``signoff`` run and its checks were still running when this
record was written, so the top has no verdict in R28 yet. The items that
had ended by then:

.. table:: Top sign-off items ended (R28)

   ===========  ================================================================
   Item         Result
   ===========  ================================================================
   size         pass (2 of 2)
   structure    pass; design, equiv, grid, placement, corners, macros pass
   crossings    pass (7 of 7), with the entries added after R27
   bench        pass (16 of 16); the runs took 42 s in all
   coverage     pass
   parasitics   pass; the 126 clock nets of R27 now carry their own names
   slack        no miss at any corner or mode; the item fails only on its
                stale pending row (hold at FF was -6.3 ps in R27)
   electrical   no miss; fails only on its stale pending row (8 slew misses
                in R27)
   ===========  ================================================================

Just before the record was written the top's IR item also ended, and
failed::

   fail drop/VDD: 2.6449 % (at most 1.5), 16.7 mV at lanes[4].scanner (733.422, 91.479)
   fail drop/VSS: 2.7176 % (at most 1.5), 17.1 mV at lanes[2].scanner (539.502, 326.313)

R27's top read 0.32% and 0.31% with the same grid; the cause is not yet
traced. The top's lvs, power, rtl, routing and gatesim items passed.

The rows of slack and electrical were removed afterwards. The drc item
will meet the lane's M4.W.3 vias, and the levels item the lane's failing
run. The power activity's gate-level build of the whole top (Verilator,
about 14 GB) was compiling beside the command.

What was not run or not finished
--------------------------------

- The top's whole ``signoff`` run, its status line and its figures in
  ``runs/signoff.csv``; the top's checks (power ratio, flat timing, SLVT,
  trunk, figures, scan, four-state) on R28's databases.
- Commit 284f537 (the lane's north grid vias and SRAM clock buffers): a
  lane run from its floorplan confirmed the two-cut vias and placed the
  SRAM buffers beside their leaf drivers, with a tree skew of 119.3 ps, and
  was stopped in detailed routing to leave memory to the top's run.
