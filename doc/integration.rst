.. ----------------------------------------------------------------------------
.. integration.rst  Datasheet for placing the scanner in a chip
.. ----------------------------------------------------------------------------

=================================
Deflate Scanner Integration Notes
=================================

The Deflate scanner is placed in the chip as one hard block, the top
``deflate_scanner``, which contains eight placed copies of the hardened lane
``scanner_lane``. Both levels are built on ASAP7 with one supply pair (VDD
and VSS), a core clock of 850 MHz and a fabric clock of 1.0 GHz, and are
timed with the long-life derates of section 8. The ports and their protocols
are given in the Deflate Scanner Interface Specification, section 2, and the
sizes, clocks and power plan in the Deflate Scanner Design Specification.

Every figure below names the run that measured it. The runs are listed,
each with its commit, in the table of Deflate Runs. A value that no run has
measured is written as not yet measured.

1 Hand-off Views
================

1.1 Release
-----------

The hand-off files of both levels are collected by ``make release``
from the final databases under ``build/`` and from the sign-off runs on
them, into ``build/release/``; ``make signoff`` ends with the same step.
The manifest names the run as given by ``RUN_NAME=NAME`` on the command
line, or ``checkout-COMMIT`` (the commit that make started on) without it.
The table below gives the contents of a release.

.. table:: Contents of ``build/release/``

   =======================================  =================================  ===============================
   Content                                  File                               Source
   =======================================  =================================  ===============================
   Layout of the lane                       ``gds/scanner_lane.gds``           ``scanner_lane/6_final.gds``
   Layout of the top, lanes merged in       ``gds/deflate_scanner.gds``        ``deflate_scanner/6_final.gds``
   Lane abstract                            ``abstract/scanner_lane.lef``      ``scanner_lane/views/``
   Lane timing views at SS, TT and FF       ``abstract/scanner_lane_SS.lib``,  ``scanner_lane/views/``
                                            ``_TT.lib``, ``_FF.lib``
   Netlist without physical-only cells      ``netlist/LEVEL.v``                ``LEVEL/6_final.v``
   Netlist of every cell, with supply pins  ``netlist/LEVEL.physical.v``       ``LEVEL/6_final.odb``
   Constraints as committed                 ``sdc/LEVEL.sdc``,                 ``constraints/``
                                            ``sdc/long_life.tcl``
   Constraints as sign-off read them        ``sdc/LEVEL.MODE.CORNER.sdc``      ``signoff/LEVEL/timing/``
   Parasitics                               ``spef/LEVEL.spef``                ``LEVEL/6_final.spef``
   Scan chain list                          ``scan/LEVEL.chains.txt``          ``LEVEL/scan_chains.txt``
   Manifest                                 ``MANIFEST.txt``                   written by the release
   =======================================  =================================  ===============================

The flow writes ``6_final.v`` without the physical-only cells (fill, decap
and tap cells), so that file serves as the logical netlist. The netlist
with every cell is written from the final database by ``write_verilog
-include_pwr_gnd``, and the release checks each master's instance count in
both netlists against the database.

The committed constraints take their mode (``func`` or ``shift``) from
``SIGNOFF_MODE``, read ``long_life.tcl`` from ``CONSTRAINTS_DIR`` and source
the sign-off command's ``sdc.tcl`` for the arrival reference of section 5.1.
The files ``sdc/LEVEL.MODE.CORNER.sdc`` are the constraints as sign-off read
them in each mode and at each corner. They need no other file, and their
port delays name the register clock pin nearest that corner's mean arrival.
The ``6_final.sdc`` of the final stage is in the flow's own mode (section
3.4) and is not released.

The flow extracts the parasitics once, with the kit's single set of
extraction rules. Sign-off extracts each corner again with the same rules.
The release compares the files and keeps one SPEF for every corner at which
they agree but for the date line, which it states in the manifest. In
release 1.0 (run R46) the three corners agreed with the flow's file at
both levels.

The manifest gives each file with its size, SHA-256, the run's name and the
commit (``git rev-parse HEAD``). Its header gives the tracked files changed
since that commit and each level's sign-off verdict, with whether the run
used ``--release``. The release fails, and leaves no folder, when a file that
a level's sign-off run read (netlists, layouts, lane views, constraints,
RTL, benches) has changed since that run, or when the lane's timing views
have clock tree path arcs of zero, which marks a view of the placed lane.

