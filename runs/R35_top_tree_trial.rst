.. ----------------------------------------------------------------------------
.. R35_top_tree_trial.rst  Top tree and repair stage on R33's lane views
.. ----------------------------------------------------------------------------

==================================================
R35 Top Tree and Repair Stage on R33's Lane Views
==================================================

R35 takes the top from its placement (the top on R33's views at commit
60d2537, build ``dsc-run8``) through the new tree, global and detailed
route, the repair stage on the routed database and the final stage, with
``make deflate_scanner-final THREADS=6`` on R33's lane views. It judges the
top's tree balanced on the lanes' sink mean, the buffer at each lane pin and
the repair stage, which no top had run before. It is a trial: its lane is
R33's, which failed sign-off, so its results do not close the top.

The tree and both routes ran at commit 0469c39 with the margins of that
commit (hold 20 ps, slew 40%, capacitance 20%). The repair stage stopped at
its first start on an input with no setup check, whose infinite slack
overflowed the buffer count (``integer value too large to represent``);
commit 298bb14 mends that, and the stage ran again from the detailed route
with the same margins given on the command line.

Stages
------

.. table:: Top stages (SS, flow mode)

   ================  ============================================================
   Stage             Figures
   ================  ============================================================
   Tree              lane sinks from the lane's netlist and SPEF: registers
                     326.5, 396.4 and 432.7 ps (first, mean, last) after the
                     lane pin, SRAMs 394.6 to 436.4 ps; 9,328 hold buffers
                     (1,039 s); setup +19.4 ps, hold +19.8 ps
   Global route      route 965 s; repair_design 2,248 s on 2,775 slew misses;
                     410 hold buffers; 69 minutes in all
   Detailed route    37 minutes, 9.2 GB
   Repair, before    setup -6.6 ps, hold -1.7 ps, one pin over 150 ps
                     (``place33832/A``, 161.1 ps)
   Repair, edits     13 SLVT swaps, 1 hold buffer, buffers on 2 nets over
                     135 ps; census 69,656 nets, 2,857,130 entries, 101,777
                     patches, equal to the routed database
   Repair, after     setup +16.0 ps, hold +5.4 ps
   ================  ============================================================

Sign-off, partial
-----------------

``signoff run --only slack,electrical,clocks,routing,lvs,ir,goals,levels
-j 4`` on the result (drc was left out for its 1.9 hours):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 472 s
           fail slew/func/SS: 1 pins over; worst eco_slew_057028/A 0.1507 ns (at most 0.15)
   PASS  slack        30 of 30 items passed, 473 s
   PASS  clocks       13 of 13 items passed, 727 s
   PASS  lvs          7 of 7 items passed, 727 s
   PASS  routing      6 of 6 items passed, 1116 s
   PASS  ir           2 of 2 items passed, 1353 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail scanner_lane: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR goals        0 of 2 items passed, 0 s

The one transition miss is the input of a buffer that the repair stage
itself put on a long net: the stage buffered the loads at their centre and
left the driver's run to that buffer unchecked (commit 79d9f2d puts such a
buffer midway). The open row is R32's. Levels is open since R33's lane GDS
was never judged by a passing run, and goals has no figure to judge in a
partial run (the bench and the die area are not measured by these items).

Flat timing
-----------

``make checks-flat-deflate_scanner`` with R33's lane netlist and SPEF:

.. code-block:: text

   pass  SS/func/setup            WNS 9.5 ps, TNS 0.0 ps
   FAIL  SS/func/hold             WNS -3.7 ps
   FAIL  SS/func/core_clk_skew    146.8 ps (limit 100), earliest 927.6 ps at lanes[4].scanner/summary.state_q[2]$_SDFF_PN0_/CLK, latest 1074.4 ps at lanes[6].scanner/back.bank.g_way[3].memory.memory/clk
   pass  SS/shift/hold            WNS 25.1 ps
   FAIL  SS/shift/core_clk_skew   114.5 ps (limit 100), earliest 927.6 ps at lanes[4].scanner/summary.state_q[2]$_SDFF_PN0_/CLK, latest 1042.1 ps at result_buffer.write_binary[1]$_SDFF_PN0_/CLK

Flat setup now passes at SS (R32: -23.7 ps). The earliest sink is R33's
stray port register, which R34 moved to a leaf (it lay 66.6 ps before the
lane's mean; R34's earliest port register lies 40.0 ps before it), and the
latest is a window bank SRAM's clock pin, 37 ps after the lane's mean. The
worst hold path runs from lane 2's summary count register into the top's
stitcher (``summary_count[33]``), whose gate group the top's tree clocks
among its latest. At FF in func mode, flat setup passed (+218.2 ps), flat
hold read -3.4 ps and the core skew 91.8 ps, within its limit (559.7 ps at
the same stray register to 651.5 ps at the same SRAM pin); FF in shift mode
was not in at the time of writing.

Clock trunk
-----------

``checks-trunk-deflate_scanner`` on R35's database: 17 of 283 trunk nets
leave M6 and M7 outside pin access. The four lane taps now run 51 um on M7
across the spine and pass, as do the eight new nets from the pin buffers
into the lane pins. The worst misses are a 25.6 um run on M4 of the west
lane branch (``core_clk_lanew_branch_net``) and 11.3 um on M4 of a repair
buffer's net.
