=====================
Dessau-HARQ Interface
=====================

Dessau-HARQ adds demapper LLRs into a soft buffer of 32,768 saturating 8-bit
sums at the positions of the deinterleaved mother codeword, and the decoder
reads the buffer in words of 16 sums. This document gives everything that is
seen at the ports of ``harq`` and ``harq_lane`` and in the registers, fully
enough to verify the block from. Structure, floorplan and budgets are in the
Specification.

A transfer happens at a rising ``clk`` edge at which valid and ready are both
high. Edge ``e + n`` is the n-th rising edge after edge ``e``.


1 Block Ports
=============

The ports of ``harq`` are given in the following table. All are in the
``clk`` domain unless noted. Every input is registered at its pin and every
output comes from a flop. ``dm_ready``, ``rd_req_ready``, ``rd_resp_valid``
and ``done_valid`` then pass an AND gate with the port reset, which holds
them low from the fall of ``rst_n`` (section 11.1).

====================  ====  =====  ===========================================
Port                  Dir   Width  Meaning
====================  ====  =====  ===========================================
``clk``               in    1      core clock, 122.88 MHz
``rst_n``             in    1      core reset, active low, asserted
                                   asynchronously
``dm_valid``          in    1      demapper beat valid
``dm_ready``          out   1      demapper beat ready (registered)
``dm_llr``            in    24     LLR k of the beat in bits [6k+5:6k]
``dm_tag``            in    4      descriptor tag
``dm_first``          in    1      first beat of a subpacket
``dm_last``           in    1      last beat of a subpacket
``rd_req_valid``      in    1      decoder read request valid
``rd_req_ready``      out   1      decoder read request ready (registered)
``rd_req_addr``       in    11     read word w
``rd_resp_valid``     out   1      one-cycle response strobe, no back-pressure
``rd_resp_data``      out   128    sum at address 16w + k in bits [8k+7:8k]
``done_valid``        out   1      one-cycle pulse per subpacket
``done_tag``          out   4      tag of the finished subpacket
``ring_clk``          in    1      ring clock, 30.72 MHz, asynchronous
``ring_rst_n``        in    1      ring reset, active low, asserted
                                   asynchronously
``ring_in_valid``     in    1      ring byte valid (``ring_clk``)
``ring_in_data``      in    8      ring byte (``ring_clk``)
``ring_out_valid``    out   1      ring byte valid (``ring_clk``)
``ring_out_data``     out   8      ring byte (``ring_clk``)
``scan_en``           in    1      scan shift enable
``scan_mode``         in    1      test mode
``scan_in``           in    8      scan chain inputs
``scan_out``          out   8      scan chain outputs
====================  ====  =====  ===========================================


2 Demapper Input
================

2.1 Beats and Subpackets
------------------------

A beat carries four LLRs in stream order, LLR k in ``dm_llr[6k+5:6k]``. LLRs
are 6-bit two's complement (-32 to +31). ``dm_valid`` may fall, and the beat
may change, before the beat transfers. Only transferred beats count.

A subpacket is a run of beats from a beat with ``dm_first`` to a beat with
``dm_last``, and one beat may carry both. Its tag is taken from its first
beat. Symbol k of the subpacket is LLR k mod 4 of its beat floor(k/4), so a
subpacket always holds a multiple of 4 LLRs. There is no limit on its length.

``dm_ready`` is low while the core is in reset and can be low at any other
time. The input stalls, and beats already accepted are kept, in these cases:

* the first beat of tag T with a valid descriptor waits while T's start
  state is not ready (``DESC_CTRL[1]`` low) or T's clear is pending or
  running (``DESC_CTRL[2]`` high)
* the crossbar FIFOs have no room for the next beat
* the generator holds a last beat, which carries its subpacket's fence,
  while 16 earlier subpackets have passed their fence into the crossbar and
  wait for their done strobe. More subpackets, closed ones included, can
  still be accepted at the port behind the held beat, and their number is
  free.

