.. ----------------------------------------------------------------------------
.. R42_top_trunk_reserve.rst  Top with the trunk layers' routing reserve
.. ----------------------------------------------------------------------------

===================================================
R42 to R45 Top with the Trunk Layers' Reserve
===================================================

R42 builds the top from its sources at commit 9578b3a, in which global
routing keeps 5% of the trunk layers' tracks (M6 and M7) instead of 25%
(record R40), on R34's lane views, which ``make`` took as built (``-o`` on
the lane's files) in its own build (``dsc-fix2``, ``make
deflate_scanner-final deflate_scanner-views THREADS=12``). R34's sign-off
report stood under ``build/signoff/scanner_lane`` before the top's sign-off
run started. R43 is R42's detailed route through the repair and final
stages of commit 60ac6a7, which timed each lane clock pin's options at a
probe copy of the lane's root buffer (``dsc-fix3``).

Flow
----

.. table:: Top stages at twelve threads (R42)

   ========================  ==========================================
   Stage                     Figure
   ========================  ==========================================
   Synthesis to placement    15 minutes
   Clock tree                7.2 minutes
   Global routing stage      26.8 minutes (router 14.6 minutes)
   Detailed routing          28.7 minutes, 0 violations
   Repair stage              24 minutes; setup -5.5 ps after the new route
   Final stage               12 SLVT swaps on paths under 10 ps, 2 on
                             drivers of pins over 145 ps; setup +22.6 ps,
                             hold +4.2 ps (flow mode)
   From sources to views     1 hour 58 minutes
   ========================  ==========================================

The global router still took the trunk rule off the same four nets as in
R36 (``net42783`` among them). The repair stage brought the eight lane
clock pins to 704.4 to 705.6 ps at SS (target 704.6 ps) with the driver
and front buffer choices of commit 2ae5f9f, and buffered 17 lane inputs
under the fast hold margin.

Sign-off
--------

``signoff run signoff/deflate_scanner.toml --record -j 12`` took 82 minutes
beside the lane's sign-off run and a repair stage, 77 of them in drc, and
ends::

   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS deflate_scanner: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Top sign-off, R39 and R42, both on R34's lane

   ==========================  =====================  =====================
   Figure                      R39                    R42
   ==========================  =====================  =====================
   Setup at SS                 +39.2 ps               +22.6 ps
   Hold at FF                  +4.3 ps                +4.2 ps
   Worst data transition       141.8 ps (SS)          144.0 ps (SS)
   Worst clock transition, TT  44.9 ps                45.6 ps
   IR drop VDD, VSS            0.353%, 0.344%         0.356%, 0.343%
   Power at SS                 422.13 mW              422.12 mW
   Wire length                 803,700 um             800,974 um
   Mutants                     27 of 30, 19 of 20     27 of 30, 19 of 20
   Verdict                     PASS, 29 items         PASS, 29 items
   ==========================  =====================  =====================

Project checks
--------------

.. table:: Project checks on R42 with R34's lane

   ==========================  ==================================================================
   Check                       Result
   ==========================  ==================================================================
   Trunk layers                fail: 18 of 323 trunk nets leave M6 and M7, the longest by 4.0 um
                               on M4 (R39: 16 of 319, 47.6 um)
   Flat timing, SS func        setup +15.1 ps, hold +10.4 ps, core skew 100.3 ps: fail
   Flat timing, SS shift       hold +28.4 ps, core skew 54.0 ps
   Flat timing, FF func        hold +4.2 ps, core skew 68.8 ps
   Flat timing, FF shift       hold +8.5 ps, core skew 29.0 ps
   SLVT share                  0.42%
   Floorplan figures           pass
   ==========================  ==================================================================

