.. ----------------------------------------------------------------------------
.. R32_lane_rebuild.rst  Lane rebuilt on the RTL after the freeze
.. ----------------------------------------------------------------------------

=========================================
R32 Lane Rebuilt on the RTL after Freeze
=========================================

R32 rebuilds the lane from synthesis to its views with
``make scanner_lane-views THREADS=8`` in a clean clone, and runs
``signoff run signoff/scanner_lane.toml --record -j 5`` on it. R31's whole
lane run had failed size, rtl and slack. The tree step was started four
times before the recorded build, each time from the same placed database;
the flow inputs of the recorded build are those of commit 7bd4445, and the
bench and pending rows of its sign-off run those of commit 67ef706. The top
was not rebuilt in time for a run of its own, so the top's R31 layout and
figures stand, on the R31 lane.

RTL changes after the freeze
----------------------------

The RTL of the freeze (commit 359f143) changed in two commits, each for a
sign-off item of R31.

.. table:: RTL changes

   =======  =======================================  ==========================================
   Commit   Change                                   Reason
   =======  =======================================  ==========================================
   e5e4e7a  A clock gate on each of the feed         size: 79,261 logic cells against 78,000.
            buffer's 16 entries (ICGx1, opened by    ASAP7 flip-flops have no enable, so each
            a write, and by ``scan_en`` in shift)    stored bit with an enable costs a
                                                     multiplexer cell
   e5e4e7a  Packed stage arrays in the reference     rtl: synthesis took the unpacked arrays
            queue; one load enable for the           for a memory and regrouped the distances
            copier's last word                       into eight words of 120 bits, and found
                                                     the last word's enable only after naming
                                                     its registers, leaving 64 unnamed
   1e07284  The reference queue's 64 stage gates     timing: the stages' chained enable terms
            of e5e4e7a taken out again               read -350 ps at the gates after placement
   =======  =======================================  ==========================================

Synthesis gave 83,796 cells, 75,594 without buffers and ties (R31:
79,261), with 14,929 flip-flops and 20 clock gates; the synthesized netlist
has 31 flip-flops without an RTL name, against 94 in R31.

Tree step
---------

The entry gates deepened the front group's tree, and the tree builder's
balancing put the lane's port registers, on the root clock, behind a chain
of 15 delay buffers. The first tree stopped hold repair at -119.9 ps on the
scan inputs of the chains' first flip-flops after 7,861 buffers::

     6920 |       6 |    7861 |            0 |    +3.2% | -119.863 | -13736.021 | front.feed.input_data[107]$_DFF_P_/SI

The port registers lay 85 ps after the port budgets' reference register at
FF, and the scan_in paths had their setup held to the core period in the
flow's mode. The fixes, in the order tried:

- The flow SDC drops the setup of paths from ``scan_in`` as it does
  ``scan_en``'s (commit 0c7ee0f); sign-off times both in shift mode.
- ``cts_post.tcl`` removes delay buffers from the root chain's end (commits
  0c7ee0f and 9b1bc93), one buffer before the registers' mean at SS.
- The lane's hold margin of 25 ps (commit 782c76d) put 16,127 endpoints
  under repair at the tree step, most of them scan paths between neighbours;
  it is back at 10 ps (commit 7f0c5a3).
- Every clock gate drives a BUFx12 beside it (commit 7bd4445): the entry
  gates' ICGx1 outputs read up to 214 ps of clock transition without one.
- The SRAM clock buffers stand on the way to the pin (commit f9f9363): R31's
  window bank SRAM 3, 73.6 um from its buffer, was clocked 26 ps after the
  lane's latest register.

Lane
----

