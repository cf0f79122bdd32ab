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

The top's ``signoff`` run and its checks had not ended when ``make
signoff`` was stopped for the session's landing. They were run again in a
later session, by hand with the recipes' own commands, on the same
databases in the same clone (``signoff run signoff/deflate_scanner.toml
--record -j 4``, with the pending list of commit 693fac9, and ``make
checks-NAME-deflate_scanner`` for each check).

Top sign-off
------------

The top's whole run ended::

   SIGNOFF FAIL deflate_scanner (not signed off): 25 passed; failed: ir; open: drc, clocks, levels;
   not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Top sign-off (R28)

   ===========  ================================================================
   Item         Result
   ===========  ================================================================
   slack        pass (30 of 30): setup +6.8 ps, hold +7.9 ps
   electrical   pass, no slew or capacitance miss
   clocks       open: 99.8 ps of clock slew at TT (at most 60) on 2 of 8,689
                pins, ``feed_credit[5]`` CLK
   ir           fail: 2.64% (VDD) and 2.72% (VSS) against 1.5%, at the lanes
   drc          open: M4.W.3, 2,601 markers, and M6.W.3, 16 markers, in 706 of
                the die's 3,528 windows (11,804 s)
   levels       open: the lane's R28 run failed (ir)
   mutants      pass; bench, coverage, gatesim, lvs, rtl, routing, power,
                crossings, equiv and the rest pass
   ===========  ================================================================

The drc item's markers lie in two places::

   M6.W.3 539.436 236.16 539.436 236.288
   M6.W.3 539.628 236.16 539.628 236.288

M4.W.3 is the lane's north SRAM grid vias, as traced above. M6.W.3 is each
lane's ``core_clk`` pin, 0.192 x 0.128 um: 0.128 um is four times the M6
width. The rule run alone on the GDS had not shown it, and why is not
traced. The pin is now 0.160 um high, a width of M6's table (commit 365fcde).

The clock slew miss is on a leaf of the decoder gate's third copy, whose
13 registers span 213 to 361 um of the spine: the gate copy script had
merged small groups of the lanes' credit registers into their neighbours
whatever the distance (fixed in commit 4ec56f7). The IR item draws each
lane's 55.8 mW at the middle of each of its whole M6 supply straps; R27's
power item had counted no lane power (11.8 mW for the whole top, against
R28's 458.7 mW). The R29 record gives the estimates and the changes.

Top checks
----------

.. table:: Top checks (R28)

   =================  ====================================================
   Check              Result
   =================  ====================================================
   checks-power       fail: idle standard-cell power 83.07% of the
                      workload's (220 mW against 265 mW at SS, limit 15%)
   checks-flat        fail: setup at SS (func) -36.9 ps, hold at FF (func)
                      -0.8 ps; core skew 92.1 ps (SS, func), 88.0 ps (SS,
                      shift), 53.1 and 46.2 ps at FF, all within 100 ps
   checks-slvt        1.69% of cells: pass
   checks-figures     2:1, 11.904 um channels, 54.144 um spine: pass
   checks-scan        72 chains of 577 to 1,867 flops: pass
   checks-xprop       2 of 2 control outputs known after reset: pass
   checks-trunk       41 of 228 trunk nets with segments off M6 and M7,
                      the four lane taps among them (up to 27.6 um on M5
                      or M3): fail
   =================  ====================================================

The power ratio's table::

   group              load (W)     idle (W)
   Sequential       1.2200e-01   1.1300e-01
   Combinational    6.7700e-02   3.8800e-02
   Clock            7.5500e-02   6.8500e-02
   POWER FAIL  idle standard-cell power is 83.07% of the workload's (limit 15%)

With no stream the flip-flops are still clocked: the lane's front and back
unit groups run on the root clock, since neither has an idle state that
covers its pipeline and pin registers (the lane's RTL says so at its clock
gates). Meeting the target needs that idle state and gates for both groups,
an RTL change after the freeze. The activity runs reused the gate-level
bench that this run's check had built before the session ended (its input
stamp written by hand from the same netlists); the runs had never started
before, since the bench was called by a path relative to another folder
(fixed in commit ee0338f). The idle file closed 226 ps after its window's
mark, at the next core clock edge, which the check now allows up to one core
period.

The flat setup miss runs from the top's ``feed_data`` registers, clocked
through the decoder gate copies at 1,012 ps, across the spine to a lane's
``front.feed.input_data`` registers, clocked at 844 ps; the lane's views
time the same path without a miss. The skew item takes the latencies
without derates, so it reads that launch register below the latest pin
(954.0 ps).

What was not run or not finished
--------------------------------

- Commit 284f537 (the lane's north grid vias and SRAM clock buffers) ran
  whole in R29.
