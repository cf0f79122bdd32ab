.. ----------------------------------------------------------------------------
.. R10_lane_decode_loop.rst  Lane placement on 182 um and decode loop retiming
.. ----------------------------------------------------------------------------

======================================
R10 and R12 Lane Decode Loop Retiming
======================================

R10 placed the lane of commit d3488b1 on the resized 182.016 um outline with
the flow's own settings (timing-driven global placement, repair at the
floorplan and after resizing), ``make scanner_lane-place THREADS=5``. The
report read::

   detailed place report_tns    tns max -10894.92
   detailed place report_wns    wns max -240.30
   Startpoint: front.builder.c_first_rank[0]$_DFFE_PP_
   Endpoint: front.builder.long_entry[3]$_DFF_P_

The same RTL with four scan ports gave -254.11 ps. The worst paths were the
long-code compare of the table builder into the long entry, the bit aligner's
fill and position after the late ``consume``, and the token decoder's
remaining count. In the Huffman loop the bits taken drove the 64-bit shift of
the rotated ring and the 20-bit position and fill adds in one cycle.

The fix (commit de134e4) changed four units:

- The bit aligner loads a 64-bit look-ahead register from the ring rotated to
  the read position, so the bits taken meet only the last shift. The carry and
  borrow of the low six bits of position and fill are held for one cycle, and
  the look-ahead is marked not valid for one cycle after a seek or a short
  beat load.
- The token decoder selects its entry from registers only, captures the extra
  bits at decode time, and its token queue shifts, so its outputs come from
  flip-flops.
- The table builder checks the code limit one cycle after its sum, computes
  the first code length in a stage of its own, precomputes the ranks and
  registers the symbol-list read before it builds a long entry.
- The header parser registers the first data beat.

A long code now costs three extra cycles instead of two. Short increments and
decrements are written out bit by bit, because the flow's adder extraction
turns a written carry select back into one ripple chain.

.. table:: Lane placement before and after the retiming

   ==========================  ==============  ==============
   Figure                      R10 (d3488b1)   R12 (de134e4)
   ==========================  ==============  ==============
   Cells after synthesis       86,509          88,266
   WNS core_clk, ps            -240.3          -42.4
   TNS core_clk, ps            -10,895         -436
   ==========================  ==============  ==============

R12's worst paths are the token take into the copier's accept position
(-42.4 ps), the long-code hit compare into the symbol-list read (-20.4 ps)
and the back-reference queue count (-7.3 ps). The Huffman SRAM loop has 22 to
37 ps to spare. Between runs of nearly the same RTL the placement moved the
worst slack by about 40 ps, so the margin to the -59 ps bound is small.

The lane bench passed all 12 runs on the new RTL under ``signoff run --only
bench,mutants``, with 29 of 30 mutants and 18 of 20 control mutants caught.
Lane cycle counts rose by 0.3 to 1.1% (5% on the headers run). Not run:
clock tree, routing, hold.
