.. ----------------------------------------------------------------------------
.. R48_rtl_repair.rst  Both levels again after the port-level RTL repairs
.. ----------------------------------------------------------------------------

===============================
R48 RTL Repairs, Both Levels
===============================

R48 builds both levels again after five port-level RTL repairs, the shift
mode that times ``scan_en`` and the bench changes (commits 5a294c6 to
c2afb81). The lane was built from a fresh clone of commit 967c345 into an
empty build folder with ``make scanner_lane-views THREADS=12``, which
shares every lane input with c2afb81. Once it ended, the clone was brought
to c2afb81 and ``make signoff RUN_NAME=R48 THREADS=12 SIGNOFF_JOBS=6``
found the lane's stages current and went on with the top, the lane's
command run and checks beside the top's flow. Lane build 17:57 to 20:29
UTC, ``make signoff`` from 20:29.

Changes
-------

The RTL changes are these, each with a bench case that fails before its
repair:

* Lane, ``lane_back``: the row release counts the releases still owed
  (chunks started less releases received) in a 3-bit thermometer code,
  so that a late release frees only the next chunk also after a chunk that
  ended before its first write. A start waits while three are owed.
* Lane, ``header_parser``: a run-out of bits in a carried header gives
  ``bad_header`` only when the read reaches past ``hdr_bits``, else
  ``bad_code``, and ``stored_remain`` counts only under a carried stored
  header.
* Top, ``reconcile_scheduler``: the fill's read walk reads one piece a
  chunk over every chunk that the source touches, each bounded by its
  ``out_len`` (a 9-bit length less one for each of the four chunks behind
  the frontier), also when the source repeats.
* Top, ``reset_control`` and the FIFOs: ``core_rst_n`` is also
  synchronized on ``fabric_clk``, and ``stream_ready`` and
  ``result_valid`` close after the third fabric sample of either reset
  input. The minimum low time of both inputs is now 4.0 ns.

Shift mode holds only ``test_mode`` and leaves ``scan_en`` free at both
levels, and the lane's abstract leaves it free, so that the lane's Liberty
views carry the SE pins' arcs. The bench cases are ``spanning_copies`` and
``late_release`` (system bench), ``lane_release``, ``lane_carried_runout``
and ``lane_carried_fixed`` (lane bench), and the minimum-length resets of
the ``reset_min`` run. The system bench's figure ``bytes_per_cycle`` now
has three decimals and counts the core cycles between record writes.

Lane
----

The stages' logs give the times below. The machine also ran the function
checks, a CI dry run and helpers' simulations while the lane was built, so
the times are longer than R46's.

.. table:: Lane stages of R48 at twelve threads

   ==========================  ==================  ==================
   Stage                       R48                 R46
   ==========================  ==================  ==================
   Synthesis to placement      17 min              11 min
   Clock tree                  12.3 min            6.5 min
   Global routing stage        17.6 min            11.4 min
   Detailed routing            46.4 min, 0 DRVs    25.6 min, 0 DRVs
   Repair stage                42 min              29.9 min
   Final stage and views       16 min              9.0 min
   ==========================  ==================  ==================

The repair stage set the port register branch from -44.9 to -23.0 ps from
the register mean with one more chain buffer, gave 4 cells the SLVT flavor
and put 278 hold buffers on 223 inputs under 5 ps of hold at FF::

   eco.tcl: port register branch -44.9 ps from the mean of 14939 registers (latest corner), target -25.0 ps, 241 pins, chain of 9 buffers of 25.5 ps
   eco.tcl: port register branch +1 buffers, now -23.0 ps from the mean
   eco.tcl: 278 hold buffers on 223 inputs

