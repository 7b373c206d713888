=========================
Dessau-HARQ Specification
=========================

:Level:       ``harq`` with four ``harq_lane`` partitions
:Process:     IHP SG13G2
:Core clock:  122.88 MHz (8.138 ns)
:Status:      RTL freeze declared at commit 6bd243b. Cell counts are from the
              first synthesis, rates from the throughput model and the
              testbench. Both levels are routed; the block is not signed off.


1 Design
========

Dessau-HARQ is the turbo symbol dematcher and HARQ soft combiner of the
1xEV-DO/cdma2000 modem. It takes four 6-bit LLRs per cycle from the demapper,
works out where each one belongs in the deinterleaved rate-1/5 mother codeword,
and adds it with saturation into a soft buffer of 32,768 8-bit sums. The turbo
decoder reads the buffer in 128-bit words of 16 sums. A done strobe per
subpacket tells the decoder when every LLR of that subpacket has been added.

The channel interleaver is inverted here (subblock split, pairwise interlacing
of V0/V0' and V1/V1', bit-reversed row order, pruning, repetition and
puncturing). The turbo code's internal interleaver stays in the decoder.

The block has two levels. The top level ``harq`` holds the top logic and places
the hardened partition ``harq_lane`` four times (``u_lane0`` to ``u_lane3``).
Each lane holds four two-port SRAMs (RM_IHPSG13_2P_512x32_c2_bm_bist), so the
block has 16 macros. The ports, registers and every visible rule are given in
the Interface document. This document covers the structure, floorplan, clocks,
power, test and budgets.

The sizes are given in the following table. The synthesis counts come from
the flow's first synthesis (runs synth-depth-8, synth-depth-16 and
synth-depth-32, area script, ABC buffers removed) at
``XBAR_FIFO_DEPTH`` = 16. The sign-off counts are the size check's, on the
netlists of runs lane-f18 and top-f22, with buffers and ties aside, and the
check allows 1.5 times the plan (22,500 for the top logic, 21,000 for the
lane). The placed counts come from the first placed runs of both levels, and
they add tie cells, repair buffers and hold cells. The plan column holds the
estimates made before the RTL existed.

=================  =========  ==========  ========  ======  =============  =========
Level              Plan       Synthesis   Sign-off  Placed  Macros         Instances
=================  =========  ==========  ========  ======  =============  =========
``harq`` top       15,000     22,418      22,439    29,764  none           1
``harq_lane``      14,000     6,098       6,149     9,293   4 of 512 x 32  4
Unique (top+lane)  29,000     28,516      28,588    39,057  4
Block              71,000     46,810      47,035    66,936  16
=================  =========  ==========  ========  ======  =============  =========

The lane holds 1,709 flops and the top 5,488. The lane came out far below its
estimate and the top above it, and the unique count stays near the
specification's 29,000. With its four lane instances the block counts
22,418 + 4 x 6,098 = 46,810 cells at synthesis and 66,936 as placed. The
specification's figure of about 71,000 also
counts repair, tie and clock cells. Every IHP flop has a reset pin, so the
floorplan adds about 2,450 tie cells per lane and 4,400 in the top. No
function was added to reach the planned sizes, and none was removed to stay
under them.


2 Soft-Buffer Mapping
=====================

An LLR address ``a`` has 15 bits. For symbol ``i`` of subblock ``sub``
(0 U, 1 V0, 2 V0', 3 V1, 4 V1') of a descriptor with packet size ``N`` and
base ``B`` (in 16-LLR words), ``a = 16B + sub*N + A(i)``, where ``A`` is the
pruned subblock interleaver sequence. The decoder therefore reads each
subblock in natural order. The exact formulas are in the Interface,
section 4.

The address is split so that the 16 sums of one read word lie in four lanes,
in one SRAM word per lane. The fields are given in the following table.

==========  ==============  ==========================================
Field       Bits            Use
==========  ==============  ==========================================
word w      a[14:4]         decoder word address (``rd_req_addr``)
group g     a[3:2]          four sums of the word held by one lane
byte b      a[1:0]          byte of the SRAM word, bits [8b+7:8b]
macro m     w[1:0]          macro within the lane
row r       w[10:2]         SRAM row
lane p      g XOR H(w)      lane that holds group g of word w
==========  ==============  ==========================================

H(w) is the XOR of the 2-bit fields of w, with w[10] as the low bit of the
sixth field. It is needed because consecutive symbols of one subblock lie
2^m LLRs apart (m is at least 5). That distance is a multiple of 16, so they
share g and b, and without H every LLR of a beat would go to the same lane.
One lane takes one LLR per cycle, which would hold the block to about
1.1 LLRs per cycle. With H the address bits above bit 4 select the lane too.
For example, at N = 128 and B = 0 the first beat of U goes to addresses 0, 32,
64 and 96, which are words 0, 2, 4 and 6 with H = 0, 2, 1 and 3, so the four
LLRs land in four different lanes.


3 Top Logic
===========

The top units are listed in the following table.

===================  ==========================================================
Unit                 Function and main state
===================  ==========================================================
``harq_ring_ctrl``   ring controller and stop 0, STATUS, crossings to the core
``harq_desc_table``  16 descriptors in flops (N, s, B, first, valid) and the
                     start state of each, computed within 90 cycles of commit
``harq_addr_gen``    demapper pin registers, subpacket sequencing, illegal
                     sequences, four-way deinterleave address generation
``harq_xbar``        four output FIFOs (one per lane), each taking up to four
                     entries per cycle in stream order, credit link per lane
``harq_done``        in-flight count per tag, 16-entry fence tag FIFO, done
                     strobe, clear queue and clear link
``harq_readout``     two-entry request buffer, issue rule, issue registers,
                     group steering by H(w), pin registers
===================  ==========================================================

The address generator derives ``m = floor(log2 N) - 2`` and
``J = ceil(N / 2^m)`` from N. Over the legal range m is 5 to 10 and J is 4 to 8
(N = 3,864 gives J = 8), so a 3-bit field holds J - 1. Only column J - 1 of the
interleaver can hold pruned positions. From the stored start state the
generator gives four addresses every cycle across pruned positions and region
boundaries, so a subpacket starts at full rate.

The start-state engine walks the interleaver in chunks of 16 rows and then
row by row inside the chunk that holds the start. It visits at most 64 chunks
and 16 single rows and needs 6 more cycles, so the start state is ready at
most 86 cycles after the 4-cycle commit check, or 90 cycles after the commit
write reaches the core. The RTL unit bench of ``harq_desc_table`` confirms
this bound.

3.1 Crossbar FIFO Depth
-----------------------

A beat leaves the generator only when every crossbar FIFO has room for its
entries, and each FIFO drains one entry per cycle into its lane. The depth
therefore sets how long a run of unevenly spread beats can be absorbed, and it
is the parameter that moves the size most. One entry holds 20 bits (row 9,
macro 2, byte 2, LLR 6, fence 1). The first synthesis was run at three depths,
and its counts are given in the following table.

===================  ==========  ==========  ============
``XBAR_FIFO_DEPTH``  Top cells   Lane cells  Unique cells
===================  ==========  ==========  ============
8                    20,539      6,098       26,637
16                   22,418      6,098       28,516
32                   26,166      6,098       32,264
===================  ==========  ==========  ============

