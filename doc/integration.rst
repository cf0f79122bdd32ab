.. ----------------------------------------------------------------------------
.. integration.rst  Hand-off views, outline, clocks and status
.. ----------------------------------------------------------------------------

=================================
Deflate Scanner Integration Notes
=================================

The Deflate scanner is placed in the chip as one hard block, the top
``deflate_scanner``, which contains eight placed copies of the hardened lane
``scanner_lane``. The ports and their protocols are given in the Deflate
Scanner Interface Specification, section 2, and the sizes, clocks and power
plan in the Deflate Scanner Design Specification.

1 Hand-off Views
================

Every view is built by ``make`` under ``build/LEVEL/``, where LEVEL is
``deflate_scanner`` or ``scanner_lane`` (``BUILD=DIR`` moves the folder). The
table below gives each view with the target that builds it. Views marked as
estimates carry SRAM timing from the typical-only SRAM models (section 5).

.. table:: Hand-off views of each level

   ===================  =====================================  ====================  ========
   View                 File under ``build/LEVEL/``            Target                Estimate
   ===================  =====================================  ====================  ========
   Layout (GDS)         ``6_final.gds``                        ``LEVEL-final``       no
   Abstract (LEF)       ``views/LEVEL.lef``                    ``LEVEL-views``       no
   Liberty SS, TT, FF   ``views/LEVEL_SS.lib``, ``_TT``,       ``LEVEL-views``       yes
                        ``_FF``
   Netlist              ``views/LEVEL.v``                      ``LEVEL-views``       no
   Parasitics (SPEF)    ``views/LEVEL.spef``                   ``LEVEL-views``       no
   Scan chain list      ``scan_chains.txt``                    ``LEVEL-place``       no
   ===================  =====================================  ====================  ========

The top's GDS holds the lane's layout, with the lane's via cells renamed so
that they cannot merge with the top's. The chain list gives each chain's scan
ports, flip-flop count and inversion count, and the top's list holds the
lanes' chains under the top ports that reach them.

The constraints are not built. They are ``constraints/deflate_scanner.sdc``
and ``constraints/scanner_lane.sdc``, each reading
``constraints/long_life.tcl``. The ``6_final.sdc`` of the final stage is in
the flow's own mode (section 3) and must not be used for sign-off.

The target ``scanner_lane-abstract`` writes the same LEF and Liberty names
from the placed lane with an ideal clock pin, so lane views for integration
must come from ``scanner_lane-views``, run after any abstract build.

2 Outline, Pins and Layers
==========================

The top is a 2:1 rectangle of 836.352 x 418.176 um. The lanes, each
182.016 um square, stand in two rows of four flush with the north and south
die edges (north row R0, south row MX), with the 54.144 um spine between the
rows. The 60.672 um west column holds the fabric pins, both FIFOs and the
packet decoder (Design Specification, section 6.2).

Every top pin is on the west edge, on M4 and at least 0.192 um apart, in the
three bands that the table below gives. Within a band the pin placer sets the
positions, and the bits of ``stream_data`` and of ``result_data`` are each
kept together in order.

.. table:: Pin bands on the west edge

   ======  ======================  ==============================================================
   Band    From the south edge     Ports
   ======  ======================  ==============================================================
   North   278.784 to 418.176 um   ``scan_in[71:0]``, ``scan_en``, ``test_mode``, ``core_rst_n``
   Middle  139.392 to 278.784 um   ``stream_*``, ``result_*``, ``core_clk``, ``fabric_clk``,
                                   ``fabric_rst_n``
   South   0 to 139.392 um         ``scan_out[71:0]``
   ======  ======================  ==============================================================

The top routes signals on M2 to M7 (clock nets from M4), and M8 and M9 carry
only the power mesh. The lanes route on M1 to M6 and block those layers to
the top. The block has no feed-through, and its LEF is written with every
occupied layer blocked over the whole outline, so the abstract offers no
track over the block for chip wiring. The table below gives the use of each
layer.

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

The supplies are VDD and VSS in one domain. The top's supply pins are the M9
straps, and the mesh is fed from bumps on a 40 um pitch per rail (Design
Specification, section 7). The sign-off configuration takes the bumps as
16 um pads, each centred between two M9 straps of its rail, with a feed point
every 4 um along both straps under the pad (``flow/bumps.py``). The top's M7
straps cross each lane on a 10.8 um pitch and land on its M6 supply pins.

The lane's LEF gives each M6 supply strap as pieces of 10.8 um, each centred
on one of the top's M7 pairs. The metal is one strap, and a LEF reader sees
one pin. The pieces are there for drop analysis at the top, which draws a
block's current at the middle of each pin shape, so that the lane's current
enters along its straps as it is drawn. A chip that places the lane must keep
an M7 pair on the middle of each piece.

