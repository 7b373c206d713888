===========================
Dessau-HARQ Protocol Models
===========================

Two protocols of the lane were model-checked with Rumur before their RTL was
written. The link model holds the messages between the top and one lane:
operations, fences, credits, fence dones, clear requests and clear dones. The
pipeline model holds one macro's RMW pipeline cycle by cycle, with the
readout, the clear engine and the SRAM ports. Both models are small enough to
be checked exhaustively, and each variant of the pipeline model changes one
design rule to show what that rule is for.

The models are run with ``make model``, which generates each verifier, builds
it with ``cc -O2 -mcx16`` and runs it on four threads into ``build/model/``.
The target fails if a model finds an error or a variant fails to find its
own. It is not part of CI. Rumur comes from the Debian package ``rumur``.


1 Lane Link Model
=================

1.1 Contents
------------

The model ``model/link.m`` holds one top and one lane. The top opens
subpackets of two tags, sends their operations and closes each with a fence.
It may commit a first transmission for tag 0 at any time, sends the clear
request once tag 0 has no subpacket in flight, and holds the first operation
of tag 0 until the clear is done. The lane holds the link input buffer, the
dispatcher, one FIFO per macro, the fence marker counters and the clear
engine. Each macro's FIFO and RMW pipeline form one queue, whose head is
written to the SRAM or, for a fence marker, counted, in any order against the
other macros. Every message travels in
order on its own link with any delay.

The sizes are given in the following table.

===============================  ======  =======================================
Item                             Model   Design
===============================  ======  =======================================
Operations sent                  4       unbounded
Fences sent                      3       unbounded
Credits and link buffer entries  2       8
Macros                           2       4
Macro FIFO depth                 2       4
Tags                             2       16
Clears                           1       one at a time per lane
Words per clear in each macro    1       up to 512
===============================  ======  =======================================

1.2 Properties
--------------

Any message that arrives in a state that does not expect it is an error.
The properties checked are listed in the following table.

====================================  ============================================
Property                              Checked as
====================================  ============================================
Credits                               credits plus entries on the link, in the
                                      buffer and credits on the way back equal 2,
                                      so no entry is sent without a credit and the
                                      count never goes negative or above 2
Link buffer                           an entry never arrives at a full buffer
Fence done after writes               when fence k is done, no operation sent
                                      before fence k is unwritten
Fence order                           fence dones arrive in fence order, never
                                      more than were sent
Clear request                         sent only when no operation of the tag is
                                      anywhere between the top and the SRAM
Clear writes                          no clear word is written while an operation
                                      of the tag to that word is in flight, and
                                      no clear request arrives during a clear
Clear done                            sent only when every word is written, and
                                      no operation of the tag reaches the lane
                                      while its clear runs
First operation after a clear         written only after its word was cleared
Quiescence                            from every state a state is reachable with
                                      all links, buffers and FIFOs empty and all
                                      credits back (Rumur liveness)
====================================  ============================================

1.3 Results
-----------

The model passes with 237,651 states in 3 s. It also passes, outside
``make model``, at the larger sizes given in the following table.

=====================================================  =========  ====
Size                                                   States     Time
=====================================================  =========  ====
6 operations, 4 fences                                 2,207,013  29 s
3 macros                                               1,271,545  21 s
3 credits and link buffer entries                      481,833    6 s
=====================================================  =========  ====

Each property was shown to fail on a model with the matching rule broken, as
given in the following table.

======================================  ======================================
Rule broken                             Error reached
======================================  ======================================
fence done when any macro passed        fence done before older writes
clear sent once the fence is sent       clear request with operations in flight
first beat not held for the clear       clear tag operation during its clear
credit returned on arrival              credits conserved
clear done after one macro's word       operation written before its clear
fence done one marker late              quiescence not reachable
======================================  ======================================

1.4 Limits
----------

The model has no cycles, so it shows ordering and not latency or throughput.
It holds one lane, so the merge of the four lanes' fence dones and clear dones
in the top is not checked. The readout link, resets, the byte mask of the last
clear word and the crossbar FIFOs are not modelled. The design carries a fence
on the last entry of a subpacket in a lane, and the dispatcher takes that
entry before the fence, so it sends the same order as an operation followed at
once by a fence, which is one of the model's orders. An entry of LLR 0 that
carries a fence is not added, which gives a fence alone, another of the
model's orders. The model was not changed for this and was not run again. The
sizes in 1.1 are far below the design's. The protocol does not depend on them,
but a counter that overflows at a larger size would not be seen.


2 RMW Pipeline Model
====================

2.1 Contents
------------