One entry of depth costs about 235 cells over the four FIFOs, against the
320 estimated before the RTL. Depth 16 gives the unique count nearest the
specification's 29,000, and ``XBAR_FIFO_DEPTH`` is set to 16. The depth
hardly moves the rate. In the throughput model the lowest rate of the full
sweep with full-rate reads is 3.31, 3.32 and 3.33 LLRs per cycle at depths 8,
16 and 32 (section 14).

3.2 Link Credits
----------------

The top starts with 8 credits per lane, one per entry of the lane's link input
buffer. The credit round trip is about 5 cycles, as counted below, with edge 0
the edge at which the top launches an entry.

========  ==================================================================
Edge      Event
========  ==================================================================
0         top output register drives ``xb_valid`` and the entry
1         lane input register
2         entry written into the link input buffer
3         dispatcher removes it, ``xb_credit`` register in the lane
4         top input register of ``xb_credit``
5         credit counter updated, credit usable for the launch at edge 5
========  ==================================================================

One entry per cycle needs 5 credits. Eight leave 3 entries of slack for
cycles in which the dispatcher cannot move an entry (a full macro FIFO).


4 Lane
======

The lane units are listed in the following table.

======================  =======================================================
Unit                    Function and main state
======================  =======================================================
link input buffer       8 entries, credit returned per entry removed
dispatcher              one entry per cycle to the macro FIFO of ``xb_macro``,
                        fence count (epoch) attached to every operation
macro FIFO (4)          depth 4, one per macro, operations only
RMW pipeline (4)        S1 to S4 and the W1/W2 history, section 5
clear engine (4)        zero words on port A in cycles without an RMW write
fence tracking          ``xb_fence_done`` when all four macros have passed
                        the fence's epoch
readout select          DOUT select of macro ``rq_macro``, output register
``harq_ring_stop``      ring stop and the ``LANE_SAT`` counter
======================  =======================================================

The lane link carries no ``xb_set`` signal. The first review removed the SET
operations that zero-filled a first transmission (Design Review, item 1), and
the clear engines zero whole words instead.

Sums are 8-bit two's complement, clamped to -127 to +127. LLRs are 6-bit two's
complement and sign-extended before the add.


5 RMW Pipeline
==============

Each macro has its own pipeline. Port B reads and port A writes. The stages
are given in the following table, with X the operation in the stage.

=====  =========================================================================
Stage  Action
=====  =========================================================================
S1     X drives B_ADDR and B_REN, and the SRAM samples at the end of S1
S2     SRAM access, 6.6 to 6.9 ns at the slow corner, into DOUT_B or DOUT_A
S3     old byte from the bypass or the DOUT register, new = clamp(old + llr)
S4     write register drives A_ADDR, A_DIN and A_BM for one byte (A_REN high),
       and the byte is written at the end of S4
W1     history of the newest write (row, byte, value), for the bypass only
W2     history of the write before it, for the bypass only
=====  =========================================================================

These are the only stalls and bypasses:

* The old byte in S3 is the newest match on row and byte among S4, W1 and W2,
  else the DOUT register that S3's own read filled.
* S1 holds in a cycle in which the readout takes port B of that macro.
* No stage after S1 ever holds, because an SRAM access in flight cannot be held
  and each DOUT register has one owner per cycle.