The static IR drop budget of 2% per rail is split between the levels, since
the drops add. The table below gives the split with the figures of the last
runs. The SRAMs were taken at 1.2 mW per 256x64, 0.8 mW per 256x32 and 0.4
mW per 64x28. R29's top has the mesh, lane pins and bump feed points
above. R28's, fed over its 42 M9 pin shapes of each rail with whole lane
supply straps, read 2.64% (VDD) and 2.72% (VSS).

.. table:: Static IR drop budget per rail

   ======  ======  ============  ============
   Level   Budget  VDD           VSS
   ======  ======  ============  ============
   Lane    0.5%    0.413% (R29)  0.415% (R29)
   Top     1.5%    0.344% (R29)  0.324% (R29)
   ======  ======  ============  ============

3 Clocks, Resets and Modes
==========================

The two clocks are asynchronous to each other. The core clock is carried from
its west pin by repeaters on M6 to a root at the spine's centre. The table
below gives the clock settings of the constraints.

.. table:: Clocks

   ==============  ==================  ============  ============  ===========  ==========
   Clock           Functional period   Shift period  Setup margin  Hold margin  Ideal slew
   ==============  ==================  ============  ============  ===========  ==========
   ``core_clk``    1,176 ps (850 MHz)  10 ns         35 ps         8 ps         40 ps
   ``fabric_clk``  1,000 ps (1.0 GHz)  10 ns         30 ps         8 ps         40 ps
   ==============  ==================  ============  ============  ===========  ==========

The constraints limit data transitions to 150 ps and clock path transitions to
70 ps, and the sign-off command holds clock pins to 60 ps at TT. Paths
between the two clocks, which cross through the FIFOs' Gray pointers, are
bounded by the shorter period with clock latency ignored and have no hold
check.

Both levels are timed with the long-life derates below. The SRAM models hold a
typical view only, so the macros carry the aging derate plus a further 10% for
the missing slow and fast views.

.. table:: Long-life derates

   ======================  =====  =====
   Object                  Late   Early
   ======================  =====  =====
   Cell delay, data        1.124  0.950
   Cell delay, clock       1.092  0.950
   Net delay               1.050  0.950
   SRAM macros             1.177  0.900
   ======================  =====  =====

The constraints take their mode from ``SIGNOFF_MODE`` or ``SDC_MODE`` (default
``func``) and find the derates through ``CONSTRAINTS_DIR``. They source the
sign-off command's ``sdc.tcl`` for the arrival reference of section 4, so they
must be read where that command is installed. Mode ``func`` holds ``scan_en``
and ``test_mode`` at 0, and mode ``shift`` holds both at 1 with both clocks at
10 ns. The flow's own mode leaves both free, so that repair sees the shift
paths, and serves implementation only.

Scan is full scan with SDFH flip-flops, each chain in one clock domain and at
most 2,500 flip-flops long. The SDFH cells have only an inverted output, so a
chain inverts once per flip-flop. The 72 chains are assigned to the scan ports
as the table below gives, with the lengths of run R27.

.. table:: Scan chains

   ===========================  ======  ==============  ===============
   Scan port bits               Chains  Clock           Flip-flops each
   ===========================  ======  ==============  ===============
   8L+7 to 8L, lane L = 0 to 7  64      ``core_clk``    1,867
   67 to 64, top                4       ``core_clk``    about 1,595
   71 to 68, top                4       ``fabric_clk``  about 577
   ===========================  ======  ==============  ===============

``core_rst_n`` and ``fabric_rst_n`` are asynchronous and active low, and
either resets the whole scanner. Each must be held low for at least 3 cycles
of its own clock, 3.53 ns for ``core_rst_n`` and 3.0 ns for ``fabric_rst_n``
(Design Specification, section 5.4). ``stream_ready`` and ``result_valid`` go
low within 12 fabric cycles of either reset falling and stay low until both
domains are out of reset. Under ``test_mode`` the reset ports bypass the
synchronizers, and the constraints bound every path from them to one fabric
period (1,000 ps in func, 10 ns in shift) without a hold check.

4 Port Timing Budgets
=====================

Input and output delays are referenced to the register clock pin nearest the
clock's mean arrival, as the sign-off command's ``at_mean_arrival`` selects it,
so the outside budget counts from the block's mean register clock rather than
from its clock port. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every
output drives 10 fF. The table below gives the delays outside the block, and
every minimum delay is 0.