``make release-views`` copies the lane's LEF and its three Liberty views
from a release into the repository's ``views/`` folder, with a manifest of
those four files, so that they can be committed and compared with a later
build (the ``[[rebuilt]]`` entries of the lane's sign-off configuration). A
top built on the views of an earlier lane run names that run and its commit
for the lane's files (``RELEASE_LEVEL_RUNS=scanner_lane=RUN@COMMIT``).
``make release RELEASE_LEVELS=scanner_lane`` releases the lane alone, which
serves to renew ``views/`` after a lane build. ``views/`` holds the views
of run R53's lane, the lane on the repaired RTL with its clock nets split
at global route, from such a release; the tops of R49 to R51 are built on
R48's views, whose abstract is the same and whose Liberty timing differs. Release 1.0 (run R46) built the lane
of the RTL before the repairs from a fresh clone, and its sign-off run with
``--release`` found its four views equal to the views then committed (R41's;
rebuilt check: the LEF equal, no Liberty entry different).

1.2 Top Views
-------------

The release holds no abstract of the top. ``make deflate_scanner-views``
writes the top's LEF, Liberty at SS, TT and FF, netlist and SPEF in the same
way as the lane's. Run R38 wrote them into its build; they have not been
judged against a chip's use, and the release does not take them.

2 Outline, Pins and Layers
==========================

2.1 Outline
-----------

The top is a 2:1 rectangle of 836.352 x 418.176 um. The lanes, each 182.016
um square, stand in two rows of four flush with the north and south die
edges, the north row in R0 and the south row in MX, so that every lane's pins
face the 54.144 um spine between the rows. The 60.672 um west column holds
the fabric pins, both FIFOs and the packet decoder, and the channels between
lanes are 11.904 um wide (Design Specification, section 6.2).

The pin and placement tables of this section are generated by
``flow/pin_tables.py`` (``make pin-tables``) from the lane's LEF and the
top's final database. Coordinates are in um from the lower-left corner of
each level's outline, and a pin's position is the centre of its shape along
its edge. The table below gives the lanes' placement.

.. begin generated: lane-placement
.. Generated by flow/pin_tables.py from the top database of run R46; not edited by hand.

.. table:: Lane placement in the top (run R46)

   ================  ===========  ================  ================
   Instance          Orientation  Lower left (um)   Upper right (um)
   ================  ===========  ================  ================
   lanes[0].scanner  R0           60.672, 236.160   242.688, 418.176
   lanes[1].scanner  R0           254.592, 236.160  436.608, 418.176
   lanes[2].scanner  R0           448.512, 236.160  630.528, 418.176
   lanes[3].scanner  R0           642.432, 236.160  824.448, 418.176
   lanes[4].scanner  MX           642.432, 0.000    824.448, 182.016
   lanes[5].scanner  MX           448.512, 0.000    630.528, 182.016
   lanes[6].scanner  MX           254.592, 0.000    436.608, 182.016
   lanes[7].scanner  MX           60.672, 0.000     242.688, 182.016
   ================  ===========  ================  ================

.. end generated: lane-placement

2.2 Top Pins
------------

Every top signal pin is on the west edge, on M4, in the three bands that the
table below gives. Within a band the pin placer sets the positions, and the
bits of ``stream_data`` and of ``result_data`` are each kept together in
order.

.. table:: Pin bands on the west edge

   ======  ======================  ==============================================================
   Band    From the south edge     Ports
   ======  ======================  ==============================================================
   North   278.784 to 418.176 um   ``scan_in[71:0]``, ``scan_en``, ``test_mode``, ``core_rst_n``
   Middle  139.392 to 278.784 um   ``stream_*``, ``result_*``, ``core_clk``, ``fabric_clk``,
                                   ``fabric_rst_n``
   South   0 to 139.392 um         ``scan_out[71:0]``
   ======  ======================  ==============================================================

The table below gives the top's signal pins. Neighbouring pins stand 0.096
um apart in run R38 (as in R32 top), although the pin placer was asked for at
least 0.192 um.

.. begin generated: top-pins
.. Generated by flow/pin_tables.py from the top database of run R46; not edited by hand.

.. table:: Top signal pins (run R46)

   ======================  =========  =====  ====  ====  =============  ==================================================
   Port                    Direction  Layer  Edge  Pins  Size (um)      Centre (um)
   ======================  =========  =====  ====  ====  =============  ==================================================
   ``core_clk``            input      M4     west  1     0.084 x 0.024  y 236.172
   ``core_rst_n``          input      M4     west  1     0.084 x 0.024  y 281.004
   ``fabric_clk``          input      M4     west  1     0.084 x 0.024  y 208.812
   ``fabric_rst_n``        input      M4     west  1     0.084 x 0.024  y 208.716
   ``result_data[63:0]``   output     M4     west  64    0.084 x 0.024  bits 0 to 63 at y 195.852 to 201.900, pitch 0.096
   ``result_ready``        input      M4     west  1     0.084 x 0.024  y 208.620
   ``result_valid``        output     M4     west  1     0.084 x 0.024  y 208.524
   ``scan_en``             input      M4     west  1     0.084 x 0.024  y 282.156
   ``scan_in[71:0]``       input      M4     west  72    0.084 x 0.024  y 278.796 to 417.324, bit by bit below
   ``scan_out[71:0]``      output     M4     west  72    0.084 x 0.024  y 132.492 to 139.308, bit by bit below
   ``stream_data[127:0]``  input      M4     west  128   0.084 x 0.024  bits 0 to 127 at y 208.908 to 221.100, pitch 0.096
   ``stream_ready``        output     M4     west  1     0.084 x 0.024  y 208.428
   ``stream_valid``        input      M4     west  1     0.084 x 0.024  y 208.332
   ``test_mode``           input      M4     west  1     0.084 x 0.024  y 285.036
   ======================  =========  =====  ====  ====  =============  ==================================================

.. end generated: top-pins

The scan pins are placed out of bit order, so the table below gives each
bit.

.. begin generated: top-scan-pins
.. Generated by flow/pin_tables.py from the top database of run R46; not edited by hand.

.. table:: Top scan pins on the west edge (run R46)

   ===  ==================  ===================
   Bit  ``scan_in`` y (um)  ``scan_out`` y (um)
   ===  ==================  ===================
   0    280.908             132.492
   1    280.716             135.564
   2    281.292             139.212
   3    279.564             137.772
   4    283.116             134.508
   5    284.172             134.220
   6    284.652             138.732
   7    284.748             136.044
   8    284.844             138.348
   9    284.940             132.588
   10   282.060             132.972
   11   281.100             135.084
   12   279.180             136.716
   13   280.524             133.740
   14   279.084             135.756
   15   279.660             137.100
   16   280.812             139.020
   17   280.044             133.644
   18   281.580             136.428
   19   279.948             137.868
   20   281.388             133.548
   21   280.620             137.964
   22   281.676             135.468
   23   279.852             138.252
   24   282.636             133.356
   25   281.772             133.452
   26   279.372             136.140
   27   282.732             138.444
   28   280.428             135.276
   29   281.868             132.876
   30   282.252             135.180
   31   280.140             136.524
   32   278.988             138.156
   33   282.540             133.260
   34   282.444             138.060
   35   281.964             138.540
   36   282.828             134.988
   37   281.484             136.332
   38   279.276             136.908
   39   282.924             134.892
   40   279.756             133.164
   41   280.332             134.796
   42   278.892             132.780
   43   280.236             137.580
   44   278.796             134.700
   45   281.196             137.484
   46   279.468             139.116
   47   282.348             134.604
   48   285.132             135.948
   49   283.020             137.292
   50   283.212             137.196
   51   283.308             136.812
   52   283.404             134.412
   53   283.500             136.620
   54   283.596             137.004
   55   283.692             138.924
   56   283.788             134.316
   57   283.884             135.660
   58   283.980             133.932
   59   284.076             139.308
   60   284.268             133.068
   61   284.364             133.836
   62   284.460             137.676
   63   284.556             134.124
   64   417.324             138.636
   65   417.228             135.852
   66   417.132             135.372
   67   417.036             134.028
   68   416.940             138.828
   69   416.844             136.236
   70   416.748             132.684
   71   416.652             137.388
   ===  ==================  ===================

.. end generated: top-scan-pins

2.3 Lane Pins
-------------

Every lane signal pin is on the south edge, on M5 at a pitch of 0.144 um
(three M5 tracks), except ``core_clk``, which is on M6 so that the top's
clock trunk reaches it from M7. The clock pin is 0.160 um high from commit
365fcde. The table below gives the lane's signal pins.

.. begin generated: lane-pins
.. Generated by flow/pin_tables.py from the lane LEF of run R46; not edited by hand.

.. table:: Lane signal pins (run R46)

   ==========================  =========  =====  =====  ====  =============  ===================================================================================================
   Port                        Direction  Layer  Edge   Pins  Size (um)      Centre (um)
   ==========================  =========  =====  =====  ====  =============  ===================================================================================================
   ``bank_addr[9:0]``          input      M5     south  10    0.024 x 0.240  bits 0 to 9 at x 66.012 to 67.308, pitch 0.144
   ``bank_data[63:0]``         output     M5     south  64    0.024 x 0.240  bits 0 to 63 at x 67.452 to 76.524, pitch 0.144
   ``bank_read``               input      M5     south  1     0.024 x 0.240  x 76.668
   ``chunk_active``            output     M5     south  1     0.024 x 0.240  x 105.852
   ``chunk_decoded``           output     M5     south  1     0.024 x 0.240  x 105.996
   ``chunk_final``             output     M5     south  1     0.024 x 0.240  x 106.140
   ``chunk_release``           input      M5     south  1     0.024 x 0.240  x 106.284
   ``chunk_seq[15:0]``         output     M5     south  16    0.024 x 0.240  bits 0 to 15 at x 106.428 to 108.588, pitch 0.144
   ``chunk_written[10:0]``     output     M5     south  11    0.024 x 0.240  bits 0 to 10 at x 108.732 to 110.172, pitch 0.144
   ``core_clk``                input      M6     south  1     0.192 x 0.160  x 91.020
   ``core_rst_n``              input      M5     south  1     0.024 x 0.240  x 79.260
   ``feed_credit``             output     M5     south  1     0.024 x 0.240  x 82.188
   ``feed_data[127:0]``        input      M5     south  128   0.024 x 0.240  bits 0 to 53 at x 82.332 to 89.964, pitch 0.144; bits 54 to 127 at x 92.124 to 102.636, pitch 0.144
   ``feed_kind[1:0]``          input      M5     south  2     0.024 x 0.240  bits 0 to 1 at x 102.780 to 102.924, pitch 0.144
   ``feed_last``               input      M5     south  1     0.024 x 0.240  x 103.068
   ``feed_valid``              input      M5     south  1     0.024 x 0.240  x 103.212
   ``fill_addr[9:0]``          input      M5     south  10    0.024 x 0.240  bits 0 to 9 at x 51.180 to 52.476, pitch 0.144
   ``fill_credit``             output     M5     south  1     0.024 x 0.240  x 52.620
   ``fill_data[63:0]``         input      M5     south  64    0.024 x 0.240  bits 0 to 63 at x 52.764 to 61.836, pitch 0.144
   ``fill_error``              input      M5     south  1     0.024 x 0.240  x 61.980
   ``fill_last``               input      M5     south  1     0.024 x 0.240  x 62.124
   ``fill_mask[7:0]``          input      M5     south  8     0.024 x 0.240  bits 0 to 7 at x 62.268 to 63.276, pitch 0.144
   ``fill_valid``              input      M5     south  1     0.024 x 0.240  x 63.420
   ``refq_dest[12:0]``         output     M5     south  13    0.024 x 0.240  bits 0 to 12 at x 112.764 to 114.492, pitch 0.144
   ``refq_distance[15:0]``     output     M5     south  16    0.024 x 0.240  bits 0 to 15 at x 114.636 to 116.796, pitch 0.144
   ``refq_length[8:0]``        output     M5     south  9     0.024 x 0.240  bits 0 to 8 at x 116.940 to 118.092, pitch 0.144
   ``refq_tag[5:0]``           output     M5     south  6     0.024 x 0.240  bits 0 to 5 at x 118.236 to 118.956, pitch 0.144
   ``refq_valid``              output     M5     south  1     0.024 x 0.240  x 119.100
   ``scan_en``                 input      M5     south  1     0.024 x 0.240  x 79.404
   ``scan_in[7:0]``            input      M5     south  8     0.024 x 0.240  x 49.836 to 130.428, bit by bit below
   ``scan_out[7:0]``           output     M5     south  8     0.024 x 0.240  x 49.980 to 130.572, bit by bit below
   ``summary_count[12:0]``     output     M5     south  13    0.024 x 0.240  bits 0 to 12 at x 121.692 to 123.420, pitch 0.144
   ``summary_end_state[3:0]``  output     M5     south  4     0.024 x 0.240  bits 0 to 3 at x 123.564 to 123.996, pitch 0.144
   ``summary_error[2:0]``      output     M5     south  3     0.024 x 0.240  bits 0 to 2 at x 124.140 to 124.428, pitch 0.144
   ``summary_first[12:0]``     output     M5     south  13    0.024 x 0.240  bits 0 to 12 at x 124.572 to 126.300, pitch 0.144
   ``summary_last[12:0]``      output     M5     south  13    0.024 x 0.240  bits 0 to 12 at x 126.444 to 128.172, pitch 0.144
   ``summary_ready``           output     M5     south  1     0.024 x 0.240  x 128.316
   ``summary_state[3:0]``      input      M5     south  4     0.024 x 0.240  bits 0 to 3 at x 128.460 to 128.892, pitch 0.144
   ``summary_take``            input      M5     south  1     0.024 x 0.240  x 129.036
   ``summary_valid``           output     M5     south  1     0.024 x 0.240  x 129.180
   ``test_mode``               input      M5     south  1     0.024 x 0.240  x 79.548
   ==========================  =========  =====  =====  ====  =============  ===================================================================================================

.. end generated: lane-pins

The lane's scan pins are placed out of bit order as well, so the table
below gives each bit.

.. begin generated: lane-scan-pins
.. Generated by flow/pin_tables.py from the lane LEF of run R46; not edited by hand.

.. table:: Lane scan pins on the south edge (run R46)

   ===  ==================  ===================
   Bit  ``scan_in`` x (um)  ``scan_out`` x (um)
   ===  ==================  ===================
   0    49.836              49.980
   1    64.620              64.764
   2    77.916              78.060
   3    80.796              80.940
   4    104.460             104.604
   5    111.420             111.564
   6    120.348             120.492
   7    130.428             130.572
   ===  ==================  ===================

.. end generated: lane-scan-pins

2.4 Layers
----------

The top routes signals on M2 to M7 (clock nets from M4), and M8 and M9
carry only the power mesh. The lanes route on M1 to M6 and block those
layers to the top. The block has no feed-through, and its LEF is written
with every occupied layer blocked over the whole outline, so the abstract
offers no track over the block for chip wiring. The table below gives the
use of each layer.

.. table:: Layer use

   ======  ==========================================  ===============================================
   Layer   Top                                         Lane
   ======  ==========================================  ===============================================
   M1, M2  Row rails, signals on M2                    Row rails, signals on M2
   M3, M4  Signals, top pins on M4                     Signals, SRAM pins and supply rails on M4
   M5      Signals, straps on a 5.4 um pitch           Signals, straps, signal pins on the south edge
   M6      Signals, straps, clock trunk                Signals, straps as supply pins, ``core_clk`` pin
   M7      Signals, clock trunk, straps on 10.8 um     Not used
   M8      Mesh, 1.6 um straps on 10 um                Not used
   M9      Mesh, as M8, and the supply pins            Not used
   ======  ==========================================  ===============================================

2.5 Supply Pins
---------------

The top's supply pins are its M9 straps, with M7 pin shapes where the M7
straps meet the north and south edges, as the table below gives.

.. begin generated: top-supply
.. Generated by flow/pin_tables.py from the top database of run R46; not edited by hand.

.. table:: Top supply pins (run R46)

   ===  =====  =====  ========================================  ===========================================
   Net  Layer  Count  Shape (um)                                Centres (um)
   ===  =====  =====  ========================================  ===========================================
   VDD  M7     68     pins on the north edge, 0.544 x 0.032     x 64.971 to 819.531, pitch 10.800 to 21.120
   VDD  M7     68     pins on the south edge, 0.544 x 0.032     x 64.971 to 819.531, pitch 10.800 to 21.120
   VDD  M9     84     vertical, 1.600 wide, y 0.531 to 417.429  x 4.940 to 834.940, pitch 10.000
   VSS  M7     68     pins on the north edge, 0.544 x 0.032     x 64.203 to 818.763, pitch 10.800 to 21.120
   VSS  M7     68     pins on the south edge, 0.544 x 0.032     x 64.203 to 818.763, pitch 10.800 to 21.120
   VSS  M9     84     vertical, 1.600 wide, y 0.531 to 417.429  x 2.540 to 832.540, pitch 10.000
   ===  =====  =====  ========================================  ===========================================

.. end generated: top-supply

The lane's supply pins are its M6 straps, which the top's M7 straps cross on
a 10.8 um pitch. The lane's LEF gives each M6 strap as pieces of 10.8 um,
each centred on one of the top's M7 pairs. The metal is one strap, and a LEF
reader sees one pin. The pieces are there for drop analysis at the top, which
draws a block's current at the middle of each pin shape, so that the lane's
current enters along its straps as it is drawn. A chip that places the lane
must keep an M7 pair on the middle of each piece. The table below gives the
lane's supply pins.

.. begin generated: lane-supply
.. Generated by flow/pin_tables.py from the lane LEF of run R46; not edited by hand.

.. table:: Lane supply pins (run R46)

   ===  =====  =====  ========================================================  ===============================
   Net  Layer  Count  Shape (um)                                                Centres (um)
   ===  =====  =====  ========================================================  ===============================
   VDD  M6     34     horizontal, 0.288 wide, x 0.540 to 181.440, in 17 pieces  y 1.437 to 179.637, pitch 5.400
   VSS  M6     34     horizontal, 0.288 wide, x 0.540 to 181.440, in 17 pieces  y 1.053 to 179.253, pitch 5.400
   ===  =====  =====  ========================================================  ===============================

.. end generated: lane-supply

3 Clocks
========

3.1 Clock Settings
------------------

The two clocks are asynchronous to each other. The core clock is carried
from its west pin by repeaters on M6 to a root at the spine's centre, from
where the top's tree reaches every lane's clock pin and the spine's
registers. The table below gives the clock settings of the constraints.

.. table:: Clocks

   ==============  ==================  ============  ============  ===========  ==========
   Clock           Functional period   Shift period  Setup margin  Hold margin  Ideal slew
   ==============  ==================  ============  ============  ===========  ==========
   ``core_clk``    1,176 ps (850 MHz)  10 ns         35 ps         8 ps         40 ps
   ``fabric_clk``  1,000 ps (1.0 GHz)  10 ns         30 ps         8 ps         40 ps
   ==============  ==================  ============  ============  ===========  ==========

Transitions are limited to 150 ps on data and to 70 ps on every pin of a
clock network, at every corner (Design Specification, section 5.2). The
constraints set both limits, but the timer applies only the first: a limit
given with ``set_max_transition -clock_path`` is not applied, so the timer
holds clock pins to 150 ps, in the flow and in the sign-off command alike.
The clock limit is checked by the project's clock transition check,
which both levels pass (section 3.6). Paths
between the two clocks, which cross through the FIFOs' Gray pointers and the
reset control, are bounded by the shorter period with clock latency ignored
and have no hold check.

3.2 Insertion Delay
-------------------

The lane's clock reaches its registers through its own tree from the
``core_clk`` pin. The table below gives the lane's insertion delay from that
pin, as the mean arrival at its registers that the sign-off run measured,
and as the earliest and latest arrival that the lane's Liberty views carry
(the minimum and maximum clock tree path arcs of ``core_clk``, rising edge,
written under the constraints with their long-life derates). R53 is the
lane of the committed views; R41 and R34 are earlier lanes (R34 the lane of
the tops R39 and R42).

.. table:: Lane insertion delay from its ``core_clk`` pin

   ======  =========================  ==================  ==================  ==================  ==================
   Corner  Figure                     R53                 R41                 R34                 R33
   ======  =========================  ==================  ==================  ==================  ==================
   SS      Mean register arrival      409.4 ps            402.6 ps            401.8 ps            403.0 ps
   SS      Earliest to latest         360.6 to 433.6 ps   340.6 to 431.4 ps   341.1 to 426.2 ps   317.4 to 433.2 ps
   FF      Mean register arrival      242.3 ps            239.9 ps            239.0 ps            240.5 ps
   FF      Earliest to latest         212.0 to 261.6 ps   205.0 to 263.4 ps   205.2 to 259.0 ps   192.3 to 265.4 ps
   ======  =========================  ==================  ==================  ==================  ==================

Without derates and with an ideal pin transition, R34's netlist and SPEF put
its 14,929 registers at 349.0 to 417.8 ps (mean 392.0 ps) and its nine SRAM
clock pins at 391.9 to 426.2 ps after the pin at SS, and at 209.3 to 251.0
ps and 235.7 to 259.0 ps at FF (``flow/clock_sinks.tcl``). The earliest
sinks are the front feed's port registers and the latest the window bank
SRAMs.

The top's insertion delay from its clock pins to its own registers, as the
mean arrival of sign-off's clock check, is given in the table below.

.. table:: Top insertion delay to its own registers (run R54)

   ==============  ==========  ==========
   Clock           SS          FF
   ==============  ==========  ==========
   ``core_clk``    1,083.9 ps  651.3 ps
   ``fabric_clk``  288.9 ps    169.6 ps
   ==============  ==========  ==========

Sign-off times the top with the lanes as Liberty views, so the window of
core register arrivals across the hierarchy comes from the project's flat
timing check (``make checks-flat-deflate_scanner``), which times every lane
copy through the lane's own netlist and parasitics. The table below gives its
figures from the ``core_clk`` port. The target is a core skew of 100 ps
across the hierarchy (Design Specification, section 7).

.. table:: Core register arrivals across the hierarchy

   ======  =====  ===================================  ===================================
   Corner  Mode   R39 top with R34 lane                R36 top with R34 lane
   ======  =====  ===================================  ===================================
   SS      func   966.5 to 1,065.2 ps, skew 98.7 ps    953.5 to 1,068.9 ps, skew 115.3 ps
   SS      shift  966.5 to 1,033.5 ps, skew 67.0 ps    953.5 to 1,032.9 ps, skew 79.3 ps
   FF      func   580.9 to 643.4 ps, skew 62.5 ps      573.2 to 646.5 ps, skew 73.3 ps
   FF      shift  580.9 to 616.8 ps, skew 35.8 ps      573.2 to 616.5 ps, skew 43.3 ps
   ======  =====  ===================================  ===================================

The skew is the latest late arrival less the earliest early arrival, both
without derates. In func mode the earliest sink is a front feed port
register of a lane and the latest a window bank SRAM's clock pin of another.
Each lane spans 96.4 ps of that at SS by itself, so the spread of the lane
pins decides the rest (section 3.3). In shift mode the SRAMs are no sinks.
Flat setup and hold pass at both corners in both modes on R39 (worst hold
+2.5 ps at FF in shift mode and +3.2 ps in func mode), where R36 read hold
-10.8 ps at SS and -6.0 ps at FF on lane outputs into the stitcher
(section 9).

The current flow's top R42, on the same lane, reads the arrivals of the
table below. Its repair stage's new route left the lane pins 2.1 ps apart,
and the core skew at SS in func mode reached 100.3 ps. R45 is R42's final
stage again, in which each lane pin's driver and front buffer took the cell
flavor that brings the pin nearest the earliest pin on the routed wires
(section 3.3); it has had no sign-off run.

.. table:: Core register arrivals across the hierarchy, current flow

   ======  =====  ===================================  ===================================
   Corner  Mode   R42 top with R34 lane                R45 top with R34 lane
   ======  =====  ===================================  ===================================
   SS      func   979.6 to 1,079.9 ps, skew 100.3 ps   979.6 to 1,077.8 ps, skew 98.3 ps
   SS      shift  979.6 to 1,033.5 ps, skew 54.0 ps    979.6 to 1,033.5 ps, skew 54.0 ps
   FF      func   582.9 to 651.7 ps, skew 68.8 ps      582.9 to 651.2 ps, skew 68.3 ps
   FF      shift  589.6 to 618.6 ps, skew 29.0 ps      589.6 to 618.2 ps, skew 28.5 ps
   ======  =====  ===================================  ===================================

Flat setup and hold pass on R42 and R45 at both corners in both modes
(worst hold +4.2 ps at FF in func mode).

Release 1.0 (run R46) is the first top built on R41's lane views, whose
lane spans more of the window by itself. Its flat arrivals are given in the
table below.

.. table:: Core register arrivals across the hierarchy, release 1.0

   ======  =====  ===================================
   Corner  Mode   R46 top with R46 lane
   ======  =====  ===================================
   SS      func   963.5 to 1,069.0 ps, skew 105.4 ps
   SS      shift  963.5 to 1,045.9 ps, skew 82.4 ps
   FF      func   579.9 to 652.9 ps, skew 73.0 ps
   FF      shift  579.9 to 639.5 ps, skew 59.6 ps
   ======  =====  ===================================

At SS in func mode the skew runs from lane 4's feed input register to lane
0's window bank SRAM. The final stage brought the eight lane pins within
1.7 ps (632.8 to 634.5 ps at SS without derates), so this lane spans at
least 103.7 ps by itself and the target is missed by the lane, not by the
top's tree. Flat setup passes (+8.7 ps at SS). Flat hold passes but for
one path at FF in shift mode (-5.0 ps), from ``scan_in[64]`` to a top scan
register, whose input budget flat timing counts from a lane register's
clock (560.9 ps) while the capture register is clocked at 668.7 ps; the
top's own sign-off run, which counts the budget from the top's registers,
passes it.

The current top, R54, stands on R53's lane views, whose lane spans 73.0
ps by its views at SS (section 1.1's views; R41's spanned 90.8 ps), and
its register tree is repeated before detailed routing (section 3.6). Its
flat arrivals with R53's lane netlist and SPEF are given in the table
below; it meets the 100 ps target.

.. table:: Core register arrivals across the hierarchy, R54

   ======  =====  ===================================
   Corner  Mode   R54 top with R53 lane
   ======  =====  ===================================
   SS      func   1,019.2 to 1,114.8 ps, skew 95.6 ps
   SS      shift  1,019.2 to 1,095.8 ps, skew 76.6 ps
   FF      func   617.2 to 675.6 ps, skew 58.4 ps
   FF      shift  618.2 to 657.9 ps, skew 39.7 ps
   ======  =====  ===================================

At SS in func mode the skew runs from the top register
``stream_buffer.read_binary[3]`` to lane 3's window bank SRAM. Flat setup
passes (+17.2 ps at SS) and flat hold passes at both corners in both modes
(worst +1.3 ps at FF in func mode, +7.0 ps at FF in shift mode).

3.3 Tree Balancing at the Top
-----------------------------

The top's core tree takes a lane's insertion as the mean arrival over all
the lane's sinks (14,929 registers and 9 SRAM clock pins) after its
``core_clk`` pin. It is read at SS without derates from the lane's final
netlist and SPEF, with the clock transition that the top's tree gives the
lane pins (``flow/clock_sinks.tcl``). The top's register groups are balanced
by delay buffers on their mean register arrival to the mean arrival at the
lane clock pins plus that insertion, and the lane branch is delayed instead
where the groups are already late. On R33's lane views this gave 400.5 ps
of insertion, and on the placement of commit 60d2537 it moved the top's
register mean from 50.8 ps before the lanes' sink mean to 1.7 ps after it
(SS, placement parasitics, no derates). Each lane pin has a buffer of its
own at the spine's edge. A change of the lane therefore needs new lane views
from its final database and a new top clock tree.

The routed tree reached the outer lanes' pins about 17 ps after the inner
lanes' at SS (run R36), and flat timing adds that spread to every lane's own
window. The repair stage on the routed database therefore sizes each lane
pin's driving buffer and, where needed, puts a buffer in front of the pin,
each out of five sizes timed in place, so that all eight pins come nearest
one arrival. In run R38 the eight pins lie within 0.6 ps of each other
(635.0 to 635.6 ps at SS without derates, timed with the lane views on the
routed wires). The stage then routes every net again, which can move the
pins apart (R42: 647.6 to 649.7 ps on the final wires; R54: 719.3 to
738.1 ps before the repair stage's sizing). The final stage
therefore gives each lane pin's driver and front buffer the flavor (R, L
or SL) that brings the pin nearest the earliest pin's arrival without
derates, which keeps footprints and wires (R45: lanes 3 and 4 take the SL
driver, and the pins lie within 2.3 ps, 646.5 to 648.8 ps). Bringing all
pins to one later arrival instead put the lanes' latest SRAMs further from
the top's earliest registers (R44: core skew 103.2 ps). In R54 the final
stage left the eight pins within 0.6 ps (677.1 to 677.8 ps at SS without
derates).

The top's detailed-route stage changes the tree before the router starts
(``flow/deflate_scanner/route_detail.tcl``, section 3.6): it repeats long
tree nets and buffers the clock ports, which moves the top's registers
against the lanes. It reads the mean arrival of the top's registers and
of the lane clock pins on the router's estimate before and after its
edits, and the top branch's shared delay chain loses or gains the whole
buffers that bring the shift nearest zero. In R54 the registers moved
+17.6 ps against the lanes, and one buffer less (28.1 ps) left -9.5 ps.

3.4 Modes
---------

The constraints take their mode from ``SIGNOFF_MODE`` or ``SDC_MODE``
(default ``func``). Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0.
Mode ``shift`` holds ``test_mode`` at 1 and leaves ``scan_en`` free, with both
clocks at 10 ns, so that shift, ``scan_en`` and capture are timed at the shift
period. The flow's own mode leaves both free, so that repair sees the shift
paths, and serves implementation only.

3.5 Clock Trunk Layers
----------------------

The core clock trunk is routed on M5 and M6 in a lane and on M6 and M7 at
the top (Design Specification, section 7). ``make checks-trunk-LEVEL``
traces the tree from the ``core_clk`` port in the routed database, takes a
net as trunk by its place in the tree (the root, the gate inputs, the upper
buffer levels and, at the top, the taps to the lanes' clock pins) and sums
each trunk net's wire by layer. Wire on another layer is allowed only
within 1.0 um of a pin of the same net, which covers the via stack and the
access jog. The check fails on its bad input, a routed case whose trunk
net runs on M3 (``make checks-selftest-trunk``). The table below gives the
results of the latest builds, with the wire of all trunk nets in um, pin
access included.

.. table:: Clock trunk layers

   =====  ===  ==========  =====  =====  =====  ======  ======  =====  ==============  ==============
   Level  Run  Trunk nets  M2     M3     M4     M5      M6      M7     Nets off their  Longest miss
                                                                       layers
   =====  ===  ==========  =====  =====  =====  ======  ======  =====  ==============  ==============
   Lane   R34  141         47.0   201.8  473.3  2284.5  1517.4  -      39              35.5 um on M3
   Lane   R41  141         39.8   100.2  144.3  2379.4  1844.1  -      38              10.0 um on M4
   Top    R39  319         75.0   107.4  96.1   42.4    2581.9  617.6  16              47.6 um on M4
   Top    R42  323         79.3   107.9  43.1   43.7    2628.5  612.8  18              4.0 um on M4
   Lane   R46  141         39.8   100.2  144.3  2379.4  1844.1  -      38              10.0 um on M4
   Top    R46  265         64.5   89.6   122.0  37.4    2496.6  644.7  12              15.4 um on M4
   Top    R54  237         55.2   73.4   73.6   55.3    2571.9  586.3  20              10.4 um on M4
   =====  ===  ==========  =====  =====  =====  ======  ======  =====  ==============  ==============

Both levels fail. Since R41 and R42, global routing keeps 5% of the trunk
layers' tracks instead of 25% (record R40), which took the longest miss
from 35.5 um to 10.0 um in the lane and from 47.6 um to 4.0 um at the top.
The misses left come from detailed routing: jogs of 0.1 to 6.9 um off the
trunk layers, and in the lane one run of 10.0 um on M4 where the net's M6
guide lies over a supply strap. Release 1.0 (run R46) repeats R41's lane,
and its top misses by up to 15.4 um on M4 on the root net of the top's
register tree (``clknet_0_core_clk_top_net``). R54's top, whose register
tree is repeated before detailed routing, misses on 20 of 237 trunk nets,
by up to 10.4 um on M4 on the repeater net ``drt_clock_21_net``, whose two
loads stand 10.4 um apart on one row.

3.6 Clock Transition
--------------------

``make checks-clock-slew-LEVEL`` (``scripts/clock_slew.tcl``) holds every
pin of the level's clock networks to 70 ps: the clock ports, the pins of
the tree's clock gates, buffers and inverters, and the register and macro
clock pins (at the top the lanes' ``core_clk`` pins; the lane's own run
covers the pins inside it). It reads the level's final database with the
parasitics that the sign-off command extracted at each corner, in one
session for each of SS, TT and FF and each of the modes ``func`` and
``shift``, takes each pin's larger late slew, rising or falling, and fails
on every pin over the limit, naming the pin, its cell, the corner, the
mode and the slew. It also fails when a register clock pin lies outside
every clock network, a loaded driver has no parasitics or a clock pin has
no slew. ``make signoff`` runs it after each level's command run, whose
extraction it reads. Its bad input, a hand-made leaf that drives four
flip-flops through 40 fF, fails on that leaf's pins and not on a lighter
leaf beside it (``make checks-selftest-clock-slew``).

The sign-off command holds register clock pins to 60 ps at TT (its
``clocks`` check) and every pin to the 150 ps data limit (``electrical``);
it has no setting for clock pins at SS and FF, so this check stands in for
it there.

The top's repair stage splits the leaves of its register tree that span
over 50 um with their driver, or whose clock pins read over 50 ps on the
stage's extraction at the slow or the fast corner, into groups of at most
40 um, before it routes every net again: the driver moves to the centre of
the group nearest to it, and each other group gets a copy of the driver at
its centre, fed from the same gate (``flow/deflate_scanner/eco_leaves.tcl``).
In R49 a leaf of the stitcher's gated clock spanned 84 um with its buffer,
detailed routing ran it on M2 and M3, and its clock pins read up to 100.4
ps at TT; R50 split 8 of 540 leaves with 11 copies.

The lane's global-route stage routes once, estimates every clock pin's
slew from that route at both flow corners, and splits tree nets whose pins
read over 60 ps and leaves over 50 ps, before the stage's own route and
repairs (``flow/scanner_lane/route_global.tcl``). The loads are cut into
groups of at most 40 um as at the top. A tree net's driver stays in place
and its copies stand beside it, each fed from the same parent; a leaf's
driver and copies stand at their groups' centres. The router's estimate
read these nets 20 to 35% above the sign-off extraction of the routed
lane, which the targets leave as margin. In R51's lane, without the split,
a BUFx8 of the DFA engine's gate tree drove twelve leaf buffers, an SRAM's
buffer and a dummy load over 132 um of M5 and M6, and their input pins
read up to 93.9 ps at SS; a BUFx24 in its place would still have left
70.7 ps. R53's stage split 12 of 1,393 clock nets with 17 copies, and its
lane reads 48.0 ps at SS at most.

The top's tree builder spreads the top branch of the core clock over the
spine: its sink region there is 400 by 17 um, and it stops dividing at
fifteen sinks a region, so the register tree's root net ran 134 um each
way to four buffers, and each of those drove nine to thirteen group inputs
over up to 136 um. R51's top, on R48's lane views, read 31 pins over 70 ps
at SS on those five nets, up to 105.4 ps (the command's extraction of that
top by ``signoff run --only parasitics``, since R51's top had no whole
sign-off run).

The top's detailed-route stage therefore repeats such nets on the global
route, before the router starts (``flow/deflate_scanner/route_detail.tcl``).
Each clock tree net whose pins read over 55 ps on the router's estimate
has its loads cut into groups of at most 40 um, as the lane's split does.
Where every group's centre lies within 30 um of the driver, the driver gets
copies beside it; else every group gets a repeater of the driver's size
midway between the driver and the group's centre, so that each load gains
one stage and each wire about half its length. A clock port whose loads
read over 55 ps gets a buffer next to its pin, since the constraints drive
it from a BUFx2 and its first repeater stands up to 60 um in. The shift
that this gives the top's registers against the lanes is taken off the
shared delay chain (section 3.3). In R54 it repeated six nets (the register
tree's root net, 110.5 ps on the estimate, its four children, 78.7 to
109.3 ps, and the clock root net, 71.5 ps), gave four load-heavy nets
copies and both clock ports a buffer, and left the repeated nets at 47.3
ps on the estimate. R54's top reads 52.1 ps at SS at most, on the
sign-off command's extraction.

The table below gives the worst clock pin of each level at each corner,
from the check; the two modes read the same slews.

.. table:: Worst clock pin by corner (``make checks-clock-slew-LEVEL``)

   =====  =====  =========================================  =========================================  =========================================
   Level  Run    SS                                         TT                                         FF
   =====  =====  =========================================  =========================================  =========================================
   Lane   R51    93.9 ps, 14 of 18,560 pins over 70 ps      82.2 ps, 7 pins over 70 ps                 79.6 ps, 6 pins over 70 ps
   Lane   R53    48.0 ps, none of 18,594 pins over 70 ps    41.7 ps, none over 70 ps                   40.2 ps, none over 70 ps
   Top    R51    105.4 ps, 31 of 11,118 pins over 70 ps     94.5 ps, 18 pins over 70 ps                92.3 ps, 16 pins over 70 ps
   Top    R54    52.1 ps, none of 11,208 pins over 70 ps    45.0 ps, none over 70 ps                   43.6 ps, none over 70 ps
   =====  =====  =========================================  =========================================  =========================================

4 Resets
========

``core_rst_n`` and ``fabric_rst_n`` are asynchronous and active low, and
either resets the whole scanner. Each is synchronized in its own domain by
three flip-flops, held for 15 more cycles of that domain's clock, and carried
into the other domain through a three-stage synchronizer there. The reset
is synchronous at every register, since the ASAP7 scan flip-flops have no
asynchronous reset, and every clock gate is forced on while its domain is in
reset. The
table below gives the requirements and behaviour of each reset (Design
Specification, section 5.4).

.. table:: Resets

   ==================================  ===================================  ===================================
   Item                                ``core_rst_n``                       ``fabric_rst_n``
   ==================================  ===================================  ===================================
   Minimum low time                    4.0 ns (4 fabric cycles)             4 fabric cycles, 4.0 ns
   Synchronizer                        3 stages on ``core_clk``             3 stages on ``fabric_clk``
   Held inside after the synchronizer  15 core cycles                       15 fabric cycles
   Reaches the other domain            through 3 stages on ``fabric_clk``   through 3 stages on ``core_clk``
   Lanes                               a registered copy at the top and a   through the core domain
                                       register at each lane's pin
   Under ``test_mode``                 drives the core and lane resets      drives the fabric reset directly
                                       directly
   ==================================  ===================================  ===================================

The fabric domain leaves reset only after the core domain, so the stream and
result ports open only when both domains run. ``core_rst_n`` is also sampled
by three stages on ``fabric_clk``, and ``stream_ready`` and ``result_valid``
are gated by both inputs' fabric-clock synchronizers and by the fabric reset.
They go low after the third fabric edge that samples either reset input low,
within 3 fabric cycles of the fall (4 when the first sample resolves high),
so a beat offered in the first cycle after a reset of the minimum length waits
until both domains run.

Under ``test_mode`` the reset ports bypass the synchronizers, the hold
counters and the cross-domain merge (``reset_control``), so that a tester
controls every reset register directly. The lanes' resets then come from
``core_rst_n`` through the register at each lane's pin, one core cycle after
the top's core registers see it. The constraints bound every path from the
reset ports to one fabric period (1,000 ps in func, 10 ns in shift) with
clock latency ignored, and check no hold on them.

5 Port Timing Budgets
=====================

5.1 Reference
-------------

Input and output delays are referenced to the register clock pin nearest the
clock's mean arrival, as the sign-off command's ``at_mean_arrival`` selects
it, so the outside budget counts from the block's mean register clock rather
than from its clock port. In sign-off every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 10 fF. Every minimum delay is 0.

5.2 Top Interface
-----------------

The table below gives the delays outside the top, from
``constraints/deflate_scanner.sdc``.

.. table:: Top port budgets

   ====================================================  ==============  =================  ==========
   Ports                                                 Clock           func               shift
   ====================================================  ==============  =================  ==========
   ``stream_valid``, ``stream_data``, ``result_ready``   ``fabric_clk``  420 ps             420 ps
   ``stream_ready``, ``result_valid``, ``result_data``   ``fabric_clk``  450 ps             450 ps
   ``scan_in[67:0]``, ``scan_out[67:0]``                 ``core_clk``    470 ps, hold only  4.0 ns
   ``scan_in[71:68]``, ``scan_out[71:68]``               ``fabric_clk``  400 ps, hold only  4.0 ns
   ``scan_en``                                           ``core_clk``,   held at 0          4.0 ns
                                                         ``fabric_clk``
   ``test_mode``                                         ``core_clk``    held at 0          held at 1
   ``core_rst_n``, ``fabric_rst_n`` (maximum delay)      none            1,000 ps           10 ns
   ====================================================  ==============  =================  ==========

The scan ports get 40% of the period outside. ``scan_en`` takes its budget
on both clocks, so that shift mode times its setup and hold at the scan
flops of each domain against that domain's shift clock. Outside shift their setup is
not checked, because ``scan_en`` is 0 and ``scan_out`` is defined only in
shift, so their delays there anchor only the hold checks (Design
Specification, section 5.6). The fabric ports keep their functional budgets
in shift mode.

5.3 Lane Ports
--------------

Every lane port is registered next to its pin, so a path between the top and
a lane runs from a register at one level to a register at the other. The
core period is split between the levels, as the table below gives, and the
lane's constraints apply the top's share as the outside delay of every lane
input and output.

.. table:: Lane port budgets

   =====  ========  ==================================  ==============================
   Mode   Period    Top (outside the lane), 70%         Lane, 30%
   =====  ========  ==================================  ==============================
   func   1,176 ps  823 ps across a lane width and the  353 ps for the pin buffer and
                    spine                               the wire to the pin register
   shift  10 ns     7.0 ns                              3.0 ns
   =====  ========  ==================================  ==============================

The lane's Liberty views are written without the driving cell, which the
timing model writer would otherwise count into every arc, and with
``scan_en`` free, so that they hold its setup and hold arcs for the top's
shift mode. Sign-off does not
check that the top's paths to a lane fit within the top's share. The top
times them on the lane's views, and the flat timing check of section 3.2
times them through the lane's netlist.

6 Scan
======

Scan is full scan with SDFH flip-flops, each chain in one clock domain and
at most 2,500 flip-flops long. The SDFH cells have only an inverted output,
so a chain inverts once per flip-flop. The 72 chains are assigned to the
scan ports as the table below gives, with the lengths of the latest chain
lists.

.. table:: Scan chains

   ===========================  ======  ==============  ===============  ========
   Scan port bits               Chains  Clock           Flip-flops each  Run
   ===========================  ======  ==============  ===============  ========
   8L+7 to 8L, lane L = 0 to 7  64      ``core_clk``    1,866 or 1,867   R48
   67 to 64, top                4       ``core_clk``    1,605 or 1,606   R50
   71 to 68, top                4       ``fabric_clk``  577 or 578       R50
   ===========================  ======  ==============  ===============  ========

The R50 top with the R48 lane holds 128,174 scan flip-flops (the top's
chains are stitched at placement, which R50 kept from R49). Each level's
chain list (``scan/LEVEL.chains.txt`` in a release) gives every chain's scan
ports, flip-flop count and inversion count, and the top's list holds the
lanes' chains under the top ports that reach them.

The chains are shifted as follows, as the project's scan check does on the
final netlists (``make checks-scan-LEVEL``).

1. Hold ``core_rst_n`` and ``fabric_rst_n`` high through shift and
   capture, and ``scan_en`` and ``test_mode`` at 1. ``test_mode`` opens
   every group clock gate, and ``scan_en`` opens the feed buffer's entry
   gates, which follow their write enables otherwise. Under ``test_mode``
   both reset inputs reach every reset register with no synchronizer and
   no timed hold check (section 4), so they must not change while either
   clock pulses in shift or in capture.
2. Pulse ``core_clk`` and ``fabric_clk`` with a 10 ns period. Each
   ``scan_in`` bit must arrive within 4.0 ns of a rising edge to be taken at
   the next one, and ``scan_out`` settles within 6.0 ns of a rising edge,
   which leaves 4.0 ns to the tester (the shift budgets of section 5.2,
   counted from the mean register clock of the chain's domain).
3. A bit applied before rising edge c leaves ``scan_out`` after edge
   c + L - 1 on a chain of L flip-flops, inverted when L is odd. A load of
   the longest chain takes 1,867 cycles (18.67 us).

The scan check shifted every chain of the R48 lane and of the R50 top with
the R48 lane (3,750 cycles with ``scan_en`` and ``test_mode`` at 1, Verilator
on the final netlists).

7 Power
=======

7.1 Grid and Bumps
------------------

The supplies are VDD and VSS in one domain, at 0.63 V at SS. The lane has M1
and M2 rails under every row, M5 and M6 straps on a 5.4 um pitch and its M6
straps as supply pins, with an extra M5 pair at each row end beside an SRAM
that lies more than half a pitch from a regular strap. The top has the same rails and M5 and M6 straps, M7 straps on a
10.8 um pitch that also land on the lanes' M6 pins, and a mesh of 1.6 um
straps on a 10 um pitch on M8 and M9.

The mesh is fed from bumps on a 40 um pitch per rail, the two rails' arrays
offset by about half a pitch. Each bump is a 16 um pad centred between two
M9 straps of its rail, with a feed point every 4 um along both straps under
the pad. The table below gives the bump plan that ``flow/bumps.py`` (``make
bumps``) writes into the top's sign-off configuration.

.. table:: Bump plan of the top

   ====  ======================  ===========  ==================  ===========
   Rail  First bump centre (um)  Bumps        Pitch               Feed points
   ====  ======================  ===========  ==================  ===========
   VSS   17.54, 20.0             21 x 10      40 um in x and y    2,100
   VDD   39.94, 40.0             20 x 10      40 um in x and y    2,000
   ====  ======================  ===========  ==================  ===========

7.2 IR Drop and Power
---------------------

The static IR drop budget of 2% per rail is split between the levels, since
the drops add. The SRAMs are taken at 1.2 mW per 256x64, 0.8 mW per 256x32
and 0.4 mW per 64x28. The table below gives the split with the figures of the
latest sign-off runs, at SS on the workload's power, the top fed at the
bumps above.

.. table:: Static IR drop per rail

   ======  ======  ======  ======  =========
   Level   Budget  VDD     VSS     Run
   ======  ======  ======  ======  =========
   Lane    0.5%    0.373%  0.374%  R53
   Top     1.5%    0.301%  0.311%  R54
   ======  ======  ======  ======  =========

A top fed over its 42 M9 pin shapes of each rail, with whole lane supply
straps, read 2.64% (VDD) and 2.72% (VSS) in run R28, which is why the lane
pins come in pieces and the bumps are modelled.

Sign-off puts the lane at 51.10 mW at SS on the lane bench's workload
(R48), and the top at 420.8 mW, each lane counting with the 51.10 mW of
its own run (R50). The idle standard-cell power of the whole scanner, with
a pattern loaded and no stream, is 8.39% of the workload's at SS (13.99 mW
against 166.88 mW, every pin annotated, R50), against a limit of 15%.
Release 1.0 (R46) read 8.43%. The current top, R54 on R53's lane (51.15
mW), reads 421.4 mW and a ratio of 8.48% (14.20 mW against 167.42 mW).
The tables below give R50's split by group and by part.

.. table:: Power of the whole scanner at SS (R50)

   ==================  ==========  ==========
   Group               Workload    Idle
   ==================  ==========  ==========
   Registers           83.8 mW     5.83 mW
   Combinational       25.9 mW     3.38 mW
   Clock tree          57.1 mW     4.78 mW
   SRAMs               157 mW      9.28 mW
   ==================  ==========  ==========

The check also splits the standard-cell power between the top's own cells
and each lane, in the same analysis. The table below gives that split for
R50. The parts add up to the design's groups within 0.08%.

.. table:: Standard-cell power by part at SS, mW (R50)

   ============  ==========  =============  ==========  ==========  =============  ==========
   Part          Registers   Combinational  Clock       Registers   Combinational  Clock
                 (workload)  (workload)     (workload)  (idle)      (idle)         (idle)
   ============  ==========  =============  ==========  ==========  =============  ==========
   Top           5.63        1.67           4.83        0.671       0.345          1.219
   Lane 0        9.80        3.06           6.55        0.645       0.379          0.445
   Lane 1        9.74        3.02           6.52        0.645       0.379          0.445
   Lane 2        9.74        2.99           6.50        0.645       0.379          0.445
   Lane 3        9.72        2.99           6.50        0.645       0.379          0.445
   Lane 4        9.75        3.05           6.52        0.645       0.379          0.445
   Lane 5        9.80        3.03           6.55        0.645       0.379          0.445
   Lane 6        9.81        3.03           6.56        0.645       0.379          0.445
   Lane 7        9.86        3.09           6.59        0.645       0.379          0.445
   Sum           83.85       25.93          57.12       5.833       3.378          4.782
   ============  ==========  =============  ==========  ==========  =============  ==========

8 Long-Life Setup
=================

Timing is signed off at SS (0.63 V, 100 C) and FF with the long-life derates
of ``constraints/long_life.tcl``, which both levels' constraints source. The
derates are the 5% on-chip variation with aging on top, and the SRAM models
hold a typical view only, so the macros carry the aging derate plus a
further 10% for the missing slow and fast views. The table below gives them.

.. table:: Long-life derates

   ======================  =====  =====
   Object                  Late   Early
   ======================  =====  =====
   Cell delay, data        1.124  0.950
   Cell delay, clock       1.092  0.950
   Net delay               1.050  0.950
   SRAM macros             1.177  0.900
   ======================  =====  =====

The derates are applied after the clocks, drivers and loads and before the
port delays. A chip that reuses the committed constraints must keep
``long_life.tcl`` beside them and point ``CONSTRAINTS_DIR`` at that folder.
The project's settings check (``make check-settings``) reads the committed
constraints' text: it fails when a derate is missing or eased, or when the
line of the 150 ps data or the 70 ps clock transition limit is missing. The
timer applies the data limit at every pin; the clock limit is checked on
the final database by the clock transition check (section 3.6).

9 Timing Views
==============

Each Liberty view is written in a session of its own, one corner per session
(SS, TT and FF), because with several corners loaded every view would get the
slow corner's clock-to-output. The session reads the level's constraints in
func mode without the driving cells. Views of a routed database read its SPEF
and propagate the clock, so the clock tree path arcs of ``core_clk`` hold the
block's insertion delay (section 3.2). Views of a placed database keep those
arcs at zero. Every Liberty view is an estimate, because its SRAM arcs come
from the typical-only models under the derates of section 8. The top's flow
times the lane with its SS and FF views, and sign-off reads all three.

A Liberty view holds one arc for both checks, written with the long-life
derates in force, and the top derates it again. Its setup arcs take the
lane's clock with the late derate, while flat timing captures at the lane's
registers with the early one, which is 14.2% of the insertion delay to
those registers less. The top's flow therefore adds 45 ps of setup
uncertainty at the lanes' clock pins in its own mode (80 ps in all), so that
repair leaves that margin on every path into a lane. Hold errs the other
way. An output arc carries the late derates and the top then takes it
early, so hold out of a lane read 39.4 ps (SS) and 22.4 ps (FF) better with
the views than flat, and hold into a lane's port registers read 16 to 21 ps
better at FF (run R36). The top's repair stage on the routed database keeps
40 ps (slow) and 23 ps (fast) of hold beyond its own 5 ps on every path out
of a lane and into a lane's data input (``ECO_BLOCK_HOLD_MARGINS`` in
``flow/backend.mk``). A chip that times this block with the lane views
needs the same margins, or flat timing. The sign-off modes time the views
as written.

