.. ----------------------------------------------------------------------------
.. specification.rst  Deflate scanner design specification
.. ----------------------------------------------------------------------------

=====================================
Deflate Scanner Design Specification
=====================================

1 Design
========

The Deflate scanner decompresses chunks of Deflate streams in eight lanes at
once and runs a compiled pattern DFA over the decompressed bytes. It is built
on ASAP7 as two levels. The lane partition ``scanner_lane`` is hardened once
and placed eight times. The top ``deflate_scanner`` holds the eight lanes, the
fabric interface and the logic that joins the lanes.

The core clock runs at 850 MHz and the fabric clock at 1.0 GHz. Each lane
scans 2 bytes per core cycle, so eight lanes give 16 bytes per cycle
(13.6 GB/s) on chunks that do not copy from another chunk.

A chunk is up to 8,192 bytes of output that starts at a token boundary found
by the host's index. A lane does not know the DFA state or the 32 KB window at
its chunk's start. It therefore scans from every start state and queues the
copies that depend on bytes before the chunk. The top composes the state maps
in chunk order, fills queued copies from the lanes' window banks and has the
lane rescan from the first filled byte.

The ports, packet formats, result record and ordering rules are given in the
Deflate Scanner Interface Specification. This document gives the structure,
the sizes and margins, clocks, resets, floorplan and power.

1.1 Size
--------

The planned size is 26,000 placed instances per lane and 17,000 at the top,
225,000 in all, with 72 SRAM macros. The parameter ``DFA_STATES`` (12 to 16)
sets the number of start-state tracks in each lane. It is set once, from the
first synthesis, to bring the lane nearest its planned size (section 9).

2 Operation
===========

2.1 Data Flow
-------------

Beats enter the fabric-side stream FIFO and cross to the core clock. The
packet decoder reads the header of each packet, checks the dealing rules and
forwards payload beats to lane seq mod 8 on one shared feed bus. Pattern beats
go to every lane.

In a lane the beats fill a 16-entry feed buffer. The bit aligner presents a
64-bit look-ahead at any bit position. The header parser reads the block
header, and the table builder fills the first-level decode tables in SRAM.
The token decoder emits literals and copies. The match copier assembles the
output into 64-bit words and writes them into the lane's window bank. The DFA
engine reads the bank two bytes a cycle and advances one track per start
state. At the chunk's end the records of all tracks move into the chunk
summary, where they wait for the stitcher.

The stitcher takes the chunks in order. For chunk n it picks the end state of
chunk n-1 as the start state (0 at a file start), asks the lane for that
track's record, and writes the result record.

2.2 Cross-Chunk Copies
----------------------

A copy whose source lies before the chunk cannot be resolved by its lane. The
copier writes zeros in its place and queues it (destination, length,
distance), unless the lane can tell at once that it is an index error
(``back_reach`` 0, ``file_start``, or a reach beyond ``back_reach`` chunks of
8,192 bytes or beyond 32 KB), in which case it stays zero and is not queued.
A local copy whose source overlaps the queued span, from the head's
destination to the newest entry's end, is queued as well. The check
against the span rather than each entry queues 7 to 14% more copies on files
without flush points, and saves the comparators of 64 entries. The DFA stops at the first unresolved byte.

The reconcile scheduler keeps a final frontier F, such that every chunk up to
F has final bytes. A chunk is final when it is decoded and its queue is
empty. A cross-chunk copy of chunk n is filled once F has reached n-1, and a
local copy queued behind it once its source is below the lane's written-word
pointer. Only the lane that holds chunk F+1 can therefore have an entry ready
to fill, so the scheduler has one fill engine, which works that lane's queue
head through that lane's crossbar port and fill port. Where the distance is less than the length
only the first (distance) source bytes are needed, and the fill path repeats
them with that period. Each source word is read from the lane that holds it
through the window crossbar and written through the destination lane's fill
port. When the head's last fill is written, the lane removes the entry. When
the queue is empty and the chunk is decoded, the chunk is final, and the DFA
resumes from the first filled byte (the rescan).