.. table:: Top port budgets

   ====================================================  ==============  =================  ==========
   Ports                                                 Clock           func               shift
   ====================================================  ==============  =================  ==========
   ``stream_valid``, ``stream_data``, ``result_ready``   ``fabric_clk``  420 ps             420 ps
   ``stream_ready``, ``result_valid``, ``result_data``   ``fabric_clk``  450 ps             450 ps
   ``scan_in[67:0]``, ``scan_out[67:0]``                 ``core_clk``    470 ps, hold only  4.0 ns
   ``scan_in[71:68]``, ``scan_out[71:68]``               ``fabric_clk``  400 ps, hold only  4.0 ns
   ``scan_en``, ``test_mode``                            ``core_clk``    470 ps             4.0 ns
   ``core_rst_n``, ``fabric_rst_n`` (maximum delay)      none            1,000 ps           10 ns
   ====================================================  ==============  =================  ==========

The scan ports get 40% of the period outside. Outside shift their setup is
not checked, because ``scan_en`` is 0 and ``scan_out`` is defined only in
shift, so their delays there anchor only the hold checks (Design
Specification, section 5.6).

5 Timing Views
==============

Each Liberty view is written in a session of its own, one corner per session
(SS, TT and FF), because with several corners loaded every view would get the
slow corner's clock-to-output. The session reads the level's constraints in
func mode without the driving cells, which the timing model writer would
otherwise count into every arc. Views of a routed database read its SPEF and
propagate the clock, so the clock tree path arcs of ``core_clk`` hold the
block's insertion delay. Views of a placed database keep those arcs at zero.
Every Liberty view is an estimate, because its SRAM arcs come from the
typical-only models under the derates of section 3. The top's flow times the
lane with its SS and FF views, and sign-off reads all three.

A view's setup arcs take the lane's clock with the late derate, while flat
timing captures at the lane's registers with the early one, which is 14.2% of
the insertion delay to those registers less. The top's flow therefore adds
45 ps of setup uncertainty at the lanes' clock pins in its own mode (80 ps in
all), so that repair leaves that margin on every path into a lane. The
sign-off modes time the views as written.

The top's core tree takes a lane's insertion as the mean of the minimum and
maximum clock tree path of the lane view's ``core_clk`` pin, from the slowest
loaded view. The top's register groups are balanced by delay buffers to the
mean arrival at the lane clock pins plus that insertion, and the lane branch
is delayed instead where the groups are already late. The target is a core
skew of 100 ps across the hierarchy (Design Specification, section 7). In run
R27 the top's groups landed at 1,013.5 to 1,052.7 ps after the ``core_clk``
port against a target of 1,030.7 ps (SS, placement parasitics). A change of
the lane therefore needs new lane views from its final database and a new top
clock tree.

6 Status for Integration
========================

The design is not signed off. RTL freeze is declared at 359f143, and the
lane's RTL changed after it in commits e5e4e7a and 1e07284 (clock gates on
the feed buffer's entries, register names for the reference queue's stages
and the copier's last word). Run R33 built the lane from that RTL with a
repair stage on the routed database: it passes 23 items of its sign-off
run, among them slack (setup +9.5 ps, hold +2.5 ps), electrical, size
(75,594 logic cells), rtl and IR drop (0.37%), and fails routing, DRC and
LVS (the repair's extraction dropped the router's patches before its
database was written, fixed in commit 65a7cb7 and not yet run) and clocks
(one port register 66.6 ps before the mean at SS). The top was last built
on R32's lane (run R32, top): it passes 27 items, among them slack (setup
+22.0 ps, hold +7.1 ps), clocks, IR drop (0.35%), DRC, LVS and routing,
fails electrical (2 pins up to 162.8 ps) and is open on levels. The
idle-to-load power ratio passes at 7.81% (R31). The table below gives the
open items by their names in the sign-off pending list.

.. table:: Open items (runs R31 to R33)

   ==============================  ================================================================
   Item                            State
   ==============================  ================================================================
   ``scanner_lane:routing``,       Minimum-area, corner spacing and via enclosure markers and 12 M2
   ``:drc``, ``:lvs``              shapes missing from the GDS, from the repair stage's extraction
                                   before its database was written (R33)
   ``scanner_lane:clocks``         Port skew 66.6 ps at SS against 58.8 ps at one port register
                                   (R33)
   ``deflate_scanner:electrical``  2 pins up to 162.8 ps against 150 ps (R32 top, built before
                                   the repair stage)
   ``deflate_scanner:levels``      Follows the lane's own run (R33's fails), and the top's layout
                                   holds the R32 lane
   ``flat_timing``                 Core skew in func mode 134.9 ps at SS against 100 ps, at lane
                                   7's summary take register; flat setup -23.7 ps at SS (R32 top,
                                   fast corner not run)
   ``clock_trunk_layers``          Trunk segments below the trunk layers at both levels
   ==============================  ================================================================

The lane's clock pin is 0.160 um high
from commit 365fcde. The top's hand-off views (``make deflate_scanner-views``)
have not been written in a recorded run.