The model ``model/rmw.m`` advances one macro by one clock cycle per rule. It
holds S1, S2, S3, S4, the history W1 and W2, the SRAM output and the DOUT_B
and DOUT_A registers, a 2 row by 2 byte SRAM, the readout slot and the clear
engine. In every cycle the model may offer one add to S1, let the readout
read any row in R2, and hand the clear engine a row. The clear engine writes
its row on port A in the first cycle without an S4 write. Adds to a row are
held off from the cycle the clear is handed over until the cycle after its
write, and a clear is only handed over when S1 to S4 hold no add to its row.
Sums run from -2 to +2 and stand for -127 to +127, and each add is +1 or -1.

Only byte 0 of row 0 carries a value. The pipeline treats every row and byte
alike, so a wrong sum on any byte has a mirror image on this one. Adds to the
other three bytes take part in every port, stall and bypass decision.

The stalls and bypasses are those of the Specification and no others. S1
holds when the readout takes port B. The old byte in S3 is the newest match on
row and byte among S4, W1 and W2, else the DOUT value. A port-B reader (the
readout or S1) of the row that port A writes in that cycle, by an S4 write or
a clear write, takes the merged word from port A instead.

The switches of the model are given in the following table.

==================  =======  =================================================
Constant            Default  Meaning
==================  =======  =================================================
``WRITE_THROUGH``   true     redirect port-B readers of the row port A writes
``USE_W2``          true     W2 takes part in the bypass
``SHIFT_ON_WRITE``  false    W1 and W2 shift only on RMW writes, instead of
                             every cycle
``READOUT_GAP``     0        0: the readout may take port B in any cycle,
                             3: at most one cycle in four
==================  =======  =================================================

2.2 Properties
--------------

The properties checked are listed in the following table.

=============================  ==============================================
Property                       Checked as
=============================  ==============================================
Sums                           every sum leaving S3 equals the reference sum,
                               which adds every LLR in arrival order at S1
SRAM                           the SRAM equals the reference whenever no add
                               or clear of the row is in flight
Collision                      port B never reads the row that port A writes
                               at the same edge (an error state)
Port B                         the readout and S1 never both use port B
W2                             when W2 matches in S3, it holds the same byte
                               as DOUT_A
S1 stall                       with ``READOUT_GAP`` 3, S1 never holds for more
                               than one cycle
Drain                          from every state the pipeline can drain (Rumur
                               liveness)
=============================  ==============================================

The readout word is not carried through the model. A readout on port B
samples the SRAM at its read edge, and a redirected readout takes the merged
word, so with no collision and a single port-B reader the readout returns the
SRAM word as of its read edge.

2.3 Results
-----------

The runs are given in the following table.

=========================  ============================  =======  =====  ==========
Run                        Switch                        States   Time   Result
=========================  ============================  =======  =====  ==========
``rmw``                    defaults                      206,235  50 s   pass
``rmw_no_w2``              ``USE_W2`` false              73,745   15 s   pass
``rmw_readout_gap``        ``READOUT_GAP`` 3             800,898  136 s  pass
``rmw_no_write_through``   ``WRITE_THROUGH`` false       13       0 s    collision
``rmw_shift_on_write``     ``SHIFT_ON_WRITE`` true       183,914  3 s    wrong sum
=========================  ============================  =======  =====  ==========

A failing run stops at the first error that one of the four threads finds,
so its state count changes from run to run. Most of each passing run goes to
the liveness check. A run of ``make model``, with the link model, takes 3.7
minutes.

2.4 Limits
----------

The model holds one macro, so the dispatcher and the macro FIFO are replaced
by a free choice of add in each cycle. Values are carried for one byte only,
and adds are +1 or -1. A clear covers one whole row, so the byte mask of the
last word is not modelled. Regions of two tags that overlap are a user
error and are excluded by the hold-off in 2.1. The saturation counter, resets
and the readout's R3 and R4 multiplexer are not modelled. Adds of +2 and -2
were checked once (719,931 states, no error) and are left out of
``make model``, because that run takes 4 minutes.


3 Findings
==========

3.1 Write-Through
-----------------

Without the redirect, port B reads a row that port A writes at the same edge
in three ways, and the model reaches each. The first needs no RMW traffic at
all: the readout reads a row in the cycle the clear engine writes it. The
redirect therefore applies to clear writes as well as S4 writes. With it, no
collision is reachable and every sum is correct, so the rule is both needed
and sufficient.

3.2 Second History Entry
------------------------