2.3 Window Bank Reuse
---------------------

The window bank of a lane holds one chunk of 8,192 bytes. Rows of chunk n
take chunk n+8 once chunk n is final, each of chunks n+1 to n+5 is final,
belongs to a later file, or does not reach chunk n, and the DFA of chunk n has
passed the row. The scheduler sends ``chunk_release`` when the first three
conditions hold, and the lane checks the DFA position. Because chunk n must be
final, its own queued copies always find their local sources intact.

3 Lane
======

The lane units are listed below in data-flow order.

.. table:: Lane units

   ==================  ==================================================================  =========================
   Unit                Function                                                            Memory
   ==================  ==================================================================  =========================
   ``feed_buffer``     Lane input FIFO of 16 beats (two segments)                          Flip-flops
   ``bit_aligner``     64-bit look-ahead at any bit offset, up to 48 bits a cycle          Flip-flops
   ``header_parser``   Stored, fixed and dynamic block headers, code-length decode         Code-length store 320x4
   ``table_builder``   Canonical code limits, first-level entries two a cycle              lit/len 2 x 256x32,
                                                                                           distance 1 x 64x28
   ``token_decoder``   One entry a cycle, codes longer than 9 bits by canonical compare    Reads the tables above
   ``match_copier``    Whole 64-bit words into the window bank, 8 bytes a cycle            Window 4 x 256x64
   ``backref_queue``   64 entries of destination, length and distance                      Flip-flops
   ``dfa_engine``      ``DFA_STATES`` tracks, two chained byte steps a cycle               Transition 2 x 256x64
   ``chunk_summary``   End state and record of every track, held for the stitcher          Flip-flops
   ==================  ==================================================================  =========================

3.1 Decode Loop
---------------

The Huffman loop closes through the lit/len SRAM in one cycle. The loop is
the SRAM's clock-to-output, the entry decode, the shift of the registered
look-ahead by the bits taken and the address setup. The look-ahead register
is loaded each cycle from the bit ring rotated to the read position, so the
bits taken meet only the last shift and 6-bit adds on the position and fill. A first-level entry holds either one literal, two
literals where both codes fit the 9-bit index, a length or a distance base
with its extra-bit count, or a pointer to the canonical compare for codes
longer than the index. Such a code costs three extra cycles, because the
compare reads the look-ahead register, the symbol-list read is registered and
the entry built from it is registered before it joins the loop. The look-ahead
is not valid in the cycle after a seek, or after a beat load that leaves fewer
than 64 older bits, and the decoder waits for it.

3.2 DFA Loop
------------

Each transition SRAM row holds the next state of every start state for one
byte value, 16 states of 4 bits. The rows for the next byte pair are read one
cycle ahead from the byte values, so the SRAM is not in the loop. The loop is
a track register, a 16-to-1 select of 4 bits from the registered row of byte
0, a second select from the row of byte 1, and back. When byte 1 lies past the
chunk's end, its row register takes the identity row and its accept is
masked. At a chunk boundary the tracks take their start states in the same
cycle as the last byte pair, so an 8,192-byte chunk costs exactly 4,096 DFA
cycles.

3.3 Window Bank
---------------

The window bank has four single-port SRAMs, word w in SRAM w mod 4 at row
w / 4. Each SRAM serves one user a cycle in the fixed priority order remote
read, fill, DFA read, copier read, copier write. The remote read comes first
so that the crossbar latency stays fixed. The DFA keeps a two-word prefetch,
so it does not wait on the lower priorities. The SRAM has no byte mask, so
fills are read-modify-write and the copier writes whole words. The copier
writes out its part-built word before it stalls, and the lane reports its
written-word pointer, so a fill never lands in a word that the copier will
write again.

4 Top
=====

The top units are listed below.

