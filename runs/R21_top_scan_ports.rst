.. ----------------------------------------------------------------------------
.. R21_top_scan_ports.rst  Top placed with scan, scan ports timed in shift only
.. ----------------------------------------------------------------------------

===================================
R21 Top Placed with Scan, Ports Cut
===================================

Run R20 placed the top with scan on commit c920370 and missed the core
clock by 433.6 ps, all of it on the scan ports: 31 ``scan_out`` ports and 15
lane ``scan_in`` pins, behind chains that run up to 400 um from the lanes'
pins on the spine to the top's scan ports on the north and south edges. The
top's constraints gave the scan ports 40% of the core period in functional
mode as well as 4.0 ns of the 10 ns shift period, which the specification
sets only for shift mode. The fabric clock missed by 16.9 ps on ``scan_en``
into the stream FIFO's scan enables, where the crossing bound of one fabric
period overrode the flow mode's multicycle on ``scan_en``.

Change
------

``constraints/deflate_scanner.sdc`` now drops the setup of the scan data
ports outside shift mode (``set_false_path -setup``, hold kept), with the
reason beside it: no register of the RTL reads ``scan_in``; the stitch joins
each ``scan_in`` bit only to the scan input of its chain's first flop or to
a lane's ``scan_in`` pin; functional mode holds ``scan_en`` at 0, and an
SDFH flop with SE at 0 loads D; ``scan_out`` is defined only in shift mode.
The flow's mode drops the setup of ``scan_en`` in place of the multicycle of
eight periods (hold kept), since its setup exists only in shift mode, where
the sign-off run times it. The lane's constraints make the same change for
``scan_en``. The sign-off configuration keeps the functional scan port
entry, which the command needs for every delay that the SDC sets.

Result
------

The top was synthesized, floorplanned and placed again with these
constraints, on the lane views of R19 (c920370 RTL, placed lane, ideal clock
pin), in a build folder of its own. The project's placement checks in
functional mode read::

   timing func   core_clk   setup WNS -5.1 ps
   timing func   fabric_clk setup WNS -37.8 ps
   tns max -2194.9
   Design area 272706 um^2 78% utilization.
   Total cells:                   51341

.. table:: Top placed with scan, before and after (SS, ideal clocks)

   ===============================  ===============  ===============
   Figure                           R20              R21
   ===============================  ===============  ===============
   WNS core_clk, ps                 -433.6           -5.1
   WNS fabric_clk, ps               -16.9            -37.8
   Hold WNS (ideal clocks), ps      -                +37.9
   ===============================  ===============  ===============

Both clocks are within the bars of the trial netlist (-59 ps core, -50 ps
fabric). The worst core path runs in the reconcile scheduler, from
``start_span[0]`` to ``start_offset[12]``. The worst fabric path runs from
the ``stream_valid`` port (420 ps outside) through the write pointer's
increment to ``stream_buffer.write_open``: 574 ps of logic against the
550 ps that the port budget and the uncertainty leave. The placement checks'
only failure is the two reset synchronizers' first stages, which OpenSTA's
``check_setup`` lists as unconstrained although the reset ports carry a
``set_max_delay``; the sign-off command reports the same ports as "timed by
set_max_delay alone" (a note, not a failure).

Not run on this placement: the clock tree, routing, and the placement of the
top on lane views of the lane's final RTL (commit of this record), which
changed the summary unit's take pin register.
