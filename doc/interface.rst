.. ----------------------------------------------------------------------------
.. interface.rst  Ports, packets, records and ordering rules
.. ----------------------------------------------------------------------------

=======================================
Deflate Scanner Interface Specification
=======================================

1 Overview
==========

The Deflate scanner takes a stream of 128-bit beats on the fabric clock and
returns one 64-bit result record per chunk, also on the fabric clock. The
stream carries three kinds of packet: a pattern (the compiled DFA), chunk
descriptors and chunk segments. All other interfaces in this document are
internal to the scanner and are given so that the lane partition can be
verified on its own.

The scanner has no software-visible registers. The state that an observer at
the ports can infer is listed in section 8.

2 Top-Level Ports
=================

The ports of ``deflate_scanner`` are listed in the table below.

.. table:: Top-level ports

   ====================  =====  =====  ============  ===========================================
   Port                  Dir    Width  Clock         Description
   ====================  =====  =====  ============  ===========================================
   ``core_clk``          in     1                    Core clock, 850 MHz
   ``fabric_clk``        in     1                    Fabric clock, 1.0 GHz, asynchronous to core
   ``core_rst_n``        in     1      async         Core reset, active low
   ``fabric_rst_n``      in     1      async         Fabric reset, active low
   ``stream_valid``      in     1      fabric        Stream beat offered
   ``stream_ready``      out    1      fabric        Stream beat accepted when both are high
   ``stream_data``       in     128    fabric        Stream beat
   ``result_valid``      out    1      fabric        Result record offered
   ``result_ready``      in     1      fabric        Result record taken when both are high
   ``result_data``       out    64     fabric        Result record (section 4)
   ``scan_en``           in     1                    Scan shift enable
   ``test_mode``         in     1                    Test mode: clock gates open, reset bypass
   ``scan_in``           in     72                   Scan chain inputs
   ``scan_out``          out    72                   Scan chain outputs
   ====================  =====  =====  ============  ===========================================

The scan chains are assigned as follows. Bits 8L+7 to 8L are the eight chains
of lane L (L = 0 to 7), bits 67 to 64 are the top's core-clock chains and bits
71 to 68 are the top's fabric-clock chains.

The stream and result interfaces follow the usual valid/ready rule. A beat
moves in a cycle in which both signals are high. ``stream_valid`` must not
depend on ``stream_ready`` in the same cycle, and ``stream_data`` is held
while ``stream_valid`` is high without ``stream_ready``. The same holds for
``result_valid`` and ``result_data``.

3 Stream Packets
================

3.1 Header Beat
---------------

Every packet starts with one header beat. Reserved bits are ignored and
should be sent as zero.

.. table:: Header beat fields

   =========  ========  =================================================================
   Bits       Field     Meaning
   =========  ========  =================================================================
   [3:0]      type      0 idle, 1 pattern, 2 chunk descriptor, 3 chunk segment
   [15:8]     beats     Payload beats that follow (pattern 129, descriptor 1, segment 1-8)
   [16]       last      Segment only: last segment of its chunk
   [47:32]    seq       Chunk sequence number (descriptor and segment)
   =========  ========  =================================================================

An idle header has no payload and is dropped. A header of any other type
value is dropped alone as an order error (section 3.5).

3.2 Pattern Packet
------------------

The pattern payload is 129 beats. Beat 0 holds the state count in bits [4:0]
(1 to 16) and the accepting set in bits [31:16], where bit 16+s is set when
state s accepts. Beats 1 to 128 hold the transition table, two rows a beat.
Beat k holds row 2(k-1) in bits [63:0] and row 2(k-1)+1 in bits [127:64].
Row r gives, in bits [4s+3:4s], the next state from state s on byte value r.

3.3 Chunk Descriptor
--------------------

The descriptor payload is one beat with the fields below.

.. table:: Descriptor fields

   ===========  ===============  ============================================================
   Bits         Field            Meaning
   ===========  ===============  ============================================================
   [13:0]       out_len          Output bytes of the chunk, 1 to 8,192
   [22:16]      first_bit        Bit offset of the first token in the first data beat
   [35:24]      hdr_bits         Length of the carried block header in bits, 0 to 2,316
   [55:40]      stored_remain    Bytes left in a stored block that the chunk starts inside
   [56]         file_start       First chunk of a file
   [59:57]      back_reach       Number of earlier chunks that the chunk's copies reach, 0-5
   [127:112]    seq              Overwritten by the scanner with the header's seq
   ===========  ===============  ============================================================

Bits of the descriptor beat that no field uses are ignored.

3.4 Chunk Segments
------------------