.. table:: Top units

   =======================  ================================================================
   Unit                     Function
   =======================  ================================================================
   ``stream_fifo``          Asynchronous FIFO fabric to core, 128 bits, 16 entries
   ``packet_decoder``       Header parsing, dealing rules, feed bus, pattern hold
   ``window_crossbar``      One read port per lane to any window bank, 9-cycle latency
   ``reconcile_scheduler``  Final frontier, fills, bank row release
   ``state_stitcher``       Start state per chunk in chunk order, result records
   ``result_fifo``          Asynchronous FIFO core to fabric, 64 bits, 16 entries
   ``reset_control``        Reset synchronizers of both domains, lane reset copy
   =======================  ================================================================

The crossbar path is register stages only: scheduler issue, spine stage, lane
input, SRAM, lane output, spine stage, crossbar select, spine stage,
destination, 9 cycles in all. No stage spans more than one lane width plus the
spine. Two reads of one bank in a cycle are arbitrated at the spine, and the
loser issues again in the next cycle. This is the only contention on the path.

5 Clocks, Resets and Modes
==========================

5.1 Clocks
----------

The clocks are listed below.

.. table:: Clocks

   ==============  ===============  =============  ==============  ==========================
   Clock           Port             Period func    Period shift    Setup / hold uncertainty
   ==============  ===============  =============  ==============  ==========================
   ``core_clk``    ``core_clk``     1,176 ps       10 ns           35 / 8 ps
   ``fabric_clk``  ``fabric_clk``   1,000 ps       10 ns           30 / 8 ps
   ==============  ===============  =============  ==============  ==========================

In functional mode the clocks run at the periods of the table. The two clocks
are asynchronous. They meet only in the two FIFOs and the reset control,
through three-stage synchronizers, and every path between them is bounded by
a maximum delay of one period of the faster clock.

5.2 Long-Life Timing
--------------------

Timing is signed off at SS (0.63 V, 100 C) and FF, power and IR drop at SS.
The long-life setup applies late derates of 1.124 on data cells, 1.092 on
clock cells and 1.05 on nets, and 0.95 early. These are the 5% on-chip
variation with aging on top (7% on data cells and 4% on clock cells). The
SRAMs have only a typical view and get 1.177 late and 0.90 early. Transition
limits are 150 ps on data nets and 70 ps on clock nets at every corner.

5.3 Modes
---------

The mode ``func`` has ``scan_en`` and ``test_mode`` at 0. The mode ``shift``
has ``test_mode`` at 1 and leaves ``scan_en`` free, so that it times the
shift paths, ``scan_en`` and the capture paths at the 10 ns shift period. Scan is full scan with SDFH flip-flops, chains inside one clock
domain and at most 2,500 flip-flops a chain.

The flow swaps every flip-flop for its scan twin after the floorplan and
stitches the chains by location after global placement. The lane has eight
chains of about 1,855 flip-flops, so a lane stays below the limit with room
for a third more flip-flops. The top has four chains on ``core_clk`` and four
on ``fabric_clk``, of about 1,540 and 545 flip-flops. No chain ends on the
first stage of a synchronizer. The SDFH cells have only an inverted output,
so a chain inverts once for each flip-flop, and the chain list that the flow
writes gives the count.

5.4 Resets
----------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous active-low inputs. Each
is synchronized in its own domain by three flip-flops and carried into the
other domain through that domain's synchronizer, so either reset alone resets
the whole scanner. Every flip-flop has a synchronous reset, because the ASAP7
scan flip-flops have no asynchronous reset. Every clock gate is forced on
while its domain is in reset, so gated flip-flops see the reset. The lanes get
a registered copy of the core reset.

Each reset input must be held low for at least 4.0 ns, which is 4 fabric
cycles and more than 3 core cycles. In a synchronizer, two cycles give one
clean sample in the first stage with its setup and hold, and the third covers
a metastable first sample. Both inputs are also sampled by three stages on
the fabric clock to close the ports (below), and the fourth fabric cycle
closes them by the first fabric edge after the input rises when the first
sample resolves high. Inside, each domain's reset is held for 15 cycles past
its synchronizer, so the length that the logic sees does not depend on the
input pulse. The table below shows what the input and that held reset must
clear.