* Write-through rule: port A writes every word, from S4 or from the clear
  engine, as a write-through (A_REN high), so A_DOUT returns the merged word.
  A reader of the written row at the same edge (the readout's R2 or S1) leaves
  port B alone and takes that word into DOUT_A. Port B stays idle if only
  redirected readers want it, and S1 does not hold when the readout is
  redirected.

The macro leaves a read and a write of one row at the same edge undefined,
which is why the write-through rule covers every writer and every reader.
With it, an operation Y can follow an operation X on the same word in any
cycle. The following table shows where Y takes X's result, counted from X's
S1 cycle to Y's S1 cycle.

==========  ===============================================================
Distance    Source of X's result in Y's S3
==========  ===============================================================
1           S4 bypass
2           W1 bypass
3           DOUT_A (Y's read meets X's write at one edge), and W2 if the
            byte is the same
4 or more   SRAM through DOUT_B
==========  ===============================================================

The clear engine writes are not in the W history. A clear write and an RMW
operation meet on one word only where two tags' regions overlap, which the
Interface declares an error with free order. This pipeline and its tables are
model-checked (Protocol Models, RMW pipeline model).

The RMW latency is four cycles from S1 to the write. An operation reaches S1
through the lane input register, the link input buffer and its macro FIFO.


6 Readout Pipeline
==================

A read word is fetched through the stages in the following table. Edge ``e``
is the edge at which the request is accepted and issued at once.

=====  ======  ================================================================
Stage  Edge    Action
=====  ======  ================================================================
R0     e       per-lane issue registers (``rq_valid``, ``rq_row``,
               ``rq_macro``) loaded in the top
R1     e+1     lane input register
R2     e+2     lane drives port B of macro w[1:0] (or port A as write-through)
               and the SRAM samples
R3     e+3     DOUT register
R4     e+4     lane output register (``rs_valid``, ``rs_data``)
R5     e+5     top steers lane p's word to group p XOR H(w), pin register
=====  ======  ================================================================

``rd_resp_valid`` is high in the cycle after edge e+5. The latency is
5 cycles, against the specification's limit of 7, and the two spare cycles
are margin. The gather of 128 bits from the four lanes onto the pin-ordered
edge happens in R5, within one cycle (section 13.4).

``rd_req_ready`` is a register, and a two-entry request buffer sits behind it.
A request may issue in cycle c only if no request issued in cycles c-1 to c-3
used the same macro index w[1:0], and requests issue in arrival order. A
request that waits, or that is queued behind one that waits, is contended and
its latency is 5 cycles plus the wait. The rule keeps the readout to at most
one port-B cycle in four on any macro, so combining keeps at least three in
four. The exact rules are in the Interface, section 7.


7 Clear and Fence Flow
======================

A descriptor committed with its first-transmission bit set queues a clear of
its region, words B to B + ceil(5N/16) - 1. The clear is sent to all four
lanes once the tag has no subpacket in flight, one clear at a time, lowest
pending tag first. Each lane writes the word's SRAM word in macro w[1:0],
row w[10:2], as zero, with ``cl_last_mask`` selecting whether its part of the
partial last word is written. The four clear engines of a lane write one word
each per cycle in which their macro has no S4 write, so the block clears
64 LLRs per cycle when idle. The largest region (N = 5,120, 25,600 LLRs) takes
25,600 / 64 = 400 cycles.

While another tag combines at full rate, S4 takes port A of a macro up to one
cycle in four, and the clear gets 48 LLRs per cycle. The first beat of the
cleared tag waits for ``cl_done`` from all four lanes. The lead of a commit
is counted from the latest of three events: the commit write reaching the
core, the end of any earlier clear, and the done strobe of the tag's previous
subpacket. A first-transmission descriptor committed at least 5N/48 + 128
cycles before its first beat costs no throughput. This is the guaranteed lead,
and the testbench's workload run uses it. The 128 cycles cover the clear
link, the ``cl_done`` return and bursts in which one macro's port A is taken
more than one cycle in four. They also cover the 90 cycles of the start state
at every legal N.

The throughput model (full sweep, depth 16) ran the clear of each size while
another tag combined at full rate, with and without full-rate reads. The lead
that it needs is 3 cycles to send the clear, the clear itself and 4 cycles for
the ``cl_done`` return, which comes to at most max(90, ceil(5N/48) + 34)
cycles. The model's runs assumed a start-state bound of 160 cycles, which is
more conservative than the RTL's 90. The results are given in the following
table, in cycles.

=====  ==========  ==========  ===========  =================  ===========  ==========
N      Clear,      Clear,      Lead         max(90,            5N/48        5N/64
       idle        under load  needed       ceil(5N/48) + 34)  + 128        + 64
=====  ==========  ==========  ===========  =================  ===========  ==========
1024   80          128         135          141                234          144
2048   160         241         248          248                341          224
3072   240         337         344          354                448          304
4096   320         450         457          461                554          384
5120   400         541         548          568                661          464
=====  ==========  ==========  ===========  =================  ===========  ==========

The earlier rule of 5N/64 + 64 cycles (Design Review, item 12) falls short
by 84 cycles at N = 5,120. The guaranteed lead of 5N/48 + 128 cycles leaves 93 cycles or more over the
model's formula at every size.

The last beat of a subpacket carries its fence into all four crossbar FIFOs,
on the lane's last entry of that beat, or on an entry of its own in a lane
that the beat does not reach. A subpacket that is dropped or cut short by a
first beat sends a fence alone. A fence alone takes no macro FIFO entry in the
lane, and a fence on an entry follows that entry's operation. An entry of LLR
0 that carries a fence is not added and takes no macro FIFO entry either,
since an add of 0 changes no sum that an add or a clear has written. The
dispatcher counts the fences that it has taken, and every operation carries
that count (its epoch, 5 bits) through its macro FIFO and pipeline. A macro
has passed a fence once no operation of an older epoch is left in its FIFO or
pipeline, and the lane pulses ``xb_fence_done`` when all four macros have
passed it. The epoch counters wrap, so at most 31 fences may be outstanding in
a lane. The fence tag FIFO of ``harq_done`` holds 16 entries and the generator
holds a fence while it is full, which keeps the lanes within that limit.
``harq_done`` raises ``done_valid`` when all four lanes have reported. Fences
keep stream order, so done strobes come in subpacket order.


8 Clocks, Resets and Modes
==========================

The clocks are given in the following table.

============  ============  =========================  ======================
Clock         Port          Period                     Domain
============  ============  =========================  ======================
``clk``       ``clk``       8.138 ns (122.88 MHz)      datapath, descriptors
``ring_clk``  ``ring_clk``  32.552 ns, asynchronous    register ring, stops
shift         both          40 ns (25 MHz)             scan shift
============  ============  =========================  ======================

The modes are ``func`` and ``shift``. Setup uncertainty is 0.25 ns and hold
uncertainty 0.05 ns on every clock. Register accesses cross between the ring
and the core by a four-phase request and acknowledge on ``harq_sync``
two-flop synchronizers, with the data held until the acknowledge.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
released through ``harq_reset_sync`` in the top (two stages), one pipeline
register that drives the lanes' reset ports, and one more stage in each lane
and in the top logic. Every core flop of the block therefore leaves reset on
the same edge, the fourth ``clk`` edge after ``rst_n`` rises (fifth if the
first stage goes metastable). ``ring_rst_n`` is asserted through every stage
at once. ``rst_n`` is asserted at once up to the lanes' reset ports, where
the last stage of each lane and of the top logic samples it, so every core
flop enters reset at the first ``clk`` edge after ``rst_n`` falls (second if
that stage goes metastable). The macros' enables, addresses and data
therefore change only at ``clk`` edges, and an access started before that
edge completes. The handshake outputs are held low from the fall of
``rst_n``. The ring domain counts the same on ``ring_clk``. The pipeline
registers sit inside the reset wrappers, which pass the reset pin straight
through in ``scan_mode``.

8.1 Minimum Reset Length
------------------------

Each reset must last at least 4 ring cycles (130.2 ns). The binding case is a
core reset alone that meets a ring access in its handshake. The count in the
lane's ring stop is shown in the following table, with time 0 the assertion
of ``rst_n``.

===================  ==========================================================
Ring edge after 0    Event
===================  ==========================================================
at once              the core's alive flag (``core_alive``) falls, within
                     2 ``clk`` edges (16.3 ns) of the assertion
1 (2 if metastable)  first ``harq_sync`` stage in the ring stop samples it low
2 (3)                second stage, the stop sees the core in reset
3 (4)                the stop drops its request and marks the frame's error
===================  ==========================================================

The ring side therefore needs up to 4 ring edges, one lost to metastability,
two for the synchronizer and one to clear the request. The core's request
synchronizer is held in reset until the core's release edge, so its first
sample of the request comes at least 4 ``clk`` edges (32.6 ns) after
``rst_n`` rises. If the request were still high then, the core could take it
as a new one and apply a write that the ring has already reported as failed.
The reset pin must therefore last more than 16.3 + 130.2 - 32.6 = 113.9 ns.
Four ring cycles (130.2 ns) are kept as the minimum, which leaves about 2 core
cycles to spare.

A ring reset alone drops the ring's request at once. The core's two-flop
synchronizer sees it fall within 3 core edges and drops its acknowledge on the
next, within 4 x 8.138 = 32.6 ns, which is less than one ring cycle. The ring's
acknowledge synchronizer stays in reset until the ring release edge, four ring
edges after ``ring_rst_n`` rises, so it cannot see a stale acknowledge. The
held write data has no reset, so a write that the core does see is applied with
its own data. A ring reset alone therefore needs no more than the flops'
minimum reset pulse. The same 4-cycle length is used for ``ring_rst_n`` so
that one rule serves both resets. The top's stop uses the same handshake and
count as the lane stops.


9 Floorplan
===========

9.1 Block
---------

The block is 3,440 x 2,300 um (1.50:1, 7.91 mm2). The four lanes stand in one
row along the north side in lane order from west to east, at
x = 20 + 860p and y = 446.7, all in R0, so that every lane's pins face the top
band in the same order. The channels between lanes are 39.68 um, the west
margin 20 um and the north margin 20 um. The top logic fills the band along
the south edge, against the decoder. Its cell rows end at y = 423.4, and the
20 um below the lanes is kept free of cells for the lanes' pin fan-out. The
widths add up as 20 + 4 x 820.32 + 3 x 39.68 + 19.68 = 3,440 um and the
heights as 446.7 + 1,833.3 + 20 = 2,300 um.

The band is about 427 um high, not the planned 210 um, because the lane came
out shorter and the top logic about 1.5 times its planned size. The block
area is used as shown in the following table. Cell areas are from the first
placed runs of both levels and include tie cells, repair buffers and scan
flops.

====================  ===================  ==============  ===========
Item                  Area (um2)           Share of block  Utilization
====================  ===================  ==============  ===========
four lanes            4 x 1,503,890        76.0%           51.9% each
top band              3,440 x 426.7        18.6%           39% of its
                      = 1,467,850                          cell rows
channels and margins  about 428,600        5.4%
block                 7,912,000            100%            46.3%
====================  ===================  ==============  ===========

The top band holds about 557,000 um2 of cells in 1,409,100 um2 of rows. In the
band the ring controller, descriptor table and address generator sit at the
west end next to the demapper pins, each crossbar FIFO and each issue register
sits under its lane, ``harq_done`` sits near the middle, and the readout pin
registers sit at their pins.

9.2 Lane
--------

The lane is 820.32 x 1,833.30 um (1,503,890 um2), with a core of 818.40 x
1,825.74 um (1,705 sites by 483 rows). Its height was derived again from the
first synthesis so that it starts at the specification's utilization of 52%.
The four macros stand in one column flush with the west edge of the core, and
a routing strip of about 134 um east of them carries the vertical routes.
Every macro has its pins on its south edge in R0, so the orientations
alternate and each pin edge faces a channel for its RMW pipeline. The column
is given in the following table (lane coordinates, origin at the south-west
corner, macro edges snapped to the rows).

=====  ======  ==================  ============================================
Macro  Orient  y (um)              Pin edge faces
=====  ======  ==================  ============================================
M0     R0      302.4 to 522.2      port band, y = 0 to 302.4 (shared with the
                                   link buffer, dispatcher and readout)
M1     MX      544.3 to 764.1      shared channel, y = 764.1 to 1,164.2
                                   (400 um)
M2     R0      1,164.2 to 1,384.0  shared channel
M3     MX      1,406.2 to 1,625.9  north channel, y = 1,625.9 to 1,833.3
=====  ======  ==================  ============================================

Each RMW pipeline sits at its macro's pin edge, with its DOUT registers beside
the DOUT pins. Placement keeps 40 um in front of each pin edge, the gaps
between facing pinless edges and 10 um east of the column free of cells. The
utilization is derived as follows:

* SRAMs: 4 x 685.49 x 219.77 = 4 x 150,650 = 602,600 um2.
* Cells: 6,098 at synthesis and 9,293 as placed, about 173,000 um2 (first
  placed run of the lane).
* Utilization: (602,600 + 173,000) / 1,494,190 = 51.9%.

The cells take 173,000 / 891,590 = 19% of the core area outside the macros,
because the channels are sized by the macros' pin edges, not by cell area.

9.3 Lane Outline Deviation
--------------------------

The specification asks for a lane of about 1:1.2. The lane is 820.32 x
1,833.30 um, about 1:2.23, and this deviation is listed as open. A 1.5:1 block
with four lanes in one row leaves each lane about 820 um wide, and the area
that 52% utilization needs then sets its height. Lanes of 1:1.2 in one row
would need a block of about 3:1, or a top band as large as the four lanes
together. A 2x2 arrangement would put two lanes between the top logic and the
decoder edge, which the read path's fixed 5-cycle latency cannot absorb. The
block outline is kept.

9.4 Pins
--------

The decoder sits against the south edge, so all wide interfaces are there.
The block pins are placed as given in the following table.

=========================================================  ======  ============================
Pins                                                       Edge    Place
=========================================================  ======  ============================
``dm_*``                                                   south   west end, x = 30 to 250
``rd_resp_data``                                           south   LLR 0 westmost, 4 LLRs
                                                                   (32 bits) per group,
                                                                   group p under lane p
``rst_n``, ``rd_req_*``                                    south   x = 1,650 to 1,710
``clk``                                                    south   x = 1,720.6, TopMetal1
``rd_resp_valid``, ``done_*``                              south   x = 1,731 to 1,790
``ring_*``, ``scan_*``                                     west    y = 30 to 180
=========================================================  ======  ============================

The groups of ``rd_resp_data`` lie at x = 270 to 820, 900 to 1,640, 1,800 to
2,540 and 2,660 to 3,400. The south edge carries 180 signal pins on Metal2
besides ``clk``, and the west-edge pins are on Metal3.

Each lane has every signal pin on its south edge, in the port order of the
Interface, section 13.1, west to east, identical in every placement. That is
123 pins on Metal2 from x = 30 to 790 (6.2 um average pitch). The lane's
signal and clock routing stops at Metal5, the specification's limit for the
partition, so its ``clk`` pin is a 2 x 2 um Metal5 pin near the lane centre,
at (409.92, 916.44) in lane coordinates, in the shared channel. The lane's
TopMetal1 supply straps leave a 26 um gap centred on the pin over the lane's
full height, and a clock window 20 um wide in it stays free of TopMetal1. The
H-tree leaf comes down from TopMetal2 onto TopMetal1 in that window and drops
through TopVia1 onto the pin.


10 Clock Tree
=============

The H-tree is a scripted, equal-length tree (``flow/harq/clock.tcl``). A root buffer at the clock pin drives
a TopMetal1 trunk north in the channel between lanes 1 and 2 to the height of
the lanes' clock pins, y = 446.7 + 916.4 = 1,363. TopMetal2 branches run from
there to x = 860 and x = 2,580 in the outer channels, and on to the lane clock
pins at x = 430, 1,290, 2,150 and 3,010. Buffers sit at the root, the trunk top
and the two branch points, all in channels. Every lane leaf is
1,363 + 860 + 430 = 2,653 um long and drives one lane ``clk`` pin, so a lane's
own tree spans about 920 um rather than 1,830. A fifth leaf leaves the trunk
top, returns south beside the trunk, and with a buffer at the same depth and a
jog that makes it 2,653 um long, ends at the top logic's tap in the band.
These lengths follow from the floorplan. As built (run top-f19, Clock
Report, section 2.3), every tap is 2,648.20 um of wire from the clock pin,
with 12.21 um to the root, 1,343.04 um of trunk, 853.07 to 854.28 um of
branch and 438.68 to 439.88 um of leaf. All coordinates lie on the kit's
5 nm manufacturing grid. The tree wires are 2 um wide, below the 5 um at
which TM2.bR applies. The branch and the lane leaves, the two TopMetal2
lines at the trunk top, are 5.34 um apart edge to edge (top-f19), and in
run top-f12 they kept 5.7 um from the straps. Every tree buffer is a
``buf_16``, and the tree holds no delay cell. The lane's clock pin is a
1.2 x 2.0 um Metal5 pad, narrower than the 1.4 um from which Metal5 asks for
two cuts, and each leaf lands on it through two TopVia1 cuts of a via built from the kit's generate
rule, cut out of the grid's TopMetal1 obstruction over the lane.

The root and the band tap buffer stand in the band's rows. The channels
have none, so each of the other four buffers gets a row of its own, exactly
its width, on the core's row and site grid, and the tree script draws that
row's Metal1 rails and joins them to a crossing TopMetal1 strap or, through a
TopMetal1 stub, to the nearest TopMetal2 strap. The branch line moves to
the A pins of the nearest row (by at most half a row), and the trunk-top
buffer's output lies within half a site of the centre line, which the
branch buffers' input vias make up within their A pins, so that every tap
keeps the same length. The tree stage checks all six buffers with
``check_placement`` and fails if one is illegal.

The tree nets are drawn as special nets with wires and via stacks, which the
router leaves alone. Once routing and repair are done,
``flow/harq/htree_wires.tcl`` writes each of them again, shape for shape, as
the net's signal wiring, so that extraction (the flow's and sign-off's)
annotates the tree and the timer sees each tap's arrival through the drawn
wires.

Below each tap, every clock gate is split into clones that drive one leaf
cluster of at most eight registers within 250 um, each clone through a
``buf_4`` leaf buffer, so that the clones' clock pins are sinks of the tree
and the registers behind a gate sit one gate and one buffer below the
tree's leaves. The tree builder's own leaves are ``buf_4`` as well, with
``buf_8`` above them in the lane and ``buf_8`` or ``buf_16`` in the band
(section 10.1). The lane's SRAM column cuts it into three channels joined
only by the strip east of the column, so each channel has a root of its
own, the south and north ones fed up the strip. The band is cut into eight
regions along x, each with a root at its sinks' centre, fed from the tap by
a buffered spine of halves and quarters. The tree builder makes one tree
for each channel or region. After the tree, each channel's or region's
register branch is delayed to the registers behind the gate clones, and its
root to the latest channel or region; the band's regions are also brought
to the lanes' mean register latency, which the lane's clock report gives.
The repair stage after routing matches them again on the extracted wires.
The SRAM clock pins hang at the level of the gate clones, about 0.35 ns
before the lane's registers. ``ring_clk`` has an ordinary tree of its own
at both levels.

The clock budgets are given in the following table. The plan figures were
estimates made before the trees were built. As built (runs top-f19 and
lane-f17), the lane's registers arrive 1.706 to 1.863 ns below its first
clock buffer at the slow corner, longer than the 1.3 ns planned, and the
skew through the hierarchy reads 0.676 ns at the slow corner (Clock Report,
sections 3 and 4).

======================================  =======  ==============================
Item                                    Limit    Plan
======================================  =======  ==============================
spread at the lane taps, each corner    80 ps    under 30 ps (same length,
                                                 buffers and load per leaf)
insertion, pin to register              5.1 ns   H-tree 0.9 ns + lane 1.3 ns
                                                 = 2.2 ns
skew through the hierarchy, 5% OCV      0.7 ns   0.25 + 0.20 = 0.45 ns
======================================  =======  ==============================

Measured on runs top-f19 and lane-f17 (flat, with the sign-off extraction
of top-s18 and lane-s17 and reconvergence pessimism removed), the spread at
the lane taps is 0 ps at every corner and 52 ps over all five taps at the
slow corner, the insertion 2.642 ns at the slow corner, and the skew
through the hierarchy 0.676 ns at the slow corner (0.288 ns fast). The
lanes' registers arrive at 2.407 to 2.565 ns (mean 2.486 ns) and the
band's at 2.223 to 2.642 ns (mean 2.462 ns), 24 ps apart in the mean. The
gate clones' clock pins come about 0.35 ns before the registers behind them
(Clock Report, section 3).

Skew is budgeted as the raw spread of arrivals plus 10% of the clock latency
that two registers do not share, because a 5% late derate on one path and a 5%
early derate on the other add up. Two registers in different lanes, or a lane
and a top register, share only the root and trunk (about 0.2 ns of 2.2 ns), so
10% of the unshared 2.0 ns gives 0.20 ns. The raw spread of 0.25 ns is the tap
spread plus the lane tree's and the top tree's own spread.

10.1 Clock Power
----------------

In release 1.1 the clock network took 49.35 mW of the block's 92.24 mW on the
workload run at the slow corner (Clock Report, section 6), 20.20 mW at the
top and 7.29 mW in each lane. Most of it was in the tree builder's own
buffers, which it had taken as ``buf_16`` at every level: 689 such buffers
took 14.41 mW of the top's figure and 267 took 5.68 mW of each lane's. The
gate clones and their leaf buffers took 4.21 mW at the top and 1.06 mW in a
lane, because the clusters came out at 3.2 registers a clone in the band and
2.6 in the lane. The H-tree, spine, roots, balance delays and dummy loads
took the remaining 1.6 mW and 0.55 mW (``runs/clock-breakdown.rst``).

Every clock net keeps to the Liberty fanout limit of eight, so the recovery
is in smaller buffers and fuller clusters, not in larger fan-outs.

- The tree builder's leaves are ``buf_4``, which drives eight registers
  within a leaf cluster at under 90 ps of slew (typical corner, tree stage).
  The levels above them are ``buf_8`` in the lane, and ``buf_8`` or
  ``buf_16`` in the band, where ``buf_16`` keeps the band's registers
  0.05 ns earlier for 2 mW.
- The clusters behind a clock gate are cut after whole clusters of eight
  and may span 250 um, so that a gate of n registers gets ceil(n/8) clones
  where the placement allows. An ``sg13g2_slgcp_1`` clocks its latch every
  cycle, so a clone costs about as much as its leaf buffer (2 uW each on
  the workload). The clone still drives its cluster through a ``buf_4``,
  since the gate alone gave 165 ps into eight registers at the typical
  corner against the 150 ps limit.
- The balance stays as in release 1.1, with buffers on the ungated branch
  and at each root.

The following table gives the estimate per role, read at the tree stage on
the placed databases of release 1.1 with placement parasitics and the
workload's activity (``flow/lib/tree_estimate.tcl``, runs lane-x7 and
top-x5). The same estimate read 7.25 mW for the release 1.1 lane and
19.84 mW for its top, against 7.29 and 20.20 mW at sign-off.

