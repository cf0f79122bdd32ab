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