.. table:: Reset length budget

   ==========================================  ==================================================
   Item                                        Cycles needed
   ==========================================  ==================================================
   Input, own synchronizer                     3 of the domain's clock
   Input, port close on the fabric clock       4 fabric cycles, 4.0 ns (three samples and a
                                               metastable first one)
   Synchronizer into the other domain          3 of that domain's clock
   FIFO pointer reset seen across the FIFO     About 5 fabric + 4 core cycles, 9.7 ns, 8.3 core
   Lane reset pipeline                         2 core cycles (top register, lane pin register)
   Clock gate release                          0 (enables come from flip-flops, gates forced on)
   Internal hold                               16 core cycles after a core pulse, at least 13 at
                                               the lanes
   ==========================================  ==================================================

The fabric domain leaves reset only after the core domain, so the stream and
result ports open only when both domains run. ``core_rst_n`` is also
synchronized on the fabric clock, and ``stream_ready`` and ``result_valid``
are gated by both inputs' fabric-clock synchronizers as well as by the fabric
reset. They go low after the third fabric edge that samples either input low,
within 3 fabric cycles of the fall, or 4 when the first sample resolves high,
and stay low until both domains are out of reset. The fabric logic enters
reset one fabric cycle after the ports close, and the core logic at least 3
core cycles after the fall. A beat offered in the first fabric cycle after a
reset of the minimum length therefore waits until both domains run.

5.5 Clock Gating
----------------

Clock gates (ICGx1 with its test enable on ``test_mode``) sit near each root:
one per lane unit group next to the lane's clock pin, and one per top unit.
With a pattern loaded and no stream, only the roots, the FIFO write sides and
the wake logic are clocked.

The lane has four groups. Its input port registers (feed, fill, remote read,
row release and take) run on the root clock, so a transfer at a pin opens
its group's gate from a register one cycle later, in time for the group to
take it. The table below gives the condition that opens each gate.

.. table:: Lane clock groups

   ========  ==============================================  =====================================================
   Group     Units                                           Gate open while
   ========  ==============================================  =====================================================
   front     feed buffer, bit aligner, header parser,        a beat is in the port register or the buffer, a
             table builder, token decoder                    credit is returned, or the decoder, parser or builder
                                                             is not idle; then three more cycles
   back      match copier, reference queue, window bank,     a descriptor or token is offered, a chunk is open
             chunk state                                     and not final, a chunk is not yet scanned, a fill,
                                                             remote read or release is in its port register or
                                                             pipeline, or the DFA group is busy; then three more
                                                             cycles
   dfa       DFA tracks and transition tables                a chunk is to be scanned, a pattern beat is offered,
                                                             or the DFA pipeline is busy
   summary   chunk summary                                   a take is in its port register, a record is loaded,
                                                             or a summary is being returned
   ========  ==============================================  =====================================================

The three extra cycles let registers that follow other registers every cycle
(the port status, the look-ahead) settle before the clock stops. A front or
back gate is therefore closed from the fourth cycle after its group's last
wake condition and a DFA or summary gate from the first; once every chunk is
released and every summary taken, all gates are closed from the sixth cycle
after the last transfer at the pins (port register, the window bank's two
remote read stages, the hold). Gating is invisible at the ports: the lane
gives the same outputs on every cycle as the same lane with ``test_mode``
high, which forces the four group gates on. The queue
entry fields (``refq_tag``, ``refq_dest``, ``refq_length``,
``refq_distance``) carry no value while ``refq_valid`` is low, and are then
free to differ.