The lane's command run inside ``make signoff`` (``signoff run
signoff/scanner_lane.toml --record -j 6``) failed only on rebuilt, since
``views/`` still held R41's Liberty views::

   FAIL  rebuilt      1 of 4 items passed, 0 s
           fail views/scanner_lane_SS.lib: 1 entries differ from build/scanner_lane/views/scanner_lane_SS.lib: (its groups)
   SIGNOFF FAIL scanner_lane (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The LEF was equal. The built views were copied into ``views/`` and the same
command was run again on the same build, before the top's command run
read the lane's report:

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        36 of 36 items passed, 647 s
   PASS  mutants      2 of 2 items passed, 1827 s
   SIGNOFF PASS scanner_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

The views were then released for the lane alone (``make release
RELEASE_DIR=build/release-lane RELEASE_LEVELS=scanner_lane RUN_NAME=R48``,
``RELEASE PASS 17 files``) and copied into ``views/`` by
``scripts/release.py views``, and the run's lane rows of
``runs/signoff.csv`` are committed with them.

.. table:: Lane sign-off figures of R48

   ==========================  =====================  =====================
   Figure                      R48                    R46
   ==========================  =====================  =====================
   Setup at SS                 +11.7 ps               +11.3 ps
   Hold at FF                  +0.6 ps                +4.7 ps
   Setup at SS, shift mode     +2,292 ps (scan_en)    not timed
   Worst data transition       130 ps (SS)            135.2 ps (SS)
   Worst clock transition, TT  36.8 ps                26.1 ps
   Port skew at SS             29.0 ps (58.8 ps)      41.4 ps (58.8 ps)
   IR drop VDD, VSS            0.373%, 0.374%         0.372%, 0.373%
   Power at SS                 51.10 mW               51.13 mW
   Wire length                 491,551 um             486,281 um
   Cells (size check)          75,318                 75,594
   Timed endpoints             76,210                 61,260
   Mutants                     28 of 30, 19 of 20     28 of 30, 19 of 20
   Lines, branches covered     98.9%, 97.3%           98.6%, 96.9%
   ==========================  =====================  =====================

Shift mode now times ``scan_en``: its worst setup path at SS runs from
``scan_en`` to the SE pin of ``back.bank.fill_in_mask[1]`` with 2.29 ns to
spare against the 7.0 ns outside share of the 10 ns shift period, and the
timed endpoints rise by the capture paths that shift mode now times.

The lane's checks in ``make signoff``: gating (``LOCKSTEP PASS 12 runs``,
``IDLE PASS 12 runs``), SLVT 0.66%, floorplan figures, scan (8 chains of
1,866 to 1,867 flops, 14,930 in all, shifted for 3,750 cycles) and
four-state (9 of 9 control outputs known) pass. The trunk check fails as
before: 39 of 141 trunk nets leave M5 and M6 outside pin access, the
longest by 4.4 um on M3 (R46: 38, 10.0 um on M4).

Top
---

The top was synthesized on R48's lane views and placed with a worst
slack of +0.03 ps and no negative slack (final placement report, flow
mode, ideal clocks). The stages' logs give the times below.

.. table:: Top stages of R48 at twelve threads

   ==========================  ==================  ==================
   Stage                       R48                 R46
   ==========================  ==================  ==================
   Synthesis to placement      26 min              15 min
   Clock tree                  9.7 min             6.5 min
   Global routing stage        57.6 min            23.0 min
   Detailed routing            28.0 min, 0 DRVs    17.4 min, 0 DRVs
   ==========================  ==================  ==================

Global routing spent 40 minutes (2,404 s) in overflow rounds on clock
nets that carry the trunk rule, and took the rule off nine of them (R46:
four)::

   Took 2404 seconds: global_route -congestion_report_file ... -congestion_iterations 30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_1__leaf_core_clk_top_net

The nine nets are leaf and root nets of the scheduler, stitcher, decoder,
stream buffer, result buffer and the top's register tree. The worst slack
after global routing and its repair is +15.8 ps.

Before its new route, the repair stage trimmed the eight lane clock pins
from 713.4 to 729.9 ps to 740.3 to 741.9 ps at SS (spread 0.9 ps), gave 51
cells the SLVT flavor and put 160 hold buffers on 160 inputs from or into
a lane under the 28 ps fast margin (R46 on R41's views: 1,519 on 636)::

   eco.tcl: lanes\[0\].scanner/core_clk now at 741.9 ps (target 740.9 ps, spread 0.9 ps)
   eco.tcl: 158 inputs from or of a scanner_lane under 28 ps of hold at fast
   eco.tcl: 160 hold buffers on 160 inputs

The flow had reached the detailed route of its repair stage when this
record was committed. The end of the repair stage, the final stage, the
top's command run, its checks (flat timing, power ratio, scan, four-state,
SLVT, trunk, figures, rate) and the release had not run, so nothing here
signs off the top on the repaired RTL. The run was then stopped; its
build folder keeps the top's databases up to ``5_3_fillcell.odb``, so a
new ``make signoff`` there starts again at the repair stage.

Not run
-------

The top's sign-off run and checks on the repaired RTL (above). The flat
timing check, and so the core skew across the hierarchy, has not been run
on R48's lane. No capture mode is timed beyond the capture paths that
shift mode now times at the 10 ns period.
