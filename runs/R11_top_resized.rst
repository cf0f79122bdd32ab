.. ----------------------------------------------------------------------------
.. R11_top_resized.rst  Top placement on the 836 x 418 um outline
.. ----------------------------------------------------------------------------

========================================
R11, R13 and R20 Top on the Resized Lane
========================================

R11 placed the top of commit d3488b1 on the 836.352 x 418.176 um outline
that follows from the 182.016 um lane, with the lane's abstract from R10
(``make deflate_scanner-place THREADS=5``). The first attempt read a lane
Liberty view that carried 4.8 to 28 ns of clock-tree insertion, because
``write_timing_model`` counts the unbuffered gated branches of a placed lane
as clock network::

   timing_type : max_clock_tree_path;  values("28352.67969")
   -4781.00 -3640.00   macro clock tree delay
   wns max -4553.48

Views of a placed lane now keep an ideal clock pin (the clock tree path arcs
are written as zero), and views of a lane with its tree keep the real
insertion. The top's floorplan and placement stages now also follow the
content of the lane views, which the first rerun did not, so it kept the old
placement. The corrected run read::

   detailed place report_wns    wns max -284.65
   timing func   core_clk   setup WNS -284.6 ps
   timing func   fabric_clk setup WNS 49.5 ps

The worst core paths were in the reconcile scheduler: the delayed byte
counts, the source search offset, the chunk start offsets and the frontier
increment. Synthesis maps every adder and comparator of the top to a ripple
chain of half and full adders, about 1.0 to 1.3 ns for 16 bits after
placement, and it flattens a written carry select or prefix tree back into
that chain. Comparisons written as AND-OR carry functions without a sum
survive.

The fix (commit e95061a) writes the scheduler's comparisons as carry-tree
functions (each shown equal to the arithmetic form by a Yosys ``sat`` proof
while the change was made), keeps the carry mask of every 16-bit increment in
a register so that only an XOR follows it, registers the frontier's lane
compare and final flag, replaces the per-chunk history by running byte totals
summed over two cycles, and looks up a copy's source chunk in one cycle
instead of one chunk a cycle. The packet decoder's expected sequence number
and the stitcher's oldest lane (now one-hot) follow the same pattern. The
crossbar's nine-cycle latency and the release rule are unchanged.

.. table:: Top placement before and after the scheduler changes

   ========================  ==============  ==============
   Figure                    R11 (d3488b1)   R13 (e95061a)
   ========================  ==============  ==============
   WNS core_clk, ps          -284.6          +32.6
   WNS fabric_clk, ps        +49.5           +14.5
   ========================  ==============  ==============

The frontier now advances at most once every four cycles (three before). The
fill wait compares the written bytes with the copy's end in full width,
which differs from the old word compare only for a copy past byte 8,191.
The system bench passed with 16.00 bytes a cycle.

R20 placed the top of c920370 with scan: the lane views and chain list come
from R19, and the top's own flops form four chains of 1,595 on ``core_clk``
and four of 543 or 544 on ``fabric_clk``; the floorplan check follows all
8,554 of them. In func mode the placement checks read::

   timing func   core_clk   setup WNS -433.6 ps
   timing func   fabric_clk setup WNS -16.9 ps

Every functional register-to-register path of the top is within 17 ps. The
core misses are the scan ports: 31 ``scan_out`` ports at -433.6 ps and 15 lane
``scan_in`` pins at -101 ps. The lane chains run from the lanes' pins on the
spine to the top's scan ports on the north and south die edges, up to 400 um,
and the project gives the scan ports 40% of the core period outside the top
in func mode as well as in shift mode (a setting of the top's sign-off
configuration, not of the specification, which asks 4 ns in shift mode
only). The fabric miss (-16.9 ps) is ``scan_en`` into the stream FIFO's scan
enables, under the FIFO crossing's bound. Either the scan ports' functional
budget or their placement must change. Not run: clock tree, routing, hold at
FF.