The feed buffer's 16 entries have a clock gate each, below the front gate,
opened by a write into the entry. ASAP7 flip-flops have no enable, so every
stored bit with an enable would need a multiplexer cell, and the 16 gates
take about 4,200 cells off the lane's synthesis (run R32). These gates
follow their write enables in test mode too, because an open gate would
overwrite its entry, and only ``scan_en`` opens them. The reference queue's
64 stages keep their enables: with a gate for each stage, the stages'
chained enable terms read -350 ps at the gates after placement.

The scheduler and crossbar gates wake one core cycle after a lane shows a
queue head, through a flip-flop beside the spine centre. The lanes'
``refq_valid`` pins lie up to a lane width and the spine away from the gate
copies, too far for a combinational enable. A head is shown until it is
removed, so the later wake costs one cycle and loses no entry.

5.6 Port Budgets
----------------

The fabric ports are timed against ``fabric_clk`` with 420 ps outside on
inputs and 450 ps on outputs. Every lane port is registered next to its pin,
so a path between the top and a lane runs from a register at one level to a
register at the other. The top takes 70% of the core period (823 ps) for its
wire across a lane width and the spine, and the lane keeps 30% (353 ps) for
its pin buffer and the wire to the pin register. In shift mode the lane's
split is the same, 7.0 ns outside of 10 ns. The tester gives the top's scan
ports 40% of the shift period outside (4.0 ns of 10 ns), and ``scan_en`` that
budget on both clocks, so that its setup and hold are timed at the scan
flops of each domain against that domain's shift clock. In functional mode
``scan_en`` is 0, no scan flop loads its scan input and ``scan_out`` carries
no defined value, so the top's scan data ports have no setup requirement
there; their delays (40% of the core period) stand only for the hold
checks. The flow's own mode, which leaves ``scan_en`` free so that repair
sees the shift paths' hold, drops the setup of ``scan_en`` and of the scan
data ports in the same way, since shifting runs only on the shift clock.
That mode also leaves ``test_mode`` free and untimed, so that repair buffers
its nets to the clock gates and the reset bypass.

6 Floorplan
===========

6.1 Lane
--------

The lane is a square whose side follows from its cell area at 52%
utilization. The plan assumed about 4,300 um2 of standard cells, which with
5,003 um2 of SRAM (six 256x64 of 702 um2, two 256x32 of 351 um2 and one
64x28 of 88 um2) gives a core of 17,900 um2 and a side of 134 um. After the
area pass of section 9 the lane synthesizes to 11,134 um2 of standard cells
and 14,833 flip-flops, and the scan flip-flops add 0.073 um2 each, so the
lane needs

  side = sqrt((11,134 + 1,081 + 5,003) / 0.52) = 182.0 um,

which is set to 182.016 um on the 0.192 um placement grid. The SRAM perimeter needs only 133 um, because each
256x64 and 256x32 has all its pins on one 42 um edge and three of them stand
along each of the west and east edges, pins facing inward. The lower two of
each side form the window bank, nearest the south pins, which the crossbar
and the copier both use. The upper one of each side holds a transition table
copy, with the DFA tracks between them. The two 256x32 stand on the north
edge with their pin edges facing a shared channel, beside the 64x28 and above
the token decoder. The feed buffer and the port registers are at the south
edge.

The lane routes on M1 to M6, with power straps on M5 and M6 and power pins on
M6. Its signal pins are on M5 along the south edge, and its ``core_clk`` pin
is on M6, so the top's clock trunk reaches it from M7.

6.2 Top
-------

The top is a 2:1 rectangle. Lanes stand in two rows of four, the north row in
R0 and the south row in MX, so that every lane's pins face the spine. They
are flush with the north and south die edges, so the height is two lanes and
the spine. The width is twice the height and holds four lanes, three
channels, a channel at the east edge and the west interface column, whose
width is therefore twice the spine less four channels. The table below gives
the sizes with the lane of section 6.1.