The generator takes up to one beat per cycle, 4 LLRs per cycle at peak. The
sustained rate is at least 3 LLRs per cycle over any subpacket of a supported
packet size, when the descriptor was committed at least the lead time of
section 6 ahead of its first beat, except for short subpackets behind a long
one: one of fewer than about 256 LLRs can run below 3, down to 1.33 LLRs per
cycle with full-rate reads and 2.0 without them (Specification, section 14).
Short subpackets back to back in an idle block run at 4. The supported sizes are those of 1xEV-DO and cdma2000 packet data:
128, 256, 408, 512, 768, 792, 1,024, 1,536, 1,560, 2,048, 2,328, 3,072, 3,096,
3,864, 4,096 and 5,120. Sizes 408, 792, 1,560, 2,328, 3,096 and 3,864 exercise
pruning. Any legal N works functionally.

2.2 Illegal Sequences
---------------------

Beats are always accepted and the input never stalls for ever. The outcome of
every other sequence is given in the following table. The STATUS bits are
sticky (section 10). A bit is set before the done strobe of the subpacket
that holds its beat (for first_in_packet, the one that it closes), and an
orphan's bit within 4 cycles of its beat while the input does not stall.

.. list-table::
   :header-rows: 1
   :widths: 32 50 18

   * - Sequence
     - Outcome
     - STATUS bit
   * - beat with ``dm_first`` = 0 while no subpacket is open (``dm_last`` set
       or not)
     - beat dropped
     - [0] orphan
   * - beat with ``dm_first`` = 1 while a subpacket is open
     - the open subpacket is closed as if its previous beat had carried
       ``dm_last``, with its fence and done strobe, then the new subpacket
       starts with this beat
     - [1] first_in_packet
   * - beat inside a subpacket whose ``dm_tag`` differs from the open tag
     - combined under the open tag
     - [2] tag_mismatch
   * - first beat of a tag whose descriptor is invalid (never committed,
       rejected, invalidated, or a field written since the last commit)
     - every beat of the subpacket is accepted and dropped, and its done
       strobe is still given in order
     - [3] bad_descriptor
   * - commit of an illegal descriptor, or of one whose region does not fit
       the buffer
     - commit rejected (entry invalid, ``DESC_CTRL[3]`` = 1), and a later
       subpacket of the tag is dropped as in the row above
     - [3] at that subpacket

2.3 Done Strobe
---------------

After the last beat of a subpacket, ``done_valid`` pulses for one cycle with
``done_tag`` set to its tag once every LLR of the subpacket has been written
into the soft buffer. ``done_tag`` changes only at an edge that raises
``done_valid``, or to 0 when the core enters reset. Done strobes come in subpacket order, one per subpacket,
and may come on consecutive cycles. A read request accepted at an edge after
the ``done_valid`` cycle returns sums that include every LLR of that
subpacket and of every earlier one.


3 Descriptors
=============

The block has 16 descriptors, one per tag. Their fields are given in the
following table.

=====  =====  =================================================================
Field  Bits   Meaning
=====  =====  =================================================================
N      13     packet size (number of information bits)
s      15     subpacket start offset in the interleaved codeword
B      11     buffer base, in 16-LLR words
first  1      first transmission, clear the region before combining
=====  =====  =================================================================

A descriptor is legal when all of these hold:

* 128 <= N <= 5,120 and N mod 4 = 0
* s mod 4 = 0 and s < 5N
* 16B + 5N <= 32,768 (the region fits the buffer)

A write of 1 to ``DESC_CTRL[0]`` commits the entry. A legal entry becomes
valid, ``DESC_CTRL[3]`` (rejected) clears, the start state for offset s is
computed, and when first = 1 a clear of its region is queued (section 6). The
commit is checked in 4 cycles, and the start state is ready (``DESC_CTRL[1]``)
at most 86 cycles later, so at most 90 cycles after the commit write reaches
the core. An illegal entry stays invalid and ``DESC_CTRL[3]`` is set. The
rejected bit shows the outcome of the last commit.

A write to ``DESC_N``, ``DESC_S`` or ``DESC_B`` stores the field and clears
the entry's valid bit. A write of 1 to ``DESC_CTRL[1]`` clears the valid bit.
A write with both bits set only invalidates. After a core reset every entry
is invalid, and its fields N, s, B and first are 0.

