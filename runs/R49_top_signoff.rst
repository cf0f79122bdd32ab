.. ----------------------------------------------------------------------------
.. R49_top_signoff.rst  The top on the repaired RTL, with scan_en on both clocks
.. ----------------------------------------------------------------------------

===============================
R49 Top on the Repaired RTL
===============================

R49 builds the top again on R48's lane, from the repaired RTL of R48 and
with the top constraints of commit ef55f2f, which give ``scan_en`` its
shift budget on ``fabric_clk`` as well as on ``core_clk``. It ran in R48's
build folder, through a clone of ef55f2f whose ``build`` links to it::

   make signoff RUN_NAME=R49 THREADS=12 SIGNOFF_JOBS=6

``make signoff`` found every lane stage current by content and ran the
lane's command and checks again, beside the top's flow. The run started at
23:59 UTC; the top's command run started at 02:46.

Changes
-------

The top constraints add an input delay on ``fabric_clk`` (``-add_delay``,
maximum 40% of the period, minimum 0) to ``scan_en``. Shift mode therefore
times its setup and hold at the fabric-clock scan flops (chains 68 to 71)
against the fabric shift clock; before, its only input delay was on
``core_clk``, so those paths were crossings, bounded by a maximum delay and
without a hold check. The flow's mode repairs that hold with the rest.
Nothing else changed from R48's inputs.

Flow
----

The changed constraints are inputs of the top's synthesis stage, so the
top was rebuilt from synthesis. Global placement gave a database equal to
R48's, so the place stage was found current and kept from R48. The stage
copies ``2_floorplan.sdc`` to ``3_place.sdc``, and its input hash did not
include that file, so ``3_place.sdc`` kept R48's constraints. The tree
stage sources the constraints itself and wrote the new ones into
``4_cts.sdc``, from which every later stage reads them; placement repairs
setup only, and the flow's mode drops the setup of ``scan_en``. Commit
794077d adds ``2_floorplan.sdc`` to the place stage's input hash.

.. table:: Top stages of R49 at twelve threads

   ==========================  ==================  ==================
   Stage                       R49                 R48
   ==========================  ==================  ==================
   Synthesis to placement      14 min (placement   26 min
                               kept)
   Clock tree                  10 min              9.7 min
   Global routing stage        64 min              57.6 min
   Detailed routing            29 min, 0 DRVs      28.0 min, 0 DRVs
   Repair stage                32 min              stopped
   Final stage                 18 min              not run
   ==========================  ==================  ==================

The tree stage put 3,930 hold buffers, as in R48. Global routing took
2,650 s and the trunk rule off the same nine clock nets as in R48. Its
hold repair inserted 505 buffers, 500 of them in iterations that left the
one remaining endpoint, ``summary_first[0]``, at -0.5 ps; R48's log shows
the same. The repair stage ended at +23.5 ps of setup and +5.5 ps of hold
in flow mode after the same edits as R48's: the eight lane clock pins
trimmed to 740.3 to 741.9 ps at SS, 51 cells to the SLVT flavor and 160
hold buffers on 160 inputs from or into a lane. The final stage gave the
front buffers of lanes 0, 1, 6 and 7 the SLVT flavor, after which it
reports the eight lane pins within 1.9 ps, and one driver of pins over
145 ps the SLVT flavor::

   eco_flavors.tcl: block clock pins within 1.9 ps, the earliest at 681.3 ps
   eco_flavors.tcl: 1 drivers of pins over 145 ps take the SLVT flavor
   wire_census: 6_final.odb: 60628 nets with wires, 2641003 entries, 93172 patches (routed: 60628, 2641003, 93172)

Sign-off
--------

The lane's command run (``signoff run signoff/scanner_lane.toml --record
-j 6``) repeats R48::

   SIGNOFF PASS scanner_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

The top's command run (``signoff run signoff/deflate_scanner.toml --record
-j 6``) took 2 hours 32 minutes beside the top's checks, most of it in
drc, and ends::

   FAIL  crossings    8 of 9 items passed, 142 s
           fail unlisted/shift: 2330 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to resets.core_input_sync.stages[0] (fabric_clk), ...
   FAIL  clocks       11 of 13 items passed, 1296 s
           fail slew/func/TT: 100.37 ps (at most 60), summary_first[0]$_DFF_P_/CLK; 11 of 8734 pins over
           fail slew/shift/TT: 100.37 ps (at most 60), summary_first[0]$_DFF_P_/CLK; 11 of 8734 pins over
   SIGNOFF FAIL deflate_scanner (not signed off): 27 passed; failed: crossings, clocks; not applicable: frozen, antenna, rebuilt, faults, record

With ``--record`` it wrote R49's top rows into ``runs/signoff.csv``, which
are committed with this record.

.. table:: Top sign-off figures of R49

   ==========================  =====================  =====================
   Figure                      R49                    R47
   ==========================  =====================  =====================
   Verdict                     FAIL, 27 items         PASS, 30 items
   Setup at SS                 +23.5 ps               +26.0 ps
   Hold at FF                  +5.5 ps                +3.5 ps
   Setup at SS, shift mode     +4.33 ns               -
   Worst data transition       138.6 ps (SS)          142.3 ps (SS)
   Worst clock transition, TT  100.4 ps, fails        -
   Fabric port skew at SS      13.2 ps (50 ps)        -
   IR drop VDD, VSS            0.308%, 0.324%         -
   Power at SS                 420.7 mW               -
   Wire length                 792,912 um             -
   Cell area                   7,939.5 um2            -
   Timed endpoints             47,811                 -
   Gate-level runs             24 of 24               -
   Mutants                     27 of 30, 19 of 20     27 of 30, 19 of 20
   Lines, branches covered     97.0%, 94.7%           -
   ==========================  =====================  =====================