.. table:: Top sizes

   =====================  ==========  =============================================
   Item                   Size        Derivation
   =====================  ==========  =============================================
   Lane                   182.016 um  Section 6.1
   Spine                  54.144 um   Cut count at the spine's centre, below
   Channel                11.904 um   Wiring, buffers and power only
   Height                 418.176 um  2 x lane + spine
   Width                  836.352 um  2 x height
   West column            60.672 um   2 x spine - 4 x channel
   =====================  ==========  =============================================

Every east-west wire of the top runs in the spine, because M7 is vertical and
the lanes block M1 to M6. A lane has 434 signal pins, of which about 290 go
to the spine's centre (bank read 75, fill 86, queue head 45, chunk status 31,
summary 51, feed control 5). The four lanes of one half and the shared 128-bit
feed bus bring about 1,340 wires to the centre. M4 and M6 give 36.5 tracks
per um together, so at 70% use the cut needs 52.6 um, and the spine is
54.144 um on the placement grid.

The west column holds the fabric pins, both FIFOs and the packet decoder. The
crossbar, scheduler and stitcher sit at the spine's centre. The lanes are
placed in chunk order around the spine, the north row from west to east and
the south row from east to west, so that neighbouring chunks sit in
neighbouring lanes. The top routes signals on M1 to M7, and M8 and M9 carry
only the power mesh.

7 Power
=======

The core clock trunk is routed on M5 and M6 in a lane and on M6 and M7 at
the top. The trunk is the root net from the core_clk port through the clock
gates and the upper buffer levels. A leaf buffer is a clock buffer whose
output drives a register or an SRAM clock pin, and a net that drives a
register, an SRAM clock pin or a leaf buffer is a leaf net, even when it also
drives further buffers. Every other net of the tree is trunk. At the top, the
nets to the lanes' core_clk pins (the taps) are trunk. Leaf nets are routed
as signals.

A trunk net leaves its two layers only for the access to each of its pins,
that is, the via stack down to the pin and the detailed router's short jog
beside it. Every point of a trunk wire segment on another layer must lie
within 1.0 um of a pin of the same net.

The top's tree runs from the spine's centre to every lane's clock pin and the
spine's flip-flops, and is balanced with the lanes' own insertion delay to a
core skew of 100 ps across the hierarchy.

The static IR drop budget of 2% per rail is shared as 0.5% in a lane and
1.5% at the top, since the drops add. SRAM power for the drop analysis is
1.2 mW per 256x64, 0.8 mW per 256x32 and 0.4 mW per 64x28. The mesh on M8 and
M9 is fed from bump sources on a 40 um pitch per rail.

The idle standard-cell power, with a pattern loaded and no stream, must be at
most 15% of the sustained workload's. The clock gates sit near the roots for
this reason.

SLVT cells are at most 32% of all cells. Synthesis maps to LVT and RVT, and
timing repair adds SLVT.

8 Throughput
============

8.1 Rate Condition
------------------

The DFA scans 2 bytes a cycle, 4,096 cycles for an 8,192-byte chunk. A lane
keeps up with its DFA while its decoder delivers the chunk's bytes within
those cycles, counting each block header and the table build of each dynamic
block, and of each fixed block unless the tables already hold the fixed code.
A block header and its table build take at most 1,150 cycles, and a stored
block header at most 8 cycles, from the end of the previous block or the
chunk's start to the block's first token. These bounds hold while the
block's bits are in the feed buffer, the copier accepts tokens and a carried
header is exactly ``hdr_bits`` long. The decoder takes one first-level entry
a cycle: one literal, two literals whose codes together fit the 9-bit index,
a length or a distance. A code longer than the index costs three more cycles.
The content must therefore give at least about 2 bytes a decode cycle, with
the build time on top.

8.2 Decode Rate by Content
--------------------------

The rates below are counted by the reference model (``scanner_model.py
rates``) on the generated cases with one extra cycle for a long code, the
cost before the front end was retimed (it is three now), so they are upper
bounds for content with many long codes. Distance codes longer than the 6-bit distance index
count as long. The rates exclude the table build, and stored bytes count at
two a cycle.