W2 is not needed. An add that finds its row and byte in W2 read the SRAM at
the edge of that write, so it was redirected and DOUT_A already holds the
value. The model checks that the two always agree, and the pipeline without
W2 passes. Keeping W2 is harmless, and removing it saves one history entry
and one comparator per macro.

3.3 History and Clear Writes
----------------------------

W1 and W2 must advance every cycle, each valid only when S4 wrote in its
cycle. A clear write then needs no history entry, because no add of the
cleared row is in flight at the clear, and every add that follows reads the
SRAM after it. A history that shifts only on RMW writes keeps a value from
before a clear for as long as the macro is idle, and the first add after the
clear takes it (case P4 in 4.2).

3.4 Fences and Clears
---------------------

A fence done waits for the marker in every macro FIFO, including the FIFOs of
macros that had no operation, and the clear of a tag waits for the fence done
of its last subpacket, not for the fence to be sent. Either shortcut leaves an
operation in flight that the clear then overwrites or that lands after the
zeros.


4 Testbench Cases
=================

4.1 Timing
----------

Lane cycles are counted from the cycle in which ``xb_valid`` or ``rq_valid``
is high at the lane port. D is the number of cycles from ``xb_valid`` of an
operation to its S1 cycle with an empty link buffer and macro FIFO, and is set
by the RTL. An operation is in S4, and writes port A, in cycle D + 3. A read
request at the port drives port B, or is redirected, one cycle later. Word w
of a lane is held by macro w[1:0], row w[10:2]. Each case must return exact
sums, and the SRAM simulation model returns X on a collision.

4.2 Pipeline Cases
------------------

The cases from the pipeline model are given in the following table.

====  ==============================================  ==============================
Case  Lane port sequence                              Without the rule
====  ==============================================  ==============================
P1    cycle 0: ``cl_valid`` with ``cl_base`` =        readout reads the row the clear
      4r + m, ``cl_words`` = 0, ``cl_last_mask`` =    engine writes (collision)
      F, no operations. Repeat with ``rq_valid``
      for macro m, row r at cycle k = 0 to 8, one
      k per run. ``rs_data`` is the old word or
      zero, never X.
P2    cycle 0: operation to macro m, row r. Repeat    readout reads the row S4 writes
      with ``rq_valid`` for macro m, row r at cycle   (collision at k = D + 2)
      k = 0 to D + 6, one k per run. ``rs_data`` is
      the old or the new word.
P3    cycles 0 to 3: operations to macro m on rows    S1 of the fourth reads the row
      r, s, s, r (s != r), then read the word.        S4 of the first writes
      Run with the first and fourth on the same       (collision)
      byte, and on different bytes.
P4    cycle 0: operation to macro m, row r, byte b,   W1 bypasses the value from
      LLR -1, then a fence. After ``xb_fence_done``:  before the clear: the byte
      ``cl_valid`` with ``cl_base`` = 4r + m,         reads -2 instead of -1
      ``cl_words`` = 0, ``cl_last_mask`` = F. After
      ``cl_done``: operation to macro m, row r,
      byte b, LLR -1, with no other operation to
      macro m in between, a fence, then read the
      word. Byte b must be -1.
====  ==============================================  ==============================

In the pipeline model P1 is reached as follows: cycle 0 hands row 0 to the
clear engine, and cycle 1 writes it on port A while the readout reads row 0.
P3 is reached with add A (row 1, byte 1) in S1 at cycle 1 and add B (row 1,
byte 0) in S1 at cycle 4, when A writes from S4. P4 is reached with add X
(row 0, byte 0, -1) in S1 at cycle 1 and writing at cycle 4, the clear handed
over at cycle 5 and written at cycle 6, and add Y (row 0, byte 0, -1) in S1 at
cycle 8, which reaches S3 at cycle 10 with X still in W1.

4.3 Link Cases
--------------

The cases from the link model are given in the following table.

====  ==============================================  ==============================
Case  Sequence                                        Without the rule
====  ==============================================  ==============================
L1    cycle 0: operation to macro 1, cycle 1: fence,  fence done before the write
      no operation to the other macros.
      ``xb_fence_done`` comes after the port-A
      write of the operation.
L2    A clear of one word in every macro while an     clear done before the last
      operation to macro 0 arrives every cycle for    clear word
      another tag. ``cl_done`` comes after the
      clear write of macro 0, and an operation to
      the cleared word right after ``cl_done``
      leaves a sum equal to its LLR.
L3    At the top: operations of tag T on the lanes,   clear overtakes an operation
      then a first-transmission commit of T and the   of the old packet
      fence. ``cl_valid`` comes after all four
      ``xb_fence_done`` for that fence.
====  ==============================================  ==============================