=================  =============  ===========  ============  ==========
Role               Top, 1.1, mW   Top, plan    Lane, 1.1,    Lane, plan
                                  mW           mW            mW
=================  =============  ===========  ============  ==========
tree buffers       6.65           4.96         2.13          0.76
tree leaf buffers  7.76           2.05         3.55          1.07
gate clones        2.67           1.56         0.84          0.32
leaf buffers       1.54           1.47         0.22          0.18
other              1.58           1.20         0.55          0.34
total              20.20          11.23        7.29          2.65
=================  =============  ===========  ============  ==========

The block's clock network is budgeted at 32 mW, 35% below release 1.1: 14 mW
for the band and the H-tree and 4.5 mW for each lane, which leaves each level
about a fifth for routing and repair over the estimate. Both shares are goals
of the sign-off configurations, and the clock report checks the sum.

The lane's insertion cannot come down alone. At the top's tree stage the
band's registers read 0.30 ns after the lanes' even with ``buf_16`` above the
band's leaves (run top-x5), because they sit below about 1.06 ns of H-tree
and spine and below a gate clone and leaf buffer, and the band's balance can only
add delay. The lane's registers are therefore held to at least 1.88 ns below
its pin at the tree stage, against 1.84 ns in release 1.1, so that the
band's mean stays within 0.1 ns of the lanes' after routing, as in release
1.1 (67 ps). The lane's insertion from its first buffer is therefore set
at 1.9 ns at the slow corner, not the 1.2 ns aimed at, which would need a
shorter path to the band's regions; this release leaves that path as it is.

