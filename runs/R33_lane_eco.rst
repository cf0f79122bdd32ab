.. ----------------------------------------------------------------------------
.. R33_lane_eco.rst  Lane tree lead and repair on the routed database
.. ----------------------------------------------------------------------------

==================================================
R33 Lane Tree Lead and Repair on the Routed Lane
==================================================

R33 rebuilds the lane from synthesis with ``make scanner_lane-views
THREADS=8`` in a clean clone (flow inputs of commit d5da1bc), with two
changes for R32's misses: the port registers' branch of the tree ends 60 ps
ahead of the registers' mean arrival, and a repair stage on the routed
database (``flow/eco.tcl``) takes hold, transition and setup misses that
the flow leaves. The top was built on R32's lane views beside it (the R32
rows of the top), since R33's views came too late for a top run in the
same session.

Cause of R32's hold miss
------------------------

The port registers hang on the root clock behind the tree builder's chain
of delay buffers. R32's tree step measured the branch 12.9 ps before the
registers' mean at SS with placement parasitics. After routing, its last
net (``clknet_1_1__leaf_core_clk_root_regs``) carries 229 um of M5 and M6
wire to eleven leaf buffers along the south edge, and the hop to its far
leaf took 75 ps at FF against about 15 ps for a buffer. Sign-off then
found the port registers up to 51 ps after the routed mean at SS and 47 ps
at FF::

     port_skew/func/FF/core_clk pass 0.046896 ns (at most 0.0588), summary.take_q$_SDFF_PN0_/CLK at 0.2922, mean 0.2453

The flow's SDC had taken its port budgets from a reference register that
lay 25 ps before the routed mean at FF, so the flow read the worst hold as
-16.4 ps where sign-off read -12.4 ps. Global route's hold repair had put
up to six BUFx2 on each feed input (12.5 ps each at FF, 33 to 39 ps at
SS), and the setup left at SS (38 ps) allowed no more.

Fixes
-----

.. table:: Changes of R33

   ================================  =============================================
   Change                            Reason
   ================================  =============================================
   ``cts_post.tcl``: the branch's    R32's routing added about 48 ps to the
   mean ends 60 ps before the        branch against its tree-step estimate;
   registers' mean (3 of 12 delay    the lead brings the routed branch near the
   buffers removed; R32: 1)          mean at both corners
   ``flow/eco.tcl``, stage           sign-off's misses are found only on the
   ``LEVEL-route``: extraction,      routed wires; the stage reads the SDC after
   SDC after the parasitics, SLVT    the parasitics, so that the port budgets
   swaps on paths under 10 ps of     count from the routed mean as in sign-off
   setup, delay buffers on inputs    (R32's database: -12.9 ps against sign-off's
   under 5 ps of hold within the     -12.4 ps)
   setup room, a buffer for each
   net or output over 135 ps
   ================================  =============================================

The repair first removed the wires of the changed nets only. On R32's
database the detailed router then reached over a million violations at
30% of its first pass, with and without the other nets' guides, so the
stage removes every wire after its edits and routes again from the global
route's guides, as the flow's own step does. A first start of the stage in
R33 was stopped by the kernel for memory at 80% of that pass (16.3 GB,
beside the top's sign-off and a flat timing run) and was started again.

Lane
----

.. table:: Lane stages (SS, flow mode)

   ===========================  ==========================================
   Stage                        Figures
   ===========================  ==========================================
   Placement                    WNS -13.3 ps (R32: -12.5 ps)
   Tree and repair              root registers 23.1 ps after the mean, 3 of
                                12 delay buffers removed, -48.6 ps after;
                                setup +14.8 ps, hold +9.4 ps, 2,672 hold
                                buffers
   Global route                 overflow 0, setup -69.6 ps (SRAM reads into
                                the copier, from -218 ps before repair),
                                hold -0.6 ps, 640 hold buffers; 22 minutes
   Detailed route               violations 30,084 to 0 in 8 passes;
                                57 minutes beside the top's flow
   Repair (``flow/eco.tcl``)    before: setup +0.6 ps, hold -2.8 ps, 34
                                pins over 150 ps of transition (up to
                                170.4 ps); 3 SLVT swaps, 36 hold buffers,
                                2 net buffers and 2 output buffers; route
                                again 38 minutes (18.2 GB); after: setup
                                -9.0 ps, hold +2.5 ps, no transition miss
   Final stage                  203 SLVT swaps (``flow/eco_flavors.tcl``):
                                setup +9.5 ps, hold +2.5 ps
   ===========================  ==========================================

The repair's own route changed the design's setup by almost 10 ps, so the
SLVT swaps were moved to the final stage, after the last route. Their first
version left -3.6 ps on a path from window bank SRAM 3 into the copier's
``part[7]`` register, whose cells were all SLVT already; the capturing
register then took the SLVT flavor too.

Sign-off
--------

``signoff run signoff/scanner_lane.toml --record -j 5`` ended::

     SIGNOFF FAIL scanner_lane (not signed off): 23 passed; failed: routing, drc, lvs, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Slack and electrical, R32's misses, now pass (setup +9.5 ps at SS, hold
+2.5 ps at FF, worst transition 137.7 ps). Four items fail.