The target ``scanner_lane-abstract`` writes the same LEF and Liberty names
from the placed lane with an ideal clock pin, so lane views for integration
must come from ``scanner_lane-views``, run after any abstract build. The
release refuses such a view (section 1.1).

10 Known Limits
===============

The scan rate depends on the content and on whether chunks copy from earlier
chunks. Self-contained chunks of the workload run at 16.000 bytes a core
cycle, 196,608 bytes in 12,288 core cycles (sign-off bench, commit
c2afb81). The table below gives the limits that remain, by their rows in
the Deflate Scanner Design Review, with the rates measured for them.

.. table:: Known limits

   ======  ===============================================  ========================================================
   Row     Limit                                            Measured rate
   ======  ===============================================  ========================================================
   DR-6    Content whose literal codes do not pair in the   1.01 bytes a decode cycle per lane on literal-heavy text,
           9-bit index is decode-bound at one literal a     about 8 bytes a cycle for the scanner (reference model
           cycle                                            count, Design Specification, section 8.2)
   DR-3    Files without flush points need 36 to 1,018      0.60 bytes a core cycle on the no-flush case
           queue entries per chunk against 64, and stall    (system bench, commit 94370d9)
           on a full queue until the scheduler fills
   DR-18   A chunk with a nonzero ``back_reach`` is sent    0.43 bytes a core cycle on English text and 0.93 on
           whole after every earlier chunk and decoded      literal-heavy text (system bench, commit 94370d9)
           alone, since segment credits are not returned
           to the host
   ======  ===============================================  ========================================================