As built (runs lane-s17 and top-s18, workload, slow corner), a lane's clock
network takes 2.78 mW and the band's and H-tree's 10.60 mW, so the block's
takes 21.72 mW against the 32 mW budget. The lane's insertion from its first
buffer is 1.863 ns and the band's from its tap buffer 1.993 ns (1.718 and
1.858 ns in release 1.1), and the band's mean register lies 0.024 ns before
the lanes' at the slow corner and 0.006 ns after at the fast one (Clock
Report, sections 3.2 and 7, top-f19 and lane-f17 with top-s18 and
lane-s17). The lane's registers reach up to 1.755 ns below its pin and
spread over 0.151 ns in the lane's own clock report (lane-f17), and over
0.157 ns in the flat analysis (2.407 to 2.565 ns from the block's pin),
within the plan's 0.2 ns.


11 Power and Routing
====================

The layers are used as given in the following table.

===========  ======================  =========================================
Level        Signals                 Grid
===========  ======================  =========================================
lane         Metal1 to Metal5        Metal1 rails, Metal5 straps across the
                                     SRAMs' Metal4 pins, TopMetal1 straps
                                     (the lane's supply pins)
top          Metal1 to TopMetal1     Metal1 rails and TopMetal1 in the band,
                                     TopMetal2 straps joining the lanes'
                                     TopMetal1 pins
===========  ======================  =========================================

TopMetal2 carries only the H-tree and the grid. TopMetal1 is vertical and
TopMetal2 horizontal, so the H-tree branches run parallel to the TopMetal2
straps, in a gap of the grid near y = 1,363. The lane's own routing stops at
Metal5, so the leaf reaches each lane's Metal5 ``clk`` pin from TopMetal1
through the window kept in the lane's straps (section 9.4). Where a TopMetal2
line wider than 5 um runs side by side with another for over 50 um, they keep
5 um apart (the kit's TM2.bR), in straps and rings as in the H-tree.

Static IR drop is shared out between the levels, because their drops add. The
lane gets 2% and the top 1% of the 3% per rail, which at 1.08 V is 21.6 mV in
the lane and 10.8 mV in the top.


12 Test
=======

Every flop is a scan flop, and every register bank written under an enable has
a clock gate whose test enable is ``scan_en``. The block has eight chains, as
given in the following table.

=======  ============  ========================================================
Chain    Clock         Contents
=======  ============  ========================================================
0 to 3   ``clk``       lane p's core chain (lane chain 0), then top core flops
4        ``ring_clk``  ring-domain flops of the top, then of lanes 0 to 3
                       (lane chain 1)
5 to 7   ``clk``       the other top core flops
=======  ============  ========================================================

Each lane has two chains, 0 for its core flops and 1 for its ring flops. No
chain mixes clocks, and no chain ends on a synchronizer's first stage. In
``scan_mode`` every reset wrapper passes its reset pin straight through, so
shifting never resets a chain. SRAMs, clock gates, synchronizers and reset
synchronizers sit behind the wrappers ``harq_sram``, ``harq_clock_gate``,
``harq_sync`` and ``harq_reset_sync``. ``harq_sram`` ties the BIST inputs off
and A_DLY and B_DLY high.


13 Timing Budgets
=================

13.1 SRAM Read Path
-------------------

The SRAM bounds the lane. The margin from the clock to the DOUT register is
derived below at the slow corner.

========================================  ===========
Item                                      ns
========================================  ===========
period                                    8.138
setup uncertainty                         -0.250
clock to DOUT, 6.86 x 1.05 derate         -7.203
scan flop setup, about                    -0.300
margin before wire and skew group error   0.385
========================================  ===========

About 0.1 ns of wire and skew within the skew group leaves about 0.3 ns, so
DOUT goes straight into a flop beside the pins with nothing but the flop's own
scan mux in between.

13.2 SRAM Input Hold
--------------------

The macro's input hold is up to 1.38 ns at the slow corner. A launching flop
gives about 0.4 ns of clock to output, so about 1.0 ns is added with two delay
cells (sg13g2_dlygate4sd3_1, 16.3 um2, about 0.7 ns each). A macro has at most
57 input nets (port A 47, port B 10), 228 per lane, so the cost is
228 x 2 x 16.3 = 7,450 um2, 4.3% of the lane's 173,000 um2 of placed cells.
With about 0.9% for the lane inputs (section 13.5) the hold buffers stay near
5.2%, under the 10% limit. These figures are estimates.

13.3 Block Ports
----------------

Every block input is registered at its pin and every output comes from a
flop. The four handshake outputs pass an AND gate with the port reset
(Interface, section 11.1), which the output budget below covers. The budgets are given in the following table, with the time
left inside the block after the 0.25 ns uncertainty. The core outputs are
``dm_ready``, ``rd_req_ready``, ``rd_resp_*`` and ``done_*``.

=========================  ================  ==========  ===============
Ports                      Delay             Inside      Path
=========================  ================  ==========  ===============
``dm_*`` inputs            3.7 ns            4.19 ns     pin to register
``rst_n``                  3.7 ns            4.19 ns     pin to register
``rd_req_*`` inputs        3.3 ns            4.59 ns     pin to register
core outputs               4.1 ns            3.79 ns     register to pin
core test pins in          3.3 ns            4.59 ns     either
``func``
``ring_*``, ring chain     40% of 32.552 ns  19.28 ns    either
                           = 13.02 ns
every port in ``shift``    40% of 40 ns      23.75 ns    either
                           = 16 ns
=========================  ================  ==========  ===============

The port delays are measured from the mean clock arrival at the block's
registers, so the insertion delay cancels and each port register only adds its
own offset from that mean. An output then needs about 0.5 ns of clock to
output, 0.4 ns of pin buffer and wire and up to 0.25 ns of offset, 1.15 ns of
the 3.79 ns. An input needs about 0.4 ns of wire and buffer and 0.3 ns of
setup. With a minimum delay of 0 ns, an input register whose clock comes after
the mean needs that offset plus 0.05 ns as delay on its input path, at most one
delay cell (estimate).

A ready that depended on the same cycle's request could not be built:
8.138 - 3.3 - 4.1 - 0.25 = 0.49 ns is left for the logic from ``rd_req_*`` to
``rd_req_ready`` (Design Review, item 11). Both ready outputs are registers.

13.4 Lane Ports
---------------

Every lane boundary signal is registered on both sides, except ``scan_en``,
``scan_mode`` and the resets, which are timed as they are. The lane's port
delays are measured from the mean clock arrival at the lane's registers.

Release 1.0 used one estimate for every port, derived in the following
table, in which the skew term is the 0.45 ns skew plan of section 10.

================  ===============================================  ========  ========
Direction         Outside the lane (estimate)                      Budget    Inside
================  ===============================================  ========  ========
into the lane     clock to output 0.5 + wire 0.45 (1,700 um)       4.0 ns    3.89 ns
                  + skew 0.45 = 1.4 ns
out of the lane   wire 0.85 (3,400 um) + steering 0.3 + setup 0.3  4.0 ns    3.89 ns
                  + skew 0.45 = 1.9 ns
================  ===============================================  ========  ========

The ring ports took 40% of the ring period, every port 40% of the shift
period, and every minimum delay was 0 ns. Flat timing of the release 1.0
databases (runs top-f12 and lane-f12, sign-off extraction of top-r1 and
lane-s12) showed the estimate wrong on both sides. The ``rs_*`` outputs take
up to 4.978 ns outside lane 3 (124%), and ``scan_in[0]`` and ``scan_out[1]``
carry the block's own test-pin budget plus the wire across the band. The
link inputs arrive within 1.5 ns, and the ``xb_*`` and ``scan_out[0]``
outputs see minimum delays down to -0.056 ns, so the lane's hold check there
was kinder than the block's.

From release 1.1 each port group takes its budget from flat timing, worst
over the four lanes, for each mode:

* the max delay is the highest flat figure at the slow corner plus 0.30 ns,
  rounded up to 0.05 ns;
* the min delay is the lowest flat figure at either corner (always the fast
  one) less 0.07 ns, rounded down to 0.01 ns, and is negative where flat
  timing reads a negative figure.

The max margin covers a rebuild of the top and the OCV of the trunk. A
rebuild moves the band's registers, repair buffers and their clock, and
0.25 ns, one setup uncertainty, is allowed for it (estimate). The lane's
clock reference includes the trunk from the block's pin to the lane pin,
0.706 ns at the slow corner, and a 5% derate on it adds 0.035 ns, taken as
0.05 ns. The min margin is the 0.05 ns hold uncertainty for a rebuild plus
5% of the trunk's 0.280 ns at the fast corner, taken as 0.02 ns. ``scan_en``
and ``scan_mode`` are held by case analysis in both modes, so flat timing
reads no path from them and they keep 4.0 ns in ``func`` and 16 ns in
``shift``.

Release 1.2 takes the figures from flat timing of the release 1.1 databases
(runs top-f15 and lane-f14, sign-off extraction of top-s12 and lane-s14) and
splits the links between lanes as described below. The figures are committed
as a summary of the flat timing, and a script writes the lane's budget
constraints and the budget entries of its sign-off configuration from it.
The budgets are given in the Top-Level Timing report, section 5. The
tightest inside the lane are ``rs_*``, with 8.138 - 5.60 - 0.25 = 2.29 ns
for clock to output and wire, and ``scan_in[0]`` in ``func`` mode, with
1.59 ns from the pin to the first scan flop. The block's own port budgets
(section 13.3) are the specification's and do not change.

The ring and the second scan chain pass from lane to lane on ``ring_clk``.
Lane k's ``ring_out_data[j]``, ``ring_out_valid`` and ``scan_out[1]`` drive
lane k+1's ``ring_in_data[j]``, ``ring_in_valid`` and ``scan_in[1]`` for
k = 0 to 2, so both ends of such a link are budgets of the same lane. Lane 0's
inputs and lane 3's outputs meet the band instead.

The signs follow the lane's SDC. An input delay is the arrival at the lane
pin after the lane's clock reference (the mean arrival at its registers,
late for max and early for min). An output delay is the time that the
outside takes after the pin. The lane must therefore deliver an output by
the period less the setup uncertainty less its max delay, and no earlier
than the hold uncertainty less its min delay. For a link to be covered by
the two lanes' own checks, its max delays must together span the period
plus the wire, and its min delays must together stay below the wire.

Each link is split once, at the output pin. L is the launch arrival at the
last lane cell ahead of the output, less the launching lane's reference, and
w the wire, which is the next lane's input figure less L for the same bit
and includes the offset of the two lanes' references. L and w are taken over
the three links, the max at the slow corner and the min at the fast one.
The output end keeps the launching lane's own arrival with the margins once,
written as the delay that leaves it exactly that arrival:

* output max = period - 0.25 - (L max + 0.30), rounded down to 0.05 ns;
* output min = 0.05 - (L min - 0.07), rounded up to 0.01 ns;
* input max = period + w max + A - output max, rounded up to 0.05 ns;
* input min = w min - A - output min, rounded down to 0.01 ns.

A figure of L + 0.30 as the output delay itself would leave the launching
lane almost the whole period and bind nothing, so L enters as its complement.
Neither sum counts the setup or hold uncertainty that both lanes' checks
already subtract, so the split holds one uncertainty more than flat timing
needs.

The allowance A is 0.15 ns for the neighbouring lanes' ring clocks. The
specification holds the spread at the lane taps to 80 ps (section 10), and
the lane's constraints derate clock paths by 5% (0.95 early, 1.05 late),
which on the lane's ring-clock latency of 1.302 ns at the slow corner (mean
arrival at lane 0's ``ring_clk`` registers from the block's pin, run
top-f15) adds 0.065 ns. The sum of 0.145 ns is taken as 0.15 ns. The tap
limit is stated for the H-tree of ``clk``, and ``ring_clk`` has an ordinary
tree whose lanes read within 28 ps of each other in the mean (39 ps in run
top-f19), so it is applied here as a bound.

The four link groups are also band ends, so each takes the stricter of its
link figure and the release 1.1 rule on the band end's own lane (lane 0 for
the inputs, lane 3 for the outputs), a larger max and a smaller min. On the
release 1.1 data the link figure is the stricter in every case. Every other
group keeps the release 1.1 rule. The link figures are given in the
following table, in ns.