- routing, drc and lvs: 21,824 minimum-area markers (20,134 on M2), 8,280
  corner spacing markers on M2 to M5 and 9 end-of-line and spacing
  markers (routing);
  M2.S.6, M3.S.6 and V1.M2.EN.2 in the deck (drc); 12 M2 shapes of the
  database missing from the GDS (lvs), where the GDS merge logged 13
  warnings ``Joining path (or parts of it) because of short-edged begin or
  end segments (layer M2)``. The cause is the repair stage's extraction,
  which ran after its detailed route and before it wrote the database:
  ``extract_parasitics`` drops the router's patches from the wires in
  memory. On R33's first 3,000 routed nets before the repair::

     before: 5703
     after extraction: 0

  The final stage's SLVT swaps extracted before the final database too.
  The flow's own final report writes its database before extracting.
  Commit 65a7cb7 writes the repair's database before its extraction, and
  the final stage's swaps take the repair stage's SPEF instead of
  extracting; the lane was started again from its detailed route with it
  and had not finished at the time of writing.
- clocks, ``port_skew/func/SS``: ``summary.state_q[2]`` 66.6 ps before the
  mean against 58.8 ps allowed (1 of 431 port registers). The lead moved
  the branch as intended at FF, where hold now passes, but the branch's
  registers spread about 60 ps among themselves, and the summary port
  registers lie at its early end here as they lay at its late end in R32.

.. table:: Lane sign-off, R32 and R33

   ====================  ==================================  ==========================================
   Item                  R32                                 R33
   ====================  ==================================  ==========================================
   slack                 setup -43.9 ps, hold -12.4 ps       passes
   electrical            6 pins up to 153.9 ps               passes
   clocks                passes (port skew 51.2 ps)          port skew 66.6 ps at SS (fails)
   lvs                   passes                              12 M2 shapes missing from the GDS (fails)
   routing               passes                              30,113 markers (fails, see above)
   drc                   passes                              M2.S.6, M3.S.6, V1.M2.EN.2 (fails)
   ir                    0.373%                              0.372% (passes)
   power                 51.2 mW                             51.3 mW
   mutants               28 of 30, 19 of 20                  28 of 30, 19 of 20
   coverage              98.6%, 96.9%                        98.6%, 96.9%
   ====================  ==================================  ==========================================

The project's checks on R33's lane: SLVT 1.14% (pass), floorplan figures
(pass, 54.8% utilization), scan (8 chains of 1,866 to 1,867 flip-flops,
pass), four-state simulation (9 of 9 control outputs known, pass), clock
trunk layers (fail: 43 of 347 trunk nets have segments off M5 and M6, up
to 14.0 um).

Top on R32's lane
-----------------

The top was built at commit 311eeac on R32's lane views with
``make deflate_scanner-final THREADS=6`` (the lane's constraints held at
their R32 content, so that the lane was not built again). Tree step:
setup +16.7 ps and hold +19.9 ps, 8,869 hold buffers. Global route:
overflow 0 after 30 extra passes, setup +15.1 ps, hold +20.0 ps;
repair_design took 38 minutes. Detailed route: 15,086 violations to 0 in
5 passes, 46 minutes. The flow's final report read -8.6 ps on the
``core_rst_n`` input's path delay group (one SPEF, flow mode).

``signoff run signoff/deflate_scanner.toml --record -j 6`` took 2.1
hours and ended::

     SIGNOFF FAIL deflate_scanner (not signed off): 27 passed; failed: electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Slack passes (setup +22.0 ps at SS, hold +7.1 ps at FF), as do clocks
(42.1 ps of clock transition at TT), ir (0.347% and 0.306%), drc, lvs,
routing, gatesim (24 of 24), bench, coverage (96.9%, 94.9%) and mutants
(27 of 30, 19 of 20). Electrical fails on two pins,
``place33196/A`` at 162.8 ps and ``lanes[3].scanner/feed_data[62]`` at
150.2 ps at SS; this top had no repair stage. Levels stays open on R32's
lane run.

The project's checks on this top: SLVT 1.68% (pass), floorplan figures
(pass), four-state simulation (2 of 2 control outputs known, pass), clock
trunk layers (fail: 41 of 280 trunk nets off M6 and M7, up to 27.3 um
where the lane taps cross the spine). The scan shift simulation did not
complete: the C++ compiler stopped with a bus error while building the
lanes' model beside three other runs (``internal compiler error: Bus error
signal terminated program cc1plus``), and it was not run again. The
idle-to-load power ratio was not measured on this top.

A flat timing run of this top with R32's lane (``make checks-flat``) read,
before it was stopped to leave its memory to the lane's repair stage: func mode at SS, setup -23.7 ps, hold
+12.3 ps, core skew 134.9 ps from the crossbar's response registers to
lane 7's summary take register (R32's late port register); shift mode at
SS, skew 121.3 ps. The fast corner was not reached.

Not done
--------

- The top was not built on R33's lane in time for a run of its own. A
  start at commit 60d2537 was running at the time of writing; its repair
  and final stages predate commit 65a7cb7, so its routing will show the
  same loss of patches.
- The fix of commit 65a7cb7 for the lane's routing, drc and lvs misses is
  not yet judged by a run.
- The port skew miss is open. A branch for the port registers with a
  smaller spread among themselves is the next step.
- ``flow/eco.tcl`` keeps its own copy of the SLVT swap loop of
  ``flow/eco_flavors.tcl``.
