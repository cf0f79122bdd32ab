.. ----------------------------------------------------------------------------
.. runs.rst  Table of runs
.. ----------------------------------------------------------------------------

==============
Deflate Runs
==============

Each row is one run of the flow or of ``signoff`` that decided something. The
records beside this file give the tool's own lines, the diagnosis and the fix.
Timing is at SS with the long-life derates, ideal clocks and placement
parasitics unless a row says otherwise. A dash marks a figure that the run's
stage does not give.

.. table:: Runs

   ===  =====  =======  ================  =====================  ==========  ====  ========  ===  ===================
   Run  Level  Commit   Stage reached     WNS, ps                TNS, ps     Hold  Overflow  DRC  Area
   ===  =====  =======  ================  =====================  ==========  ====  ========  ===  ===================
   R1   lane   f358e69  synthesis         -                      -           -     -         -    111,780 cells
   R3   lane   a1178e3  placement         -10.6 (7,496 untimed)  -11.2       -     -         -    87,048 cells, 50.0%
   R4   top    a1178e3  placement         -848 core, fabric met  -343,610    -     -         -    41,641 cells, 79%
   R5   lane   7cf2710  placement         -968                   -1,070,414  -     -         -    86,871 cells, 50.0%
   R6   both   94370d9  signoff function  -                      -           -     -         -    -
   R7   lane   7f512b8  placement         -272.6                 -17,996     -     -         -    86,509 cells, 50.0%
   R8   top    618a421  placement         -295 (func mode)       -           -     -         -    on 886 x 443 um
   R9   lane   618a421  placement (CI)    -596.8                 -           -     -         -    182 um, 51.1%
   ===  =====  =======  ================  =====================  ==========  ====  ========  ===  ===================

R6 ran ``signoff run --only lock,design,bench,coverage,mutants`` at both
levels: the lane passed every item (98.5% of lines, 97.3% of branches, 29 of
30 and 19 of 20 mutants), the top passed lock, design, bench and coverage
(96.2%, 94.7%) and caught 23 of 30 mutants against 26 needed, and 16 of 20
control mutants. The workload run printed 16.00 bytes a cycle.

R8 is described in the record of R4. R9 used CI's settings (global
placement without the timing-driven passes) on the resized 182.016 um lane,
and its floorplan check passed.

Not run yet at any level: scan insertion, clock tree, global and detailed
routing, GDS, hold at FF, power, IR drop and a whole ``signoff`` run.
