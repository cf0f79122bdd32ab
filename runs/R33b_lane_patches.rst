.. ----------------------------------------------------------------------------
.. R33b_lane_patches.rst  Router patches kept through the repair stage
.. ----------------------------------------------------------------------------

==================================================
R33b Router Patches Kept Through the Repair Stage
==================================================

R33's routing, drc and lvs items failed on shapes that the detailed router
had made and the written database no longer held (21,824 minimum areas,
8,280 corner spacings, 12 M2 shapes missing from the GDS). R33b takes R33's
detailed route (``5_3_fillcell.odb`` of build ``dsc-run8``) through the
repair and final stages of commit 65a7cb7, which writes the repair's
database before its last extraction, with ``make scanner_lane-views
THREADS=8`` in a clean clone. The first start was stopped with the make
process at the end of the repair stage, and the final stage was run again
on the repair's database at 4 threads.

Cause
-----

An extraction in OpenROAD rewrites each net's wire in memory. A census of
R33's detailed route before and after ``extract_parasitics``, with no other
step between them, reads:

.. code-block:: text

   census took 9 s: nets 90706 entries 4267946 patches 150956
   wire_census: R33 sequence, after extraction: 90706 nets with wires, 791872 entries, 0 patches (routed: 90706, 4267946, 150956)
   [ERROR FLW-0950] wire_census: R33 sequence, after extraction holds fewer entries than the routed database (791872 against 4267946)

So every patch rectangle and most of the wire entries are gone once the
parasitics are extracted, and a database written after it has lost them.
The repair stage of R33 extracted before writing. The census
(``flow/wire_census.tcl``) is now a guard in the repair stage and in the
final stage: each stops when the database it is about to write holds fewer
nets with wires, wire entries or patches than the routed one it came from.
The lines above are the guard failing on R33's sequence.

Result
------

The repair made the same edits as R33's (3 SLVT swaps, 36 hold buffers,
buffers on 2 nets and 2 output ports) and ended at setup -9.0 ps and hold
+2.5 ps on its extraction; the final stage's SLVT swaps (203 cells) then
followed as in R33. ``signoff run --only routing,drc,lvs -j 3`` on the
result:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 195 s
           fail pending/*: nothing fails under the pending row scanner_lane:lvs: remove the row
   FAIL  routing      6 of 7 items passed, 711 s
           fail pending/*: nothing fails under the pending row scanner_lane:routing: remove the row
   FAIL  drc          3 of 4 items passed, 1482 s
           fail pending/*: nothing fails under the pending row scanner_lane:drc: remove the row

Every item of the three passes, and only the pending rows that R33 left
fail. The rows were removed. The other items were not run on R33b, since
R34 rebuilds the lane from its tree.
