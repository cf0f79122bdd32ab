.. ----------------------------------------------------------------------------
.. R25_lane_signoff.rst  Lane routed to GDS and the first whole sign-off run
.. ----------------------------------------------------------------------------

=====================================
R25 Lane to GDS, Whole Sign-off Run
=====================================

The lane of commit 3b3099c (RTL of ffe5446; port buffers, gates beside the
clock pin, root and gate buffers, trunk rule by spacing, SRAM stacks 0.96 um
apart) was built in ``build/`` from synthesis through the stages of
``flow/backend.mk`` to GDS and views, and ``signoff`` then ran whole on it
with ``--record``.

Flow figures
------------

.. table:: Lane stages (SS, flow mode; the flow's own reports)

   ===========================  ==========================================
   Stage                        Figures
   ===========================  ==========================================
   Placement                    WNS -20.3 ps, TNS -103.5 ps, 54%
   Clock tree, repair           WNS +0.6 ps, hold +9.5 ps, 2,285 hold buffers
   Global route                 overflow 0, WNS -0.1 ps, 149 hold buffers, 56%
   Detailed route               iterations: 27,241, ..., 43, 12, 12, 0
   Final report (one SPEF)      WNS -8.0 ps, TNS -29.5 ps
   ===========================  ==========================================

The tree's insertion at SS was 279 to 383 ps (registers and SRAMs). The
detailed route ended with no violation: the SRAM stack gap removed the four
spacing violations at the SRAM joins of R24.

Sign-off
--------

The command's last line::

   SIGNOFF FAIL scanner_lane (not signed off): 22 passed; failed: size, rtl, ir, slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. table:: Failing items

   ==========  ==================================================================
   Item        The command's line
   ==========  ==================================================================
   size        79,751 cells (at most 78,000), buffers and ties aside
   slack       setup/func/SS -8.0 ps, fakeram rd_out[46] of way 2 to
               ``back.copier.buffer_data[2][54]``; 4 of 30,429 endpoints,
               29.5 ps in all
   electrical  slew at SS: 35 pins over, worst 175.8 ps (limit 150), on
               ordinary signal nets after routing
   ir          VDD 1.45%, VSS 1.43% (limit 0.5%), 9.1 mV at the 64x28 SRAM
   rtl         1,008 of 13,924 registers differ from the RTL; 1,012 RTL and
               1,018 netlist registers have no partner
   ==========  ==================================================================

Passed: lock, placement, structure, design, grid, equiv, crossings,
parasitics, lvs (traced: the kit has no deck), corners, bench, coverage,
macros, power (55.2 mW), routing, exceptions, constrained, clocks, sdc,
gatesim, drc (73 of 361 windows, as the command samples them) and mutants.
Hold passed at every corner (+6.4 ps). ``runs/signoff.csv`` holds the
recorded figures.

Diagnosis
---------

- Slack and electrical: routing adds wire that the global-route estimates did
  not see. An ECO round on the routed database (``flow/eco.tcl``) was
  written for these; with the routed lane's extracted parasitics read back
  it reproduced the command's figures exactly (-8.0 ps, -29.5 ps, 35 slew
  misses). Its ``repair_design`` then found only one of the 35 slew misses,
  since the resizer takes no parasitics from a SPEF (EST-0027) and fell back
  to wire-load estimates.
- IR: the 64x28 SRAM's current passes through 16 crossings of its M4 rails
  with two M5 straps (about 5.9 ohm each), and cells at the row ends beside
  the east literal table and the east column hang on 5 um of M1 and M2 rail
  because no M5 strap lands in those rows. A trial grid with M5 straps over
  the north SRAMs at 1.35 um pitch and a strap pair at each such row end read
  0.33% on both rails by the command's own method on a copy of this
  database (estimate; not in the flow yet, since one of the pairs crosses the
  south pin span on M5).
- RTL: the unmatched registers are the backref queue's ``stage_distance``
  array (915), which synthesis turns into a memory and maps to flip-flops
  under other word indices, the copier's ``last`` word (64), which an
  optimization after the flow's renaming rebuilds under generated names, and
  a few re-encoded state registers. The same check passed on the synthesized
  netlist of today's RTL in a trial (12 registers without a partner, none
  failing), so the final netlist's repair makes the unnamed registers
  undecidable for the checker. The synthesized and final netlists are
  equivalent (equiv passed).
- Size: the lane holds 14,936 flip-flops against the plan's 5,100 of storage
  (design review row DR-13); the count is 2.2% over the size check.