A subpacket takes its descriptor's values at its first beat and keeps them to
its end, whatever is written to the entry meanwhile, with the one exception
given in section 8.


4 Addressing
============

The packet size N gives the interleaver parameters:

* m = floor(log2 N) - 2, which is 5 to 10
* J = ceil(N / 2^m), which is 4 to 8 (N = 3,864 gives J = 8)
* f(t) = 2^m (t mod J) + BRO_m(floor(t / J)), for t = 0, 1, 2, and so on,
  where BRO_m reverses the bits of an m-bit value
* A(i) is the i-th value (i = 0, 1, 2, and so on) of f(t) that is less
  than N. Larger values are pruned, and only columns t mod J = J - 1 can hold
  them.

Symbol k of a subpacket sits at codeword position j = (s + k) mod 5N. A
subpacket longer than 5N - s therefore wraps and adds again (repetition), and
positions that no symbol reaches are left alone (puncturing). The position
gives the subblock and the index as given in the following table.

===================  =====================================================
Position             Subblock sub, index i
===================  =====================================================
j < N                sub = 0 (U), i = j
N <= j < 3N          q = j - N, sub = 1 (V0) if q is even, 2 (V0') if odd,
                     i = floor(q / 2)
3N <= j < 5N         q = j - 3N, sub = 3 (V1) if q is even, 4 (V1') if odd,
                     i = floor(q / 2)
===================  =====================================================

The LLR address is a = 16B + sub N + A(i), and the region of the descriptor is
16B to 16B + 5N - 1. Since s and N are multiples of 4, a beat never crosses
a region boundary. As a check, N = 408 gives m = 6, J = 7 and
A(0..15) = 0, 64, 128, 192, 256, 320, 384, 32, 96, 160, 224, 288, 352, 16,
80, 144 (f(13) = 416 is pruned).

The address is mapped onto the lanes as follows, with w = a[14:4]:

* group g = a[3:2], byte b = a[1:0]
* H(w) = w[1:0] ^ w[3:2] ^ w[5:4] ^ w[7:6] ^ w[9:8] ^ {1'b0, w[10]}
* lane p = g ^ H(w), macro w[1:0], row w[10:2], bits [8b+7:8b] of the SRAM
  word

Read word w returns the sum at address 16w + k in ``rd_resp_data[8k+7:8k]``
for k = 0 to 15.


5 Combining
===========

Every LLR is added, in a first transmission as in a retransmission:
new = clamp(old + sext(llr), -127, +127), in 8-bit two's complement. A cleared
sum is 0, and an add never gives -128. Each lane counts the adds whose result
was clamped (``LANE_SAT``). Adds to one sum happen in stream order, so the
order of clamping is exactly the order of the LLRs. The soft buffer is not
cleared by a reset and has no defined contents at power-up. Whether an add of
0 to a sum that still holds -128 from power-up gives -127 and counts in
``LANE_SAT`` is not specified.


6 Clear
=======

A commit with first = 1 queues a clear of the words B to B + W - 1 of the tag,
with W = ceil(5N / 16). Every sum of those words is set to 0, except in the
last word, where only the first L = 5N - 16(W - 1) sums (4, 8, 12 or 16) are
cleared and the rest are left alone.

A queued clear is sent once its tag has no subpacket in flight (started and
without its done strobe, ``DESC_CTRL[4]``). A subpacket starts when its first
beat leaves the waits of section 2.1, so a first beat that waits for its start
state or its clear is not in flight. Clears run one at a time, lowest pending
tag first. Commits with first = 1 of lower tags can therefore delay a higher
tag's clear, and the input behind its waiting first beat, for as long as they
come. The first beat of the tag waits until the clear is done. A queued clear
runs with the values of its commit, and later writes to the entry, an
invalidate included, do not cancel it.

The lead of a commit is counted from the latest of these events: the commit
write reaching the core, the end of any earlier clear, and the done strobe of
the tag's previous subpacket. A first-transmission descriptor committed at
least 5N/48 + 128 cycles before its first beat costs no throughput, which
means that this beat does not wait for the start state or the clear, also
while another tag combines at full rate. This lead is guaranteed and covers
the start state as well. The lead measured in the throughput model is at most
max(90, ceil(5N/48) + 34) cycles (Specification, section 7). A descriptor
committed later delays its first beat, and with it the demapper input, but
nothing is lost.


7 Readout
=========

A request transfers when ``rd_req_valid`` and ``rd_req_ready`` are both high.
``rd_req_ready`` is a register. It is low while the core is in reset, and
otherwise it is high in the cycle after an edge exactly when the request
buffer holds at most one request after that edge.

Issue rule: a request may issue to the lanes in cycle c only if no request
issued in cycles c-1, c-2 or c-3 has the same macro index ``rd_req_addr[1:0]``.
Requests issue in arrival order.

A request accepted at edge e that finds the buffer empty and is allowed by the
issue rule issues at once. It is uncontended, and ``rd_resp_valid`` is high
with its data in the cycle after edge e+5 (five cycles). Any other request is
contended: it waits in the buffer, or it is queued behind one that waits. Its
latency is 5 cycles plus its wait. For example, w = 0 accepted at edge e and
w = 4 at edge e+1 share macro index 0, so w = 4 issues at edge e+4 and its
response comes after edge e+9.

Responses come in request order, one cycle each, and the decoder must take
every response. ``rd_resp_data`` holds its value between responses and
changes only at the edge that raises ``rd_resp_valid``. A read returns exactly
the SRAM contents, with the write-through rule of section 8. It never sees a
sum that is still in the combiner's pipeline.


8 Requests That Meet
====================

Wherever two requests can meet on one address or resource, the outcome, or
the fact that the order is free, is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - two LLRs for one sum, at any distance, the next cycle included
     - both added, in stream order
   * - a read of a word whose subpacket has no done strobe yet
     - each sum returns its value after some prefix, in stream order, of the
       LLRs aimed at it (old, new or in between), free per sum
   * - a read whose SRAM read meets a combining or clear write of the same
       SRAM word at one edge
     - served by the write port as a write-through, and returns the merged word
       as of that edge (the write included)
   * - a combining read and a combining or clear write of one SRAM word at one
       edge
     - the add uses the merged word from the write port, so no add is lost
   * - a read of a word being cleared
     - each group of four sums returns its old value or zero, free per group
   * - a clear of one tag and traffic of another tag, disjoint regions
     - independent
   * - a clear of one tag and traffic of another tag, overlapping regions
     - error, and the order is free: each sum in the overlap ends with the
       result of some interleaving of the clear and the adds
   * - a commit with first = 1 while a subpacket of that tag is in flight
     - the clear waits for that subpacket's done strobe, then runs
   * - a commit with first = 1 while the tag's earlier clear is pending or
       running, and a first beat of the tag waits holding the earlier
       commit's values
     - both clears run in commit order before that beat leaves its wait
   * - a commit with first = 1 while the tag's earlier clear is pending or
       running, and no first beat of the tag waits
     - the later region is cleared before the tag's next first beat, and
       whether the earlier region is cleared too is free
   * - a field write or invalidate while a subpacket of that tag is in flight
     - the subpacket keeps its values, the entry becomes invalid, and
       subpackets of the tag whose first beat takes the entry before the next
       commit are dropped (``bad_descriptor``)
   * - a commit while a subpacket of that tag is in flight
     - the subpacket keeps its values, and later subpackets use the new ones
   * - a field write or invalidate while a first beat of that tag waits for
       its start state (``DESC_CTRL[1]`` low)
     - the subpacket keeps its values, or it is dropped (``bad_descriptor``)
       if the start state of its commit was not yet being computed
   * - a register write to an entry at the edge at which a first beat of that
       tag takes the entry
     - the subpacket uses the entry as before or as after the write, free
   * - two requests with the same macro index less than four cycles apart
     - the later one waits (contended, section 7)
   * - a read and a combining operation on port B of one macro
     - the read goes first, and the operation waits one cycle
   * - a ring access to a core register while the core is in reset
     - error = 1, no access
   * - a second frame while a frame is in the ring
     - its bytes are dropped and ``RING_STATUS[0]`` (overrun) is set
   * - a write of 1 to a STATUS bit at the edge at which that bit is set
     - the bit ends set
   * - a write to ``LANE_SAT`` at the edge of a clamped add
     - the add is counted or not, free


9 Register Ring
===============

9.1 Frames
----------

Registers are reached through a daisy-chained ring on ``ring_clk``. A frame is
four bytes, which may arrive on consecutive or spaced ``ring_in_valid``
cycles. Its format is given in the following table.

=====  ========  ==============================================================
Byte   Bits      Content
=====  ========  ==============================================================
0      [7]       1 write, 0 read
0      [6:4]     hop count to the target stop
0      [3]       served, set by the stop that serves the frame
0      [2]       error
0      [1:0]     0
1      [7:0]     register address
2      [7:0]     data [15:8]
3      [7:0]     data [7:0]
=====  ========  ==============================================================

The stops in ring order are the top (hop 0), then lanes 0 to 3 (hops 1 to 4),
and the frame returns through the top to ``ring_out``. A stop collects the
whole frame. If hop = 0 and served = 0, it serves the frame: a write applies
the data, a read replaces bytes 2 and 3 with the register value, and served is
set. If hop is not 0, the stop decrements it. The frame then leaves the stop
on four consecutive ring cycles. ``ring_out_data`` is valid only while
``ring_out_valid`` is high, and it may change while ``ring_out_valid`` is
low.

A frame that returns with served = 0 addressed no stop. A served frame returns
with error = 1 when the address is not mapped (writes ignored, read data 0), or
when it addresses a core register and the core was in reset or was reset
during the access. A read that fails returns data 0.

9.2 Host Rules
--------------

The host sends one frame at a time and waits for it to return. A frame is in
the ring from its first byte taken at ``ring_in`` until the edge at which its
last byte appears at ``ring_out``, and a byte taken at that edge starts the
next frame. Bytes that arrive while a frame is in the ring are dropped and
set ``RING_STATUS[0]``. The return time depends on the stop and on the
crossing into the core, so the host waits for the frame, not for a fixed
count.

Core registers are reached through a four-phase request and acknowledge on
two-flop synchronizers, with the data held until the acknowledge. A write is
applied in the core at one edge, whole, or not at all.


10 Register Maps
================

The top registers (hop 0) are given in the following table. T is the tag,
0 to 15.

=======  ===============  =======  ===========================================
Address  Name             Access   Content
=======  ===============  =======  ===========================================
0x00+4T  ``DESC_N``       rw core  [12:0] N, a write clears valid
0x01+4T  ``DESC_S``       rw core  [14:0] s, a write clears valid
0x02+4T  ``DESC_B``       rw core  [15] first, [10:0] B, a write clears valid
0x03+4T  ``DESC_CTRL``    rw core  write: [0] commit, [1] invalidate.
                                   read: [0] valid, [1] start state ready
                                   (0 while the entry is invalid),
                                   [2] clear pending or running,
                                   [3] rejected, [4] subpacket in flight,
                                   set one edge after a first beat of T
                                   leaves its wait and cleared at the edge
                                   that raises the done strobe of T's last
                                   subpacket in flight
0x40     ``STATUS``       W1C      [0] orphan, [1] first_in_packet,
                          core     [2] tag_mismatch, [3] bad_descriptor,
                                   each set as in section 2.2
0x41     ``DESC_VALID``   ro core  bit T set when entry T is valid
0x80     ``RING_STATUS``  W1C      [0] overrun
                          ring
=======  ===============  =======  ===========================================

Each lane (hops 1 to 4) has one register, given in the following table.

=======  ===============  =======  ===========================================
Address  Name             Access   Content
=======  ===============  =======  ===========================================
0x00     ``LANE_SAT``     rw core  clamped adds in this lane since reset or the
                                   last write, saturating at 0xFFFF. Any write
                                   clears it.
=======  ===============  =======  ===========================================

Unlisted bits read as 0 and ignore writes. A write to a read-only register
is ignored and returns error = 0. "core" registers live in the ``clk``
domain and are reset by ``rst_n``, "ring" registers live in the
``ring_clk`` domain and are reset by ``ring_rst_n``.


11 Resets
=========

11.1 Length and Release
-----------------------

Both resets are asserted asynchronously, with both clocks running. The core
enters reset at the first ``clk`` edge after ``rst_n`` falls (the second if
the sampling stage goes metastable), so the soft buffer's macros see their
inputs change only at ``clk`` edges and an access started before that edge
completes. Each reset must last at least 4 ring cycles (130.2 ns). A core
reset that meets a ring access has to last until the ring stop has seen it
through its two-flop synchronizer and dropped its request, which takes up to
4 ring edges after the core enters reset (16.3 ns after ``rst_n`` falls at
the latest). The core samples the request at the earliest 4 ``clk`` edges
(32.6 ns) after ``rst_n`` rises, so ``rst_n`` must last more than
16.3 + 130.2 - 32.6 = 113.9 ns, and 130.2 ns leaves about 2 core cycles to
spare (Specification, section 8.1). The same length applies to
``ring_rst_n``, although a ring reset alone needs no more than the flops'
minimum reset pulse.

Each reset is released through synchronizers inside the block. For the core,
the release edge R is the fourth ``clk`` edge after ``rst_n`` rises (the fifth
if the first synchronizer stage goes metastable), and every core flop in the
top and in the lanes leaves reset at that edge. The handshakes rise one cycle
after it: ``dm_ready`` and ``rd_req_ready`` stay low through the first 4
``clk`` edges after ``rst_n`` rises and are high at the earliest after edge
R+1, so the first transfer can happen at edge R+2. The ring counts the same on
``ring_clk``, and ``ring_in`` bytes are taken from its edge R+1.

No port accepts a transfer while the logic behind it is in reset. While
``rst_n`` is low and until the core's release, ``dm_ready``,
``rd_req_ready``, ``rd_resp_valid`` and ``done_valid`` are low, and a
response or done strobe that the reset cuts off changes neither
``rd_resp_data`` nor ``done_tag``. While the ring is in reset, ``ring_in_valid`` is
ignored and ``ring_out_valid`` is low.

11.2 Outcome of Each Reset
--------------------------

The outcome of each reset is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - Core flops reset. Every descriptor becomes invalid, queued and running
       clears are lost, subpackets in flight are lost without a done strobe,
       read requests and responses in flight are lost, and STATUS and
       ``LANE_SAT`` clear. The soft buffer keeps its contents. The ring keeps
       working: ``RING_STATUS`` is served, and accesses to core registers end
       with error = 1. An access whose first byte is taken at ``ring_in``
       within 4 ring cycles after the core's release edge may still end with
       error = 1 (free), and later ones are served.
   * - ``ring_rst_n`` alone
     - Ring flops reset, ``ring_out_valid`` is low, a frame in the ring is lost
       (bytes already sent at ``ring_out`` stay sent), and ``RING_STATUS``
       clears. The core keeps combining and reading. A core register write in
       progress is applied whole, with its own data, or not at all.
   * - both
     - Both of the above. The two releases may come in either order.

After a ring reset the host discards any part of a frame that it has
received.


12 Scan
=======

In functional mode ``scan_en`` and ``scan_mode`` are held low. In test mode
``scan_mode`` is high, every reset wrapper passes its reset pin straight
through, and ``scan_en`` high shifts the chains and opens every clock gate.
Shift runs at 25 MHz on both clocks. The chains are given in the following
table.

===========  ============  ====================================================
Chain        Clock         Contents
===========  ============  ====================================================
0 to 3       ``clk``       lane p's core chain, then top core flops
4            ``ring_clk``  ring-domain flops of the top and of lanes 0 to 3
5 to 7       ``clk``       other top core flops
===========  ============  ====================================================

The RTL ties ``scan_out`` to 0, and the chains are stitched in the flow.


13 Lane Ports
=============

13.1 Port List
--------------

The ports of ``harq_lane`` are given in the following table, in port order,
which is also the order of the pins along the lane's south edge from west to
east (``clk`` excepted, which is on Metal5 near the lane centre). Every
boundary signal is registered on both sides, except ``scan_en``,
``scan_mode`` and the resets, which are timed as they are.

======================  ====  =====  ==========================================
Port                    Dir   Width  Meaning
======================  ====  =====  ==========================================
``clk``                 in    1      core clock from the H-tree leaf
``rst_n``               in    1      core reset, from the top's reset pipeline
``ring_clk``            in    1      ring clock
``ring_rst_n``          in    1      ring reset, from the top's reset pipeline
``scan_en``             in    1      scan shift enable
``scan_mode``           in    1      test mode
``scan_in``             in    2      chain 0 core, chain 1 ring
``scan_out``            out   2      chain 0 core, chain 1 ring
``ring_in_valid``       in    1      ring byte valid from the previous stop
``ring_in_data``        in    8      ring byte from the previous stop
``ring_out_valid``      out   1      ring byte valid to the next stop
``ring_out_data``       out   8      ring byte to the next stop
``cl_valid``            in    1      one-cycle clear command
``cl_base``             in    11     first read word of the clear
``cl_words``            in    11     number of read words minus 1
``cl_last_mask``        in    4      bytes cleared in the last word, 4'hF or
                                     4'h0
``cl_done``             out   1      one-cycle pulse, clear written
``xb_valid``            in    1      write-link entry valid
``xb_row``              in    9      SRAM row
``xb_macro``            in    2      macro
``xb_byte``             in    2      byte of the SRAM word
``xb_llr``              in    6      LLR
``xb_fence``            in    1      fence entry
``xb_credit``           out   1      one pulse per entry removed from the
                                     link input buffer
``xb_fence_done``       out   1      one pulse per fence, in fence order
``rq_valid``            in    1      read request valid
``rq_row``              in    9      SRAM row
``rq_macro``            in    2      macro
``rs_valid``            out   1      read response valid
``rs_data``             out   32     SRAM word of the request
======================  ====  =====  ==========================================

The link has no ``xb_set`` signal. Every LLR is an add, and first
transmissions are cleared by whole words over the clear link, so no entry ever
sets a sum.

13.2 Link Rules
---------------

Write link. The lane's link input buffer holds 8 entries, and the top starts
with 8 credits. The top sends at most one entry per cycle, and only with a
credit in hand. The lane pulses ``xb_credit`` once for each entry that it
removes from the buffer. An LLR entry adds ``xb_llr`` into byte ``xb_byte`` of
row ``xb_row`` of macro ``xb_macro``. A fence is carried by ``xb_fence`` on
the lane's last entry of the subpacket, which the lane adds first, unless its
LLR is 0. In a lane that the last beat does not reach, the fence is carried by
an entry of its own with ``xb_valid`` and ``xb_fence`` high and every other
field 0. The lane pulses ``xb_fence_done`` once per fence, in fence order,
when every entry that it received up to the fence has been written to its
SRAM. The lane carries fences as epoch tags: each operation carries the count
of fences received before it, and the count wraps at 32. At most 31 fences may
therefore be outstanding in a lane (sent and not yet answered by
``xb_fence_done``). The top keeps at most 16, the depth of its fence tag FIFO.

Read link. The lane samples ``rq_valid`` at edge e and drives ``rs_valid``
with ``rs_data`` from edge e+3, one cycle, without back-pressure. Responses
come in request order. The top sends at most one request per macro in any four
consecutive cycles. The lane serves any rate, but a faster rate starves the
combining on that macro.

Clear link. ``cl_valid`` is a one-cycle pulse. The lane clears the words
w = ``cl_base`` to ``cl_base + cl_words``, each in macro w[1:0] at row
w[10:2], writing zero to all four bytes, except in the last word, where only
the bytes of ``cl_last_mask`` are written. It pulses ``cl_done`` when every
word has been written. The top sends one clear at a time and waits for
``cl_done`` before the next.

Ring. Each lane is one stop with the frame rules of section 9 and the
register map of section 10.