Segments carry the chunk's compressed bits, bit 0 of each beat first. The
first ceil(hdr_bits / 128) beats of the chunk hold the carried block header,
which is the header of the Deflate block that the chunk starts in (BFINAL,
BTYPE and, for a dynamic block, the code-length header). It is padded to the
end of its last beat. The data beats follow, and the first token starts at bit
``first_bit`` of the first data beat.

With ``hdr_bits`` equal to 0 the chunk starts on a block boundary and its data
starts with a block header at ``first_bit``. When the carried header is the
three bits of a stored block and ``stored_remain`` is above 0, the data starts
with that many raw bytes at a ``first_bit`` that is a multiple of 8. Under a
carried fixed or dynamic header ``stored_remain`` is ignored. The
stream is raw Deflate without a zlib wrapper.

A chunk ends when ``out_len`` bytes have been produced. The rest of its bits
are ignored. When the last segment is used up before ``out_len`` bytes, the
chunk ends with ``bad_code``.

3.5 Dealing Rules
-----------------

The host deals segments of up to 8 beats over the chunks in flight, commonly
round-robin. The order of segments among the chunks in flight is free. Chunk m
goes to lane m mod 8. The scanner depends on the rules below to stay free of
deadlock, and the packet decoder checks each of them.

1. Chunks start in order. Each descriptor's seq is the previous descriptor's
   seq plus one, and a chunk's segments follow its descriptor.
2. Chunk m starts only after the last segment of every chunk up to m-8, so at
   most eight chunks are in flight.
3. A chunk with a nonzero ``back_reach`` starts only after the last segment of
   every earlier chunk, and no packet of another chunk or pattern comes before
   its own last segment.
4. A pattern packet comes only while no chunk is in flight, and the next chunk
   after it has ``file_start``.

A violation is an order error. The offending chunk's descriptor and segments
are discarded, and an order-error record for its seq is written to the result
stream at once when the packet decoder reads its header (for a descriptor, its
payload beat), ahead of records still due in chunk order. Packets are read in
stream order, so a packet behind a held pattern, or behind beats that wait for
a lane's feed credit, waits with them. No other state changes. The host must
then send that chunk again in a legal position. A pattern packet that breaks
rule 4, and a header of an unknown type, are discarded in the same way, with
the header's seq in the record. A refused descriptor gives one record however
many rules it breaks. After every accepted pattern, including the first after
reset, descriptors are refused until one with ``file_start`` is accepted.

After a refused descriptor, segments of that seq are dropped without another
record until one with the last flag, or until that seq's descriptor is
accepted. A segment of a seq that is neither in flight nor being dropped gives
a record and, unless it has the last flag, starts dropping that seq. Dropping
is kept for one seq per lane (seq mod 8). A later refused descriptor of that
lane, or a stray segment of it without the last flag, takes its place, and the
earlier seq's further segments are strays.

The decoder holds a legal pattern packet until every earlier chunk has its
result record, then loads it into every lane. Chunks that follow it wait
behind it in the stream.

3.6 Decoding Rules
------------------

The rules below settle the cases that the Deflate format leaves to the
decoder. They are those of zlib's inflate where it has one.

* HLIT above 286 or HDIST above 30 is a bad header, so the largest legal
  carried header is 2,286 bits in 18 beats.
* A bad header is also an over-subscribed code, an incomplete code-length
  code, an incomplete literal/length or distance code other than a single code
  of length 1, no code for symbol 256, a repeat code 16 with no previous
  length, and repeats that run past HLIT + HDIST.
* An all-zero distance code is accepted, and any distance symbol then gives
  ``bad_code``. Literal/length symbols 286 and 287 and distance symbols 30 and
  31 give ``bad_code``.
* A carried header that ends before ``hdr_bits`` is accepted, and its
  remaining header beats are skipped. Reading past ``hdr_bits`` gives
  ``bad_header``, which takes precedence over bits running out.
* ``stored_remain`` is used only when the carried header has BTYPE 00. A
  carried stored header with ``stored_remain`` 0 means that the next block
  header starts at ``first_bit``. A stored block met inside the data aligns to
  a byte boundary counted from bit 0 of the first data beat.
* A block with BFINAL set that ends before ``out_len`` bytes gives
  ``bad_code``.
* A token that runs past ``out_len`` is cut without an error.
* A copy's reach is the number of chunks back that hold its first source
  byte, counted with the ``out_len`` of the earlier chunks of its file.
  ``index_error`` is set when the reach exceeds ``back_reach``, or the source
  lies before the file's first chunk or before the first chunk after reset.
  Every byte of such a copy reads as zero. Copies decoded before a
  ``bad_code`` or ``bad_header`` still count, so ``index_error`` can come
  with either.
* The bytes of a chunk that ended with ``bad_code`` or ``bad_header`` are
  undefined, and so is the record of a later chunk that copies from them.