.. table:: Lane stages (SS, flow mode, the flow's own reports)

   ===========================  ==========================================
   Stage                        Figures
   ===========================  ==========================================
   Placement                    WNS -12.5 ps
   Tree and repair              setup within its 15 ps margin, 2,924 hold
                                buffers, hold within its 10 ps margin;
                                root chain 12 buffers, 1 removed
   Global route                 overflow 0, setup within margin, 484 hold
                                buffers, hold -19.3 ps against the 10 ps
                                margin at the summary take input; 16
                                minutes
   Detailed route               violations 29,366, 3,767, 2,496, 46, 1, 0;
                                42 minutes on 8 threads, 15.2 GB
   Final report (one SPEF)      setup +4.5 ps, hold -17.25 ps (FF,
                                ``front.feed.input_data[36]``, from its
                                input port), 55% utilization
   ===========================  ==========================================

Global route's hold repair stopped on the summary take input for 660
iterations with the worst slack unchanged::

      660 |       0 |     484 |            0 |    +0.2% | -19.262 | -451.407 | summary.take_q$_SDFF_PN0_/D

Sign-off
--------

``signoff run signoff/scanner_lane.toml --record -j 5`` took 32 minutes
and ended::

     SIGNOFF FAIL scanner_lane (not signed off): 25 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Size and rtl, R31's other failures, now pass::

     PASS  size         2 of 2 items passed, 42 s
     PASS  rtl          6 of 6 items passed, 1938 s

The lane's items against R31's are given below.

.. table:: Lane sign-off, R31 and R32

   ====================  ==================================  ==========================================
   Item                  R31                                 R32
   ====================  ==================================  ==========================================
   size                  79,261 logic cells (fails)          75,594 (passes, at most 78,000)
   rtl                   2,706 registers differ (fails)      6 of 6 items pass
   slack, setup          +10.9 ps                            -43.9 ps at SS, 3 scan_in paths to the
                                                             chains' first flip-flops (open)
   slack, hold           -6.6 ps at FF, 22 endpoints         -12.4 ps at FF, 44 endpoints, port
                                                             registers (open)
   electrical            passes                              6 pins up to 153.9 ps at SS against
                                                             150 ps, scan enable buffers of chain 5
                                                             (fails)
   clocks                slew 41.0 ps, skew 54.4 ps          slew 27.2 ps, skew 77.1 ps, port skew
                                                             51.2 ps (passes)
   ir                    0.373%                              0.373% (passes)
   power                 53.6 mW                             51.2 mW
   mutants               28 of 30, 18 of 20                  28 of 30, 19 of 20
   coverage              98.6%, 96.9%                        98.6%, 96.9%
   cell area             13,206 um2                          12,906 um2, 55.0% utilization
   ====================  ==================================  ==========================================

The setup miss comes from commit 0c7ee0f, which dropped the setup of the
scan_in paths in the flow's mode: sign-off times those paths in func mode
too, and the flow had buffered them for hold without their setup. Commit
5168882 times them again; the lane was not rebuilt after it.

The project's checks on R32's lane: SLVT 0.50% (pass), floorplan figures
(pass, 54.7% utilization), scan (8 chains of 1,866 to 1,867 flip-flops, 14,929 in all, pass),
four-state simulation (9 of 9 control outputs known, pass), clock gating on
the RTL (12 runs equal to the lane with its group gates forced on, every
gate closed within its bound, pass), clock trunk layers (fail: 42 of 350 trunk nets have segments off M5 and
M6, up to 10.1 um, against 34 of 185 and 5.4 um in R31).

Not done
--------

- The top was not rebuilt on this lane; the top's R31 layout, its whole
  sign-off run and the flat checks rest on the R31 lane. A start of the
  top's flow on R32's views reached the end of the tree step at commit
  311eeac (setup +16.7 ps and hold +19.9 ps in the flow's mode, 8,869 hold
  buffers, core groups at 1154.5 to 1187.8 ps against 1167.2 ps), whose
  stage then stopped on a log file that an aborted start of the same step
  had moved; it was started again and had not finished.
- The hold miss at the port registers is not repaired. A scripted hold ECO
  on the routed database, or a tree whose root branch is balanced at the
  fast corner, is the next step; a trim measured at the fast corner was
  tried on the placed database and left the summary take input at -17.1 ps
  before repair, since the port registers spread about 25 ps around their
  own mean.