======  ================  ======  ======  ======  ======  =======  =======  ======  ======
Mode    Link              w min   w max   L min   L max   Out min  Out max  In min  In max
======  ================  ======  ======  ======  ======  =======  =======  ======  ======
func    ring              +0.001  1.376   0.214   1.066   -0.09    30.90    -0.06   3.20
func    scan chain 1      +0.041  0.988   0.243   1.085   -0.12    30.90    +0.01   2.80
shift   ring              +0.001  1.375   0.214   1.066   -0.09    38.35    -0.06   3.20
shift   scan chain 1      +0.041  0.988   0.243   1.085   -0.12    38.35    +0.01   2.80
======  ================  ======  ======  ======  ======  =======  =======  ======  ======

The least ring wire is lane 2's ``ring_out_data[3]`` into lane 3 and the
greatest lane 0's ``ring_out_data[4]`` into lane 1. Release 1.1 gave both
ends the flat figure plus the full margin, so its max delays summed to 5.45
and 16.25 ns in ``func`` mode, below the period, and its min delays to 0.45
and 0.46 ns, above the wire. ``make timing_report`` checks every link of a
rebuilt block against both sums.


13.5 Hold Across the Boundary
-----------------------------

A lane input whose register clock comes after the lane's mean arrival needs
that offset plus 0.05 ns of hold uncertainty as delay, at most one delay cell.
About 100 lane inputs x 16.3 um2 is about 1,600 um2, 0.9% of the lane's
173,000 um2 of placed cells, as an upper bound (estimate).