The model's decode rates of section 8.2 of the Design Specification count one
extra cycle for a long code, where the decoder now takes three, so they are
upper bounds for content with many long codes.

11 Status and Open Items
========================

Release 1.0 is run R46: ``make signoff`` with ``SIGNOFF_FLAG=--release``
from a fresh clone of commit b7e3d8b, which built both levels from their
sources, ran the command with ``--release`` on the lane and then on the
top, the project's checks and the release of section 1.1, in 4 hours 29
minutes. The lane ends SIGNOFF PASS with 30 items passed, its views equal
to those in ``views/`` and its figures equal to R41's (setup +11.3 ps at
SS, hold +4.7 ps at FF). The top ends SIGNOFF FAIL on three data
transitions over 150 ps and on the record check, with setup +30.1 ps at SS,
hold +1.6 ps at FF and every other check passed, levels and goals
included. The block is therefore not signed off. Earlier pairs were: R34
and R39 (both SIGNOFF PASS, flat core skew 98.7 ps) and R41 with R42 on
R34's lane (both SIGNOFF PASS, flat core skew 100.3 ps).

Run R47 repeated R46's repair and final stages with the repair stage's
transition buffers placed by their load pins (commit 352eacb). Its whole command
run ends SIGNOFF PASS with 30 items (setup +26.0 ps at SS, hold +3.5 ps at
FF, worst data transition 142.3 ps), so the lane of R46 and the top of R47
each pass a whole run; R47 is no release, since it reused R46's stages up to
detailed routing. Flat timing of R47 still fails (core skew 107.1 ps at SS in func
mode, hold -6.3 ps at FF in shift mode).