.. table:: Decode rate by content

   ==================  ======  =========  ================  ===============  ===================
   Content             Chunks  Bytes      Bytes per cycle   Worst chunk      Chunks over 4,096
   ==================  ======  =========  ================  ===============  ===================
   Workload records    32      262,144    3.97              3.77             0
   English text        5       34,268     2.82              2.27             0
   Literal-heavy text  4       32,691     1.01              1.01             4
   No flush points     5       40,660     4.88              3.71             0
   ==================  ======  =========  ================  ===============  ===================

Literal-heavy text (base64) has literal codes of 6 to 7 bits, so no two fit
the index together and every literal costs a cycle. Such content is
decode-bound at about 1 byte a cycle per lane, 8 bytes a cycle for the
scanner. The single first-level table in the SRAM set leaves no room for a
wider index.

8.3 Cross-Chunk Copies
----------------------

A chunk with a nonzero ``back_reach`` is sent whole after every earlier
chunk, which keeps the shared feed bus free of deadlock. While it is being
sent only its own lane receives beats, so a stream of such chunks runs near
one lane's decode rate. Files without flush points need 36 to 1,018 queue
entries per chunk against a queue of 64, so they also stall on a full queue
until the scheduler fills entries. The system bench measures the rates below
over whole cases (``RATE`` lines of its runs, commit 94370d9), from the first
beat to the last record.

.. table:: Measured scan rate of streams with cross-chunk copies

   ==================  ======  =========  ===============  =================
   Case                Chunks  Bytes      Core cycles      Bytes per cycle
   ==================  ======  =========  ===============  =================
   English text        5       34,268     79,849           0.43
   Literal-heavy text  4       32,691     35,347           0.93
   No flush points     5       40,660     67,625           0.60
   ==================  ======  =========  ===============  =================

Each chunk of these cases reaches back, so it is sent whole and decoded
alone, and its cross-chunk copies are filled one byte a cycle by the single
fill engine after the previous chunk is final. These rates are far below the
16 bytes a cycle of self-contained chunks. Returning segment credits to the host,
so that a chunk with back-references need not be sent whole, would lift this
limit and is not implemented.

9 Size
======

The first synthesis of the lane, at the slow corner with ``DFA_STATES`` = 16,
gave 111,780 cells and 15,420 flip-flops against the planned 26,000 instances
and about 5,100 flip-flops. The excess lies in storage that the plan counted
short and in its read and write multiplexers, because ASAP7 flip-flops have no
enable. The units that were reduced first, and their generic cell counts
before and after, are listed below.

.. table:: Lane area reduction

   ======================  ============  ============  ==========================================
   Unit                    Before        After         Change
   ======================  ============  ============  ==========================================
   ``table_builder``       29,016        15,097        One shared read port on the symbol lists
   ``backref_queue``       16,189        2,897         Entries move toward the head; span check
   ``match_copier``        8,084         7,346         Buffered words forwarded by slot
   ``bit_aligner``         2,362         1,518         Rotate keeps only the bits still needed
   ======================  ============  ============  ==========================================

After these changes and the retiming of the front end the lane synthesizes
to 86,509 cells with 14,833 flip-flops, and the retiming of the
decode loop for placed timing brought it to 88,266. The feed buffer's
clock gates (section 5.5) bring it to 83,796 cells, 75,594 of them without
buffers and ties, against the size limit of 78,000 cells (run R32). The main storage is the symbol lists and limits of the table
builder (3,700 flip-flops), the feed buffer (2,200), the header parser with
the code-length store (1,900), the back-reference queue (2,500) and the DFA
tracks with the chunk summary (2,000).

``DFA_STATES`` sets the tracks, about 370 cells each. Setting it to 12 saves
about 1,500 cells, 2% of the lane, and does not bring the lane near its
planned size, so it stays at 16 and the full pattern capacity is kept. The
lane's side follows from its cells at 52% utilization (section 6.1), and the
top's outline grows with it.