In release 1.1 each lane held one delay cell on each of its 60 band-to-lane
link paths (979.8 um2): its repair kept 0.1 ns of hold margin above minimum
input delays that already carried 0.07 ns, and flat timing would have held
those paths without them by about 0.12 ns (run top-f15). From release 1.2
the lane's repair keeps 0.03 ns at its ports (``flow/lib/port_hold.tcl``),
so the margin is counted once. As built (top-f19, lane-f17) the lanes hold
192 cells on those paths, 48 a lane, and flat timing would hold them
without their cells by about 0.026 ns (estimate, Top-Level Timing,
section 4). The lane's own sign-off keeps +0.048 ns of hold (lane-s17).


14 Throughput and Latency
=========================

The specification asks for at least 3 LLRs per cycle averaged over any
subpacket, 4 at peak, and a 25,600-LLR subpacket within 8,700 cycles from the
first beat to the done strobe.

The throughput model (full sweep) measures the rate of a subpacket from its
first beat offered to its last beat accepted, for every supported size, three
lengths and eight offsets. Each case runs without reads and with sequential,
stride-2 and stride-4 reads at full rate. Its lowest rates are given in the
following table, in LLRs per cycle.

==============================================  ===========
Case                                            Lowest rate
==============================================  ===========
no reads, every case, depths 8 to 32            3.98
full-rate reads, every case, depth 8            3.31
full-rate reads, every case, depth 16           3.32
full-rate reads, every case, depth 32           3.33
full-rate reads, L = 25,600, depth 16           3.37
N = 128, back-to-back subpackets of 256 and     4.00
640 LLRs, depths 8 to 32
==============================================  ===========