A dash marks a figure that record R46 does not give for R47.

scan_en at the fabric-clock flops
---------------------------------

The command's timing passes in shift mode at every corner, and its reports
give only each corner's worst paths. The paths from ``scan_en`` to the
2,311 ``fabric_clk`` registers were read apart with OpenROAD on sign-off's
database, its SS and FF parasitics and the shift mode of the top
constraints, as sign-off reads them (``report_checks -from scan_en -to``
those registers)::

   FF hold   stream_buffer.store_data[76]$_DFFE_PP_/SE   66.60 (MET)
   SS hold   stream_buffer.store_data[76]$_DFFE_PP_/SE  125.22 (MET)
   FF setup  result_buffer.read_data[15]$_SDFFE_PN0P_/SE  5640.07 (MET)
   SS setup  result_buffer.read_data[15]$_SDFFE_PN0P_/SE  5409.17 (MET)

in ps, against the fabric shift clock with 4.0 ns outside. TT was not read
apart.

Clock transition
----------------

All eleven pins over the limit hang on one leaf net,
``clknet_1_0__leaf_stitcher.clk_part2``, one of the two leaves under the
state stitcher's second group clock gate. Its BUFx12 at (267.7, 202.5) um
drives 13 registers: twelve lie between (242.6, 183.1) and (274.5, 199.0)
um, and ``summary_first[0]`` lies at (245.9, 235.2) um, 33 um above them.
The tree builder made that leaf at the tree stage, and no later stage
moved the register or the buffer. Detailed routing ran the whole net on
M2 and M3: a 19 um M3 run down from the buffer, M2 runs along the row of
registers and a 36 um M3 run up to ``summary_first[0]``. Sign-off's TT
extraction gives the net 17.6 fF and 4.3 kOhm in all, 1.13 kOhm in the
last run alone. The eleven pins read 60.0 to 100.4 ps at TT, the far
register the most. The gate's other leaf buffer lies at (286.4, 202.2) um,
further from that register, so moving the register to the other leaf of
the same gate does not shorten its wire. This was read from the run's
databases and reports; no repair has been run.

Crossings
---------

Shift mode now leaves ``scan_en`` free, so a reset input reaches the data
inputs of the reset registers through the reset bypass that ``test_mode``
selects, and the crossings check found 2,330 such crossings in shift mode
with no entry. The reset entry lists ``core_rst_n`` and ``fabric_rst_n``
for func mode only. Commit 64bde8a adds an entry for shift mode with the
scheme ``other``: under ``test_mode`` both inputs bypass their
synchronizers, and the tester holds them high through shift and capture
(integration notes, section 6). ``signoff run signoff/deflate_scanner.toml
--only crossings -j 2`` on R49's build, into its own folder, then passed::

   PASS  crossings    10 of 10 items passed, 84 s

Project checks
--------------

The lane's checks in ``make signoff`` pass as in R48 (gating
``LOCKSTEP PASS 12 runs`` and ``IDLE PASS 12 runs``, SLVT 0.66%, floorplan
figures, scan of 8 chains of 1,866 to 1,867 flops, four-state 9 of 9 control
outputs known), except the trunk check (39 of 141 trunk nets, as in R48).
The top's checks give:

.. table:: Top checks of R49

   ==========================  ==========================================================
   Check                       Result
   ==========================  ==========================================================
   ``checks-rate``             pass: 16.00 bytes per core cycle at the DFA engines,
                               seeds 1 to 3
   ``checks-power-final``      pass: idle 8.39% of the workload's standard-cell power
                               (13.99 mW and 166.82 mW at SS, 100% of pins annotated)
   ``checks-flat``             fails on core skew: 105.7 ps at SS in func mode (limit
                               100), from ``chunk_seq[70]`` at 1,028.5 ps to lane 5's
                               window bank SRAM at 1,134.2 ps; 65.7 ps at FF, 37.3 and
                               28.7 ps in shift mode. Setup +16.4 ps at SS; hold +15.7
                               ps at SS and +2.9 ps at FF in func mode, +34.2 and +2.6
                               ps in shift mode (R46: -5.0 ps at FF in shift mode)
   ``checks-slvt``             pass: 0.43% of standard cells
   ``checks-trunk``            fails: 10 of 208 trunk nets leave M6 and M7 outside pin
                               access, the longest 10.6 um on M4 on
                               ``clknet_2_1__leaf_core_clk_top_net``, one of the nets
                               whose trunk rule global routing took off (R46: 12 of 265,
                               15.4 um)
   ``checks-figures``          pass: 836.352 x 418.176 um, channels 11.904 um, spine
                               54.144 um, west column 60.672 um
   ``checks-scan``             pass: 72 chains of 577 to 1,867 flops, 128,174 in all,
                               shifted for 3,750 cycles through the final netlists
   ``checks-xprop-final``      pass: 2 of 2 control outputs known after reset
   ==========================  ==========================================================


``runs/images/top_final.png`` and ``top_congestion.png`` are R49's final
top (``make picture-final-deflate_scanner THREADS=1 PICTURE_RUN=R49``).

Not run
-------

No repair of the clock transition and no second top sign-off run were
made, so the top on the repaired RTL is not signed off. The last step of
``make signoff`` collected both levels' hand-off files into the build
folder; since the top failed, that is no release, and none of it is
committed. The run ended at 05:18 UTC (5 hours 19 minutes).
