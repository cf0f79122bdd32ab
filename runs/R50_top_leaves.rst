.. ----------------------------------------------------------------------------
.. R50_top_leaves.rst  The top's clock leaves split in the repair stage
.. ----------------------------------------------------------------------------

================================
R50 Top with Its Leaves Split
================================

R50 repeats R49's top from its repair stage on, with the split of far-spread
clock leaves of commit 17b51bf, and runs both levels' sign-off again. It ran
in R48's build folder, through a clone of 17b51bf whose ``build`` links to
it::

   make signoff RUN_NAME=R50 THREADS=12 SIGNOFF_JOBS=6

The run started at 06:48 UTC; the top's command run started at 07:55.

Changes
-------

The top's repair stage (``flow/eco.tcl``) now sources
``flow/deflate_scanner/eco_leaves.tcl`` as its global-route hook
(``ECO_HOOK`` in ``flow/backend.mk``). The hook runs the top's own hook of
the global-route stage, then reads every leaf of the register tree on the
routed wires: a leaf whose driver and loads span more than 50 um, or with a
clock pin over 50 ps at either corner, has its loads cut into groups of at
most 40 um. The driver moves to the centre of the group nearest to it, and
each other group gets a copy of the driver at its centre, fed from the
driver's input net, so that every group stays one buffer below the same
clock gate. The hook legalizes the moved and new buffers with every other
cell fixed and routes their nets with the global router's incremental mode,
before the stage's own edits; the stage's new route of every net then
routes them in detail.

R49's leaf was missed by the flow because OpenSTA's transition check does
not list clock pins against the constraints' clock-path limit (70 ps): on
R49's final database, with that SDC and the pins at 104 ps at SS,
``report_check_types -max_slew -violators`` listed none. The hook reads
each pin's slew instead (``get_property PIN slew_max``).

The lane's stages and the commits since R49 that precede 17b51bf change no
input of the layout but the place stage's input hash (commit 794077d),
which now holds ``2_floorplan.sdc``. ``make`` therefore redid both levels'
place stages: each wrote a ``3_place.odb`` equal to the one before, byte for
byte, the lane's ``3_place.sdc`` equal as well and the top's with R49's
constraints in place of R48's, so the top's tree stage ran again and wrote a
``4_cts.odb`` and ``4_cts.sdc`` equal to R49's. Global and detailed routing
were thus found current and kept from R49.

Flow
----

.. table:: Stages of R50 at twelve threads

   ==========================  ==============================================
   Stage                       R50
   ==========================  ==============================================
   Lane place stage            4.5 min, equal database
   Top place and tree stages   18 min, equal databases (run by hand before,
                               ``make deflate_scanner-cts``)
   Top repair stage            38 min (detailed route 30.5 min)
   Top final stage             20 min
   ==========================  ==============================================

The hook, on R49's routed database::

   eco_leaves.tcl: clknet_1_0__leaf_stitcher.clk_part2 spanned 84.0 um with its driver, worst clock pin 104.4 ps: 3 groups
   eco_leaves.tcl: 8 of 540 leaves split, 11 driver copies

The eight leaves split spanned 54.1 to 89.0 um; only R49's failing leaf had
a pin over 50 ps (104.4 ps at SS). Seven are leaves of the state
stitcher's and the decoder's gated clocks and one of the crossbar's. The
moved and new buffers legalized within 1.0 um. The rest of the stage made
the edits of R49: the eight lane clock pins trimmed to 740.3 to 741.9 ps at
SS, 51 cells to the SLVT flavor, 162 hold buffers on 162 inputs and 54
transition buffers. After its new route it reads +24.9 ps of setup and
+5.6 ps of hold in the flow's mode. The worst register clock pin on the
stage's extraction is 39.0 ps at SS
(``scheduler.response_data_r[12]``), read apart with OpenROAD on
``5_route.odb`` and the stage's SPEF. The final stage reports the lane pins
within 1.7 ps and gives one driver of pins over 145 ps the SLVT flavor::

   wire_census: 6_final.odb: 60641 nets with wires, 2641993 entries, 93260 patches (routed: 60641, 2641993, 93260)

Sign-off
--------

The lane's command run (``signoff run signoff/scanner_lane.toml --record
-j 6``) repeats R48::

   SIGNOFF PASS scanner_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

The top's command run (``signoff run signoff/deflate_scanner.toml --record
-j 6``) took 2 hours 14 minutes beside the top's checks, most of it in drc,
and ends::

   PASS  crossings    10 of 10 items passed, 154 s
   PASS  clocks       13 of 13 items passed, 1262 s
   SIGNOFF PASS deflate_scanner: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--record`` both command runs wrote their levels' rows into
