.. ----------------------------------------------------------------------------
.. R5_lane_placement_timed.rst  Lane placement with every group timed
.. ----------------------------------------------------------------------------

===================================
R5 and R7 Lane Placement, All Timed
===================================

R5 repeated the lane placement of R3 on commit 7cf2710, in which the front
and back end groups run on the root clock instead of behind a gate with a
constant enable. With those registers timed the flow's report read::

   detailed place report_tns    tns max -1070414.38
   detailed place report_wns    wns max -967.79
   Startpoint: front.builder.c_first_rank[1]$_DFFE_PP_
   Endpoint: front.aligner.fill[18]$_SDFF_PP0_

A listing of the worst slack per register group put all the large misses in
the decode front end: the bit aligner's fill and position (-968 and -945),
the table SRAM addresses (-798), the token decoder's remaining and stored
counts (-754, -749), the long-code rank (-741) and the decoder's state and
parse control (-700 or so), all after the lit/len SRAM or the long-code
compare.

The fix (commit 7f512b8) took every decision that follows the SRAM output,
other than the loop itself, a cycle later from registered values, registered
the long-code entry and its look-ahead, and replaced the code-length decode's
priority encoder by a direct select. R7 repeated the placement on that
commit::

   detailed place report_tns    tns max -17995.96
   detailed place report_wns    wns max -272.60

.. table:: Lane placement before and after the front-end retiming

   ========================  ==============  ==============
   Figure                    R5 (7cf2710)    R7 (7f512b8)
   ========================  ==============  ==============
   Cells after synthesis     86,871          86,509
   WNS core_clk, ps          -967.8          -272.6
   TNS core_clk, ps          -1,070,414      -17,996
   Utilization               50.0%           50.0%
   ========================  ==============  ==============

Both ran on the 194.496 um floorplan. The remaining misses lie in the bit
aligner's 256-bit look-ahead shifter and the table address loop. After R7 the
floorplan was resized to 182.016 um from the synthesis after the area pass
(design specification, section 6.1); CI's placement checks run on that
outline. Not run: clock tree, routing, hold.