The core skew at SS in func mode runs from lane 7's feed input register
(979.6 ps) to lane 3's window bank SRAM (1,079.9 ps), so the lanes'
clocks differ by 3.9 ps in flat timing beyond the lane's own 96.4 ps,
while the repair stage read the pins 0.7 ps apart with the lane's view.
R39 read 98.7 ps with other pin choices. The trunk misses are all jogs of
0.1 to 4.0 um, seven of them on the lane taps along the spine's centre, and ``net42783`` keeps 1.6 um on M5 where R39
had 47.6 um on M4.

R43
---

R43 timed every pin option at a BUFx12 probe (the lane's root buffer
master) hung on the pin's net, so that each pin's transition counted. The
repair stage then chose stronger drivers for lanes 1 and 6, whose pins came
3.6 to 4.5 ps after the others at the pin but within 1.7 ps at the probe. Flat
timing at SS in func mode read a core skew of 101.3 ps, from lane 7's feed
input register (979.6 ps) to lane 1's window bank SRAM (1,080.9 ps),
worse than R42, and the change was taken back (commit 3eb0ee7). The flat
run was stopped after that corner; R43 had no sign-off run.

R44 and R45
-----------

Timed on its own final database with the lane views, R42's eight lane
pins lie 2.4 ps apart at SS with derates (703.6 to 706.1 ps) and 2.1 ps
without (647.6 to 649.7 ps), where the repair stage had read 0.7 ps before
its new route. A flat analysis of R42 without derates puts the outputs of
the lanes' root buffers 2.6 ps apart (671.4 to 674.0 ps), of which the
pins account for 2.1 ps, so most of the spread comes from the top's new
route, which the repair stage cannot see.

The final stage therefore trims the pins on the routed wires (commit
f9ff8f2 and later): each lane pin's driver and front buffer take the
flavor (R, L or SL) that brings the pin nearest the chosen arrival, timed
without derates, which keeps footprints and wires. Both runs repeat R42's
final stage only, on R42's repair stage database (build ``dsc-fix4``).

.. table:: Lane pin flavors in the final stage, flat core skew at SS in func mode

   ======  =======  ===========================================  ================  ================
   Run     Commit   Choice                                       Pins, no derates  Core skew
   ======  =======  ===========================================  ================  ================
   R42     9578b3a  none                                         647.6 to 649.7    100.3 ps (fails)
   R44     f9ff8f2  one common arrival with the smallest spread  652.3 to 653.0    103.2 ps (fails)
   R45     ebc9b52  each pin nearest the earliest pin            646.5 to 648.8    98.3 ps
   ======  =======  ===========================================  ================  ================

R44 slowed all eight pins by 2.8 to 5.3 ps, which brought the
lanes' latest SRAMs later than the top's earliest register
(``crossbar.select_data[35]``, 980.3 ps) by more than the lane's own
window. A variant that preferred the target nearest the pins' mean (commit
d1e1977) chose nearly the same flavors and was not judged further. R45
leaves six pins and gives the SL flavor to the drivers of lanes 3 and 4;
its flat core skew at SS in func mode is 98.3 ps, from lane 7's feed input
register (979.6 ps) to lane 2's window bank SRAM (1,077.8 ps). The other
corners and modes pass as well (68.3 ps at FF in func mode, 54.0 and
28.5 ps in shift mode), with flat setup +15.1 ps at SS and hold +4.2 ps at
FF. R45's final report reads setup +26.0 ps and hold +4.2 ps in flow mode.
R45 has had no sign-off run.

Checks after the sign-off run
-----------------------------

Scan shift passes through all 72 chains of the final netlists (577 to
1,867 flops, 128,121 in all), four-state leaves 2 of 2 control outputs
known after reset, and the idle-to-load power ratio reads 8.60% (14.45 mW
idle against 168.09 mW, every pin annotated), its split between the top
and the lanes agreeing with the design's groups within 0.08%.
``runs/images/top_final.png`` and ``top_congestion.png`` were R42's when
this record was committed, ``lane_final.png`` and ``lane_congestion.png``
R41's.
