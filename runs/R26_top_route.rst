.. ----------------------------------------------------------------------------
.. R26_top_route.rst  Top clock tree from the spine centre, routes, GDS
.. ----------------------------------------------------------------------------

==============================
R26 Top Tree, Route and Layout
==============================

The top of commit 660660a was floorplanned and placed again on lane views
written from the R25 lane's tree database (``ABSTRACT_STAGE=4_cts``, so
that each lane's clock pin carries its insertion of 281 to 353 ps at SS), and
taken through the tree, global routing and detailed routing with the clock
scripts of this record's commit. Detailed routing and the final steps were
called as ORFS steps directly, because the stage stamps had moved on when
the lane's final views were written.

Clock structure
---------------

- ``flow/deflate_scanner/gates.tcl`` (after global placement) splits each of
  the six top clock gates' registers along x into groups of at most 40 um
  and 240 registers, and gives each group after the first a copy of the
  gate on the same CLK, ENA and SE nets, at the group's centre::

     [INFO FLW-0944] gates.tcl: 42 copies added to 6 clock gates

- ``flow/deflate_scanner/clock.tcl`` (before the tree) runs the core clock
  from the west pin to a root at the spine centre on repeaters at most 60 um
  apart, builds a symmetric branch on the spine to one tap per lane pin
  column, and a second branch to every gate and group buffer; it builds the
  trees of the listed nets itself and then delays the top branch so that
  the top's registers land at the lanes' pin arrival plus their views'
  insertion::

     [INFO FLW-0952] clock.tcl: core_clk insertion 332.8 ps, 12 shared and 3 lane delay buffers of 26.9 ps
     [INFO FLW-0953] clock.tcl: core_clk groups at 1088.0 to 1113.8 ps against 1100.6
     [INFO FLW-0956] clock.tcl: 105 trim buffers

Results
-------

.. table:: Top stages (SS, flow mode, the flow's own reports)

   ===========================  ==========================================
   Stage                        Figures
   ===========================  ==========================================
   Tree and repair              top registers at 929 to 1,122 ps (193 ps
                                skew among them), lane pins at 662 ps;
                                setup WNS -135.9 ps; 1,766 hold buffers
   Global route                 overflow 0 after 30 extra iterations;
                                setup WNS -91.4 ps on 4 endpoints, all at
                                gate copies' enables; 284 hold buffers
   Detailed route               iterations 14,544, 1,381, 637, 3, 0;
                                30 minutes on 6 threads, 796 mm of wire
   ===========================  ==========================================

With the lanes' registers at their pins' 662 ps plus 281 to 353 ps, the
core clock's arrivals across the hierarchy spread from about 929 to 1,122 ps
at the top's registers and 943 to 1,015 ps in the lanes: about 193 ps
against the 100 ps limit (estimate from placement parasitics and the lanes'
views; the flat timing check has not run). The first tree of R16 gave
about 476 ps. The gate copies make each unit's enable travel along the
spine to its copies, and those enables are now the top's worst setup
paths. A trial of these scripts outside the flow, on the R23 placement, had
estimated 75 ps; the flow's placement repair and the tree stage's own
repair moved the registers apart again.

The final steps (fill, final report with one SPEF, GDS merge with the R25
lane's GDS) then ran; the final report read::

   wns max -58.86
   tns max -213.96
   core_clk period_min = 1234.85 fmax = 809.81
   fabric_clk period_min = 979.42 fmax = 1021.01

``runs/images/top_final.png`` is drawn from that GDS. A whole ``signoff``
run of the top was started on it at the end of the session; its result is
not part of this record. Not run: the top's hand-off views and the project's
checks on its layout.
