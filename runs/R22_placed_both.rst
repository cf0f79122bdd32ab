.. ----------------------------------------------------------------------------
.. R22_placed_both.rst  Both levels placed with scan after the first tree's fixes
.. ----------------------------------------------------------------------------

=====================================
R22 and R23 Both Levels Placed Again
=====================================

The lane's first tree with setup repair on (R24, from the placement of R19)
left one failing endpoint and a handful of transition misses that repair
could not reach. This record covers the changes that followed and both
levels placed again from them; R24 records the tree and routing runs.

Findings from the lane's tree (R24)
-----------------------------------

The flow's repair after the tree stopped at::

   final |  2 | 54 | 2 | 0 | 2 | +0.0% | -63.151 | -1289.7 | -63.2 | 1 | summary_gate.gate/ENA

and a timing report on that database showed the path: the lane pin
``summary_take`` (823 ps outside, counted from the registers' mean clock
arrival of 409 ps) through four gates into the enable of the summary
group's clock gate, which its clock reaches at 213 ps, so the gate's
setup check lost 196 ps of skew besides the port budget::

   409.5  409.5   clock network delay (propagated)
   823.0 1232.5 ^ input external delay
          1355.5   data arrival time
   213.4 1389.4   clock network delay (propagated)
          -72.7   slack (VIOLATED)

The specification has every lane port registered next to its pin; this one
fed the gate's enable directly. The same database had transition misses
that repair left alone, because they are on nets of ports::

   scan_out[2]   150.00  415.49 -265.49 (VIOLATED)
   summary_gate.gate/SE  150.00  217.38  -67.38 (VIOLATED)
   test_mode     150.00  188.71  -38.71 (VIOLATED)
   core_clk      150.00  170.46  -20.46 (VIOLATED)
   refq_dest[8]  150.00  158.48   -8.48 (VIOLATED)

The scan chains end where the stitch leaves them, up to 188 um from their
``scan_out`` pins; ``test_mode`` ran 117 um from its pin to the two clock
gates, which the placer had put 75 to 85 um from the clock pin; the clock
pin drove 90 um of wire to the tree's first buffers. A trial on the placed
database confirmed that ``repair_design`` finds these nets and inserts
nothing.

Changes
-------

- RTL: the summary unit's take and state pin registers run on the lane's
  root clock, and the summary gate's enable no longer takes the pin
  (``chunk_summary``, ``scanner_lane``). The behaviour at the ports is
  meant to stay the same cycle for cycle (argued from the enable's terms,
  not proved); the lane bench and its mutant draw passed (29 of 30, 19 of
  20).
- RTL, top: the stream FIFO registers each accepted beat and writes it into
  the storage one fabric cycle later, and forms both outcomes of its full
  compare from registers (R21's worst fabric path ran from the
  ``stream_valid`` port through the pointer increment). The pointer that
  the core side sees moves with the storage write. The system bench and its
  draw passed (16.00 bytes a cycle).
- Flow: a buffer beside each pin whose net reaches more than 45 um into the
  core (``flow/port_buffers.tcl``, after the stitch and before repair); the
  lane's two clock gates beside the clock pin after global placement
  (``flow/scanner_lane/gates.tcl``), as the plan sets them; a BUFx12 root
  buffer at the lane's clock pin before the tree
  (``flow/scanner_lane/clock.tcl``).
- Flow: the clock trunk's non-default rule keeps the default width and
  doubles only the spacing (``flow/cts_post.tcl``); see R24.

Results
-------

.. table:: Both levels placed with scan (SS, ideal clocks, placement parasitics)

   ==========================  ===============  ===============
   Figure                      R22 lane         R23 top
   ==========================  ===============  ===============
   Setup WNS core_clk, ps      -15.7            +27.2
   Setup WNS fabric_clk, ps    -                +56.0
   Setup TNS, ps               -51.3            0
   Cells                       88,322           52,111
   Utilization                 54%              78%
   Pins buffered at the pin    11               67
   Scan chains                 8 x 1,867        4 x 1,595, 4 x 577
   ==========================  ===============  ===============

The lane's figures are the flow's own report after detailed placement::

   tns max -51.32
   wns max -15.71
   Design area 17752 um^2 54% utilization.

The top was placed on the lane views written from R22's placed database,
and its placement checks in functional mode read::

   timing func   core_clk   setup WNS 27.2 ps
   timing func   fabric_clk setup WNS 56.0 ps

Both levels are within the bars of the trial netlist (-59 ps core, -50 ps
fabric). The top's placement checks still list the two reset synchronizers'
first stages as unconstrained (see R21).