``runs/signoff.csv``, which are committed with this record. ``make
signoff`` then ran ``make release`` (``RELEASE PASS  29 files in
build/release, run R50, commit 52593746df9e``); the manifest names commit
5259374, which changes the power check's object folder and the
integration notes only.

.. table:: Top sign-off figures of R50

   ==========================  =====================  =====================
   Figure                      R50                    R49
   ==========================  =====================  =====================
   Verdict                     PASS, 29 items         FAIL, 27 items
   Setup at SS                 +24.9 ps               +23.5 ps
   Hold at FF                  +5.4 ps                +5.5 ps
   Setup at SS, shift mode     +4.33 ns               +4.33 ns
   Worst data transition       139.8 ps (SS)          138.6 ps (SS)
   Worst clock transition, TT  33.5 ps                100.4 ps, fails
   Fabric port skew at SS      13.1 ps (50 ps)        13.2 ps (50 ps)
   IR drop VDD, VSS            0.310%, 0.325%         0.308%, 0.324%
   Power at SS                 420.8 mW               420.7 mW
   Wire length                 793,025 um             792,912 um
   Cell area                   7,942.3 um2            7,939.5 um2
   Timed endpoints             47,811                 47,811
   Gate-level runs             24 of 24               24 of 24
   Mutants                     27 of 30, 19 of 20     27 of 30, 19 of 20
   Lines, branches covered     97.0%, 94.7%           97.0%, 94.7%
   ==========================  =====================  =====================

The worst clock pin is ``chunk_seq[114]`` at 33.5 ps at TT, a register
that no split touched; the clock pins of R49's failing leaf now hang on
three leaves of 3, 1 and 9 registers.

The paths from ``scan_en`` to the 2,311 ``fabric_clk`` registers were read
apart again, as in R49, with OpenROAD on sign-off's database, its SS and FF
parasitics and the shift mode of the top constraints::

   FF hold   stream_buffer.store_data[76]$_DFFE_PP_/SE       66.95 (MET)
   SS hold   stream_buffer.storage[6][103]$_DFFE_PP_/SE     125.58 (MET)
   FF setup  result_buffer.read_data[15]$_SDFFE_PN0P_/SE   5639.40 (MET)
   SS setup  result_buffer.read_data[15]$_SDFFE_PN0P_/SE   5408.97 (MET)

in ps, against the fabric shift clock with 4.0 ns outside. TT was not read
apart.

The lane's command run gives the figures of R48: setup +11.7 ps at SS (an
output path), hold +0.6 ps at FF, clock transition 36.8 ps at TT, worst
data transition 130 ps, IR drop 0.373% and 0.374%.

Project checks
--------------

The lane's checks in ``make signoff`` pass as in R48 (gating, SLVT 0.66%,
floorplan figures, scan of 8 chains of 1,866 to 1,867 flops, four-state 9
of 9 control outputs known), except the trunk check (39 of 141 trunk nets,
as in R48). The top's checks give:

.. table:: Top checks of R50

   ==========================  ==========================================================
   Check                       Result
   ==========================  ==========================================================
   ``checks-rate``             pass: 16.00 bytes per core cycle at the DFA engines,
                               seeds 1 to 3
   ``checks-power-final``      failed in ``make signoff`` before measuring: the gate-level
                               bench's object folder from R49, built through another
                               checkout, named that checkout's paths (fixed in commit
                               5259374); run again alone on the same build: pass, idle
                               8.39% of the workload's standard-cell power (13.99 mW
                               and 166.88 mW at SS, 100% of pins annotated)
   ``checks-flat``             fails on core skew: 106.5 ps at SS in func mode (limit
                               100), from ``chunk_seq[70]`` at 1,028.1 ps to lane 5's
                               window bank SRAM at 1,134.6 ps; 66.2 ps at FF, 40.9 and
                               32.2 ps in shift mode. Setup +16.4 ps at SS; hold +15.7
                               ps at SS and +1.5 ps at FF in func mode, +34.2 and +1.9
                               ps in shift mode
   ``checks-slvt``             pass: 0.43% of standard cells
   ``checks-trunk``            fails: 9 of 208 trunk nets leave M6 and M7 outside pin
                               access, the longest 10.6 um on M4 on
                               ``clknet_2_1__leaf_core_clk_top_net`` (R49: 10 of 208)
   ``checks-figures``          pass
   ``checks-scan``             pass: 72 chains of 577 to 1,867 flops, 128,174 in all
   ``checks-xprop-final``      pass: 2 of 2 control outputs known after reset
   ==========================  ==========================================================

Against R49, flat core skew reads 0.8 ps more, between the same two
registers, and flat hold at FF 1.4 ps (func) and 0.7 ps (shift) less; the
repair stage routed every net again. The core skew stays the open item of
the pending list.