In the model no supported size or offset falls below 3.31 LLRs per cycle,
and these figures are estimates. The lowest case at every depth is N = 5,120
at s = 5,116 with sequential reads and L = 12,800. The large sizes are the
slowest, because ``w[1:0]`` stays constant for 16 to 20 cycles, so a lane
sends all its entries to one macro, and a sequential read takes that macro's
port B one cycle in four. The back-to-back subpackets at N = 128 run at 4.00
each and 3.97 overall. The model spends a generator cycle on each fence,
which the design carries on the last beat (section 7), so these figures are
low by that cycle.

On the RTL, every supported size at offsets 0, 5N - 4 and random, with
lengths 3N/2 to 5N, the lead met and sequential reads of another region at
one word per cycle, runs at 3.193 LLRs per cycle at the lowest (N = 5,120,
s = 17,136, L = 7,680). The loaded first transmission of the workload gives
3.215 in such a run. That sweep was run outside the repository's tests and
is not repeated by them.

Short subpackets behind a long one miss the 3.0 target. The last beat of a
subpacket carries its fence, so short subpackets back to back in an idle block
run at 4.0. Each of the four crossbar lane links carries one entry per cycle,
exactly the peak input rate, so a long subpacket leaves the crossbar FIFOs
full and a short one behind it is taken at the rate at which the lanes drain,
with gaps. With full-rate reads one macro of each lane loses port B one cycle
in four, and a lane whose entries all go to that macro drains 3 entries in
4 cycles. A one-beat subpacket reaches 3.0 only if it is taken in the cycle it
is offered. The following table gives the lowest rates of
``tests/rates/run.sh`` (seeds 1 to 4, depth 16, tags at N = 5,120 committed
long before, a long subpacket of 12,000 to 13,000 LLRs followed by twelve of
L LLRs, ``dm_valid`` held high), in LLRs per cycle.

===============================  =====  ==============  =============
Case                             L      Single, lowest  Run of twelve
===============================  =====  ==============  =============
behind a long one, no reads      4      4.00            4.00
behind a long one, no reads      12     2.00            3.35
behind a long one, no reads      16     2.67            3.56
behind a long one, no reads      24     3.00            3.47
behind a long one, reads         4      1.33            2.82
behind a long one, reads         12     1.50            2.67
behind a long one, reads         24     2.00            3.00
behind a long one, reads         64     2.91            3.38
behind a long one, reads         128    2.78            3.20
behind a long one, reads         256    3.05            3.31
idle block, no reads             4      4.00            4.00
idle block, no reads             8      4.00            4.00
===============================  =====  ==============  =============

The 25,600-LLR subpacket (N = 5,120, s = 0) takes the cycles given in the
following table from its first beat to its done strobe (throughput model,
depth 16). With its clear done ahead the first beat does not wait, and
otherwise the clear starts at the first beat.

=================  ================  ===============================
Reads              Clear done ahead  Clear started at the first beat
=================  ================  ===============================
none               6,414             6,817
sequential         7,634             8,035
stride 2           6,990             7,394
stride 4           6,701             7,102
=================  ================  ===============================

Every case stays under 8,700 cycles. The testbench's workload run measures
the RTL (sign-off bench, commit df4783c). Its 25,600-LLR subpacket takes 6,770
cycles from the first beat offered to the done strobe, with reads of other
packets running. The run also commits a first transmission of N = 5,120 while
another tag combines at full rate, waits the lead of 5N/48 + 128 cycles, and
starts the new subpacket right behind the other tag's last beat, once alone
and once with full-rate sequential reads of a third region at s = 5,116. The
first beat does not wait in either case. The run's figures are given in the
following table.

================================  ======  =====================================
Figure                            Value   Meaning
================================  ======  =====================================
``subpacket_cycles``              6,770   25,600-LLR subpacket, first beat to
                                          done
``min_llr_per_cycle``             3.23    slowest subpacket of the run
``loaded_first_llr_per_cycle``    3.23    first transmission started after the
                                          lead under load, lower of two rounds
``peak_llr_per_cycle``            4.00    best 64-cycle window
``read_latency_cycles``           5       longest uncontended read
================================  ======  =====================================

The slowest subpacket of the run is the loaded first transmission with
full-rate reads, at 3.23 LLRs per cycle. The same subpacket without its
clear also gives 3.23, so the reads set the rate and not the clear. The
throughput model gives 3.32 for this case, so it is about 3% optimistic where
reads run at full rate against one macro, and its figures are estimates.

The latencies are given in the following table.

=============================  ===========  ============
Path                           Cycles       Limit
=============================  ===========  ============
uncontended read               5            7
same-word accumulate repeat    1            1
RMW, S1 to write               4            none
credit round trip              5            8 credits
=============================  ===========  ============


15 Open Items
=============

The open items are listed in the following table.

===============================  ==============================================
Item                             State
===============================  ==============================================
lane outline 1:2.23, not 1:1.2   deviation, section 9.3
RTL freeze                       declared at commit 6bd243b; later changes need
                                 a reason from a report, a review or a failing
                                 test
cell counts, FIFO depth          counted at the first synthesis, depth 16 kept
                                 (section 3.1)
throughput figures               from the throughput model, the RTL sweep
                                 and the workload run (section 14)
top setup                        +0.171 ns slow, +0.091 ns hold fast at
                                 sign-off (top-s18)
lane outline                     1:2.23, not about 1:1.2 (pending row
                                 lane_outline)
lane insertion                   1.863 ns from its first buffer at the slow
                                 corner (top-f19 and lane-f17), not the
                                 1.2 ns aimed at, since the band's registers
                                 must reach the lanes' (section 10.1,
                                 pending row lane_insertion)
H-tree buffer rows               the four channel buffers stand on rows of
                                 their own width, whose rails the tree script
                                 draws, since the grid is built before the
                                 tree's places are known
===============================  ==============================================