4 Result Record
===============

One record is written per chunk, in chunk order. Records for order errors are
the only exception (section 3.5).

.. table:: Result record fields

   =========  ============  ======================================================================
   Bits       Field         Meaning
   =========  ============  ======================================================================
   [63:52]    seq           Chunk sequence number, low 12 bits
   [51]       no_pattern    No pattern has been loaded since reset
   [50]       order_error   The chunk broke a dealing rule and was discarded
   [49]       index_error   A copy reaches beyond ``back_reach``, before the file, or past 32 KB
   [48]       bad_code      An invalid code, or the bits ran out
   [47]       bad_header    An invalid block header, or a carried header longer than stated
   [46:43]    start_state   State at the chunk's first byte
   [42:39]    end_state     State after the chunk's last byte
   [38:26]    match_count   Bytes after which the state is accepting, saturating at 8,191
   [25:13]    first_match   Offset of the first such byte in the chunk, 0 without a match
   [12:0]     last_match    Offset of the last such byte in the chunk, 0 without a match
   =========  ============  ======================================================================

The start state of a chunk is 0 when it has ``file_start`` and otherwise the
end state of the previous chunk. For each byte in order the state becomes
row[byte][state], and the byte's offset counts as a match when the new state
is in the accepting set.

A chunk with any error flag set reports its end state equal to its start
state and zero in the three match fields, so the next chunk starts in the same
state. An order-error record holds only seq and ``order_error``, and every
other field is 0. The start state after reset is 0 when the first chunk has
no ``file_start``. ``no_pattern`` is set when no pattern was accepted before
the chunk's descriptor, and the chunk's decode flags are reported with it.
Such a record, like one with an error flag, has its end state equal to its
start state and zero match fields.

The state count in the pattern does not change the scan. Every track runs on
the table as sent, so a pattern should send unused states to state 0 and leave
them out of the accepting set.

5 Resets
========

Either reset alone resets the whole scanner. Each reset input is
synchronized in its own domain by three flip-flops and carried into the other
domain through that domain's synchronizer. Both FIFOs, the packet decoder, the
lanes and the loaded pattern are cleared. ``stream_ready`` and
``result_valid`` go low within 4 fabric cycles of either reset input falling
and stay low until both domains are out of reset. Under
``test_mode`` the synchronizers are bypassed by the reset ports.

The minimum length of each reset is given in the Deflate Scanner Design
Specification, section 5.

6 Lane Ports
============

The lane partition ``scanner_lane`` has the ports below. All are on
``core_clk`` and all are registered inside the lane next to the pin.

.. table:: Lane ports

   =========================  =====  =====  ====================================================
   Port                       Dir    Width  Description
   =========================  =====  =====  ====================================================
   ``core_clk``               in     1      Core clock
   ``core_rst_n``             in     1      Synchronous reset, active low
   ``test_mode``              in     1      Test mode
   ``scan_en``                in     1      Scan shift enable
   ``scan_in``                in     8      Scan chain inputs
   ``scan_out``               out    8      Scan chain outputs
   ``feed_valid``             in     1      Feed beat offered
   ``feed_kind``              in     2      0 descriptor, 1 segment beat, 2 pattern beat
   ``feed_last``              in     1      Last beat of the chunk, or of the pattern
   ``feed_data``              in     128    Feed beat
   ``feed_credit``            out    1      Pulse: one feed buffer entry freed
   ``bank_read``              in     1      Remote read of the window bank
   ``bank_addr``              in     10     Word address (byte offset / 8)
   ``bank_data``              out    64     Read data, 3 cycles after ``bank_read``
   ``fill_valid``             in     1      Fill write
   ``fill_addr``              in     10     Word address
   ``fill_data``              in     64     Fill bytes
   ``fill_mask``              in     8      Byte enables
   ``fill_last``              in     1      The write completes the queue's head entry
   ``fill_error``             in     1      With ``fill_last``: the head cannot be filled
   ``fill_credit``            out    1      Pulse: one fill buffer entry freed
   ``refq_valid``             out    1      Queue head shown
   ``refq_tag``               out    6      Queue slot of the head
   ``refq_dest``              out    13     Destination byte offset
   ``refq_length``            out    9      Copy length after the cut at ``out_len``, 1 to 258
   ``refq_distance``          out    16     Copy distance, 1 to 32,768
   ``chunk_seq``              out    16     Seq of the decode chunk
   ``chunk_active``           out    1      A decode chunk has started
   ``chunk_decoded``          out    1      All tokens of the decode chunk are decoded
   ``chunk_written``          out    11     Words of the decode chunk written by the copier
   ``chunk_final``            out    1      Decoded, and the queue is empty
   ``chunk_release``          in     1      Pulse: the decode chunk's rows may be reused
   ``summary_ready``          out    1      A scanned chunk's records are held
   ``summary_take``           in     1      Pulse: take the record of ``summary_state``
   ``summary_state``          in     4      Chosen start state
   ``summary_valid``          out    1      Pulse: record below is valid, storage freed
   ``summary_end_state``      out    4      End state of the chosen track
   ``summary_count``          out    13     Match count
   ``summary_first``          out    13     First match offset
   ``summary_last``           out    13     Last match offset
   ``summary_error``          out    3      {index_error, bad_code, bad_header}
   =========================  =====  =====  ====================================================