Runs R48 to R50 build both levels again on the RTL repaired after
release 1.0, the top with ``scan_en``'s shift budget on both clocks
(section 5.2). The lane ends SIGNOFF PASS with 29 items (setup +11.7 ps at
SS, hold +0.6 ps at FF, R48, repeated in R49 and R50). The top of R49
failed on the clock transition of one leaf net (eleven register clock pins
at up to 100.4 ps against 60 ps at TT) and on the crossings check, whose
configuration then had no entry for the reset inputs in shift mode. R50
repeats R49's top from its repair stage on, which now splits clock leaves
that span too far (section 3.6): its whole run ends SIGNOFF PASS with 29
items, setup +24.9 ps at SS, hold +5.4 ps at FF and its worst clock pin at
33.5 ps at TT. Both levels on the repaired RTL are therefore signed off
in whole runs, the lane by R48 and R50 and the top by R50; the flat core
skew and the clock trunk layers below stay open, and no release of the
repaired RTL has been built from a fresh clone. Run R51, ``make signoff``
from a fresh clone of commit cf932f7, built the lane's views equal to
those of section 1.1 and signed off the lane with R48's figures; its top
was taken on to its GDS without a command run.

The clock transition check of section 3.6, added after R51, failed on
R51's lane (93.9 ps at SS against 70 ps), whose layout equals R48's, and
fails on R51's top (105.4 ps at SS). Run R53 rebuilt the lane with its
clock nets split at global route: SIGNOFF PASS with 29 items (setup
+18.4 ps at SS, hold +1.5 ps at FF) and the clock transition check passed
(48.0 ps at SS). Its views are those of section 1.1. Run R54 built the top
on them, with its register tree repeated before detailed routing (section
3.6): its whole run ends SIGNOFF PASS with 29 items, setup +15.6 ps at SS,
hold +7.5 ps at FF and its worst data transition 144.1 ps at SS; the clock
transition check passes (52.1 ps at SS), and so does flat timing with
R53's lane, core skew included (95.6 ps at SS, section 3.2). Both levels
of the repaired RTL are therefore signed off on the committed lane views
and against the clock transition limit; the clock trunk layers stay open,
and no release of the repaired RTL has been built from a fresh clone.

The table below gives every row of the sign-off pending list.

.. table:: Open items of the sign-off pending list

   ==============================  ================================================================
   Item                            State
   ==============================  ================================================================
   ``clock_trunk_layers``          32 of 142 lane trunk nets off M5 and M6, up to 4.7 um on M3
                                   (R53), and 20 of 237 top trunk nets off M6 and M7, up to 10.4
                                   um on M4 (R54, section 3.5)
   ==============================  ================================================================

The table below gives the further open items that bear on integration.

.. table:: Other open items for integration

   ==========================================  ===========================================================
   Item                                        State
   ==========================================  ===========================================================
   Release of the repaired RTL                 ``make signoff`` with ``--release`` from a fresh clone;
                                               R54's top was built in R53's build folder from its
                                               global route on, and not released
   Top abstract                                Written by R38's build, not released (section 1.2)
   Core skew margin                            R54 reads 95.6 ps at SS against 100 ps (section 3.2);
                                               a lane whose own window widens, as R41's did, can
                                               take it over the target
   Lane view hold arcs                         Written with the late derates; the top keeps 40 ps (SS)
                                               and 23 ps (FF) of extra hold on lane paths (section 9)
   ==========================================  ===========================================================
