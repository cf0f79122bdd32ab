.. ----------------------------------------------------------------------------
.. R17_lane_scan_timing.rst  Lane placement with scan to the timing target
.. ----------------------------------------------------------------------------

===================================
R17 to R19 Lane Placement with Scan
===================================

With scan in the flow, the lane of R12's RTL lost about 28 ps on data paths
to the SDFH cells, and a first run with scan on the working tree read
-89.4 ps, on the token take into the copier's accept position. Three rounds
of changes followed, each placed with ``make scanner_lane-place`` (scan swap
and stitch included, flow mode).

.. table:: Lane placement with scan

   ====  =======  ==========  =========  =========================================
   Run   Commit   WNS, ps     TNS, ps    Worst path
   ====  =======  ==========  =========  =========================================
   R17   8e148a8  -62.5       -250       DFA pair count through the chunk handover
   R18   5f7c862  -70.9       -231       chain end to ``scan_out[0]``, 120 um away
   R19   c920370  +3.0        0          none failing
   ====  =======  ==========  =========  =========================================

The changes were these:

- 8e148a8. The copier's accept position and room come from one subtract of
  the token's bytes from the room, whose borrow selects the clamped result
  (position plus room stays equal to the chunk length), instead of a compare,
  a clamp and an add in series. The queue count selects a precomputed
  increment or decrement. The DFA's end test is a carry tree.
- 5f7c862. The DFA's pair counts, which follow the scan status through the
  handover select, use carry-tree increments and decrements. After this the
  worst internal path was -18.1 ps (table builder code limits), and only
  ``scan_out[0]`` missed the target.
- c920370. The flow stitches chain k over the k-th strip of the lane, but
  the scan inputs stood at the west end of the pin row and the outputs at
  the east end. Each chain's input and output pins now stand together between
  the data groups, in chain order.

An attempt to test the DFA's end by equality, on the argument that the scan
position never passes the chunk's last pair, failed the lane bench in three
runs (errors, headers, stored) with no progress after an error chunk, and
was dropped.

R19 used 54% of the core (17,785 um2 of cells), 88,209 cells after
synthesis, and eight chains of 1,867 flops. Its worst hold slack at SS
with ideal clocks is -15.6 ps on inputs with a zero minimum delay, which the
flow repairs after the clock tree. Not run on these commits: clock tree,
routing.