6.1 Feed
--------

Flow control on the feed is by credit, because both ends are registered. The
sender holds 16 credits per lane after reset, spends one per beat and gets one
back per ``feed_credit`` pulse. A pattern beat is sent to every lane in the
same cycle and needs a credit from each.

6.2 Window Bank Read
--------------------

A remote read returns the word of the lane's window bank at ``bank_addr`` on
``bank_data`` exactly three cycles after ``bank_read``. Remote reads have the
highest priority and are never delayed.

6.3 Fills
---------

A fill writes the bytes of ``fill_data`` selected by ``fill_mask`` into the
word at ``fill_addr`` by read-modify-write. Fills are applied in the order
received, one word at a time, so two fills of one word never overlap. The
sender holds 4 credits and gets one back per ``fill_credit`` pulse. The fill
with ``fill_last`` removes the head entry from the queue once it is written.
With ``fill_error`` as well, the entry is removed unfilled and the chunk gets
``index_error``.

6.4 Back-Reference Queue
------------------------

The queue shows its head entry on ``refq_*`` until the head is removed. A new
head has a different ``refq_tag``. Entries are shown in destination order.

6.5 Chunk Status and Release
----------------------------

The lane starts a new decode chunk only when the previous one is final. Its
copier writes word w of the new chunk only after the previous chunk was
released and the DFA has passed word w of the previous chunk.
``chunk_release`` is sent once per chunk by the scheduler, when the chunk is
final and no later chunk can read it. The lane counts the releases still owed
(chunks started less releases received), so that each release frees the next
chunk in order, also after a chunk that ended before its first write. While
three releases are owed, ``desc_ready`` stays low.

6.6 Summary
-----------

When ``summary_ready`` is high the stitcher may pulse ``summary_take`` with a
start state. The lane answers with one ``summary_valid`` pulse carrying that
track's record, and frees the storage. A take sampled at the clock edge at
which ``summary_ready`` rises at the pin is served. A take at any earlier edge
while it is low is ignored.

With ``summary_error`` nonzero, the summary has the chosen state as its end
state and zero match fields. Otherwise, until the first pattern after reset,
its end state is undefined and its match fields are zero, because reset
empties the accepting set.

7 Contention and Ordering
=========================

The outcome wherever two requests meet on one address or resource is given in
the table below.

.. table:: Contention outcomes

   ================================================  ===============================================================
   Case                                              Outcome
   ================================================  ===============================================================
   Several users of one window SRAM in a cycle       Fixed priority: remote read, fill, DFA read, copier read,
                                                     copier write. A loser retries in the next cycle.
   Fill into the copier's part-built word            Cannot happen. The copier writes out its part-built word
                                                     before it stalls, and fills only land below ``chunk_written``.
   Two fills of one word in consecutive cycles       Applied in order. The second read sees the first write.
   Scheduler read of a word that a fill in flight    The read waits until that fill is written.
   will write
   Two remote reads of one bank in one cycle         Arbitrated at the spine. The loser issues again in the next
                                                     cycle.
   Pattern packet while chunks are in flight         Order error (rule 4). A legal pattern waits until every earlier
                                                     chunk has its record.
   Reset of either domain during a transfer          The transfer is lost. Both domains reset, and no port accepts
                                                     a beat until both are out of reset.
   ``summary_take`` while ``summary_ready`` rises    Served if sampled at the edge at which ``summary_ready``
                                                     rises (section 6.6).
   ================================================  ===============================================================

8 State Seen at the Ports
=========================

The table below lists the state that the scanner keeps between packets and
that changes what is seen at the ports.

.. table:: State held between packets

   ===================  ==================================  =======================================
   State                Set by                              Cleared by
   ===================  ==================================  =======================================
   Pattern loaded       A legal pattern packet              Either reset
   Expected seq         Each accepted descriptor            Either reset (any seq is then accepted)
   Last end state       Each result record                  Either reset, ``file_start``
   Chunks in flight     Descriptor, last segment            Either reset
   ===================  ==================================  =======================================
