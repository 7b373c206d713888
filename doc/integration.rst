=============================
Dessau-HARQ Integration Notes
=============================

Dessau-HARQ is the turbo symbol dematcher and HARQ soft combiner of the
modem, a hard block of 3,440 x 2,300 um in IHP SG13G2 that runs at
122.88 MHz. It sits between the demapper and the turbo decoder, and the chip
has one instance of it. Its ports, registers and protocols are specified in the
Interface, and its structure and budgets in the Specification.


1 Instantiation
===============

The block is instantiated as module ``harq`` with no parameters to set. The
partition ``harq_lane`` is placed inside it four times and is not seen at the
chip level. The block is placed in R0 with its south edge against the decoder,
because every wide interface is on that edge. The pins are placed as given in
the following table.

=======================================================  ======  ========================
Pins                                                     Edge    Place and layer
=======================================================  ======  ========================
``dm_*``                                                 south   x = 30 to 250, Metal2
``rd_resp_data``                                         south   x = 270 to 3,400,
                                                                 LLR 0 westmost, Metal2
``clk``                                                  south   x = 1,720.6, TopMetal1
``rst_n``, ``rd_req_*``, ``rd_resp_valid``, ``done_*``   south   x = 1,650 to 1,790,
                                                                 beside ``clk``, Metal2
``ring_*``, ``scan_*``                                   west    y = 30 to 180, Metal3
supplies                                                 top     TopMetal2 straps
=======================================================  ======  ========================

The block routes signals up to TopMetal1 and uses TopMetal2 for its H-tree and
its grid. Chip-level TopMetal2 lines over or beside the block keep the kit's
TM2.bR spacing of 5 um from its wide TopMetal2 lines. The block's static IR
drop limit is 3% per rail from its supply pins.


2 Clocks
========

The clocks are given in the following table.

============  =====================  =====================  ===================
Clock         Functional mode        Shift mode             Relation
============  =====================  =====================  ===================
``clk``       122.88 MHz (8.138 ns)  25 MHz (40 ns)         chip rate x 100
``ring_clk``  30.72 MHz (32.552 ns)  25 MHz (40 ns)         asynchronous to
                                                            ``clk``
============  =====================  =====================  ===================

The block assumes 0.25 ns of setup and 0.05 ns of hold uncertainty on every
clock. Its own H-tree starts at the ``clk`` pin, and the planned insertion
delay from the pin to a register is about 2.2 ns (estimate, limit 5.1 ns).

The block's port budgets are given in the following table, as external delays
measured from the mean clock arrival at the block's registers. The chip must
deliver inputs and take outputs within them.

==========================================  ==================  ==============
Ports                                       Input delay, max    Output delay,
                                                                max
==========================================  ==================  ==============
``dm_*``                                    3.7 ns              4.1 ns
``rst_n``                                   3.7 ns
``rd_req_*``                                3.3 ns              4.1 ns
``rd_resp_*``, ``done_*``                                       4.1 ns
``ring_*``, ring chain (``scan_*[4]``)      13.02 ns (40%)      13.02 ns (40%)
``scan_en``, ``scan_mode``, core chains     3.3 ns              3.3 ns
every port in shift mode                    16 ns (40%)         16 ns (40%)
==========================================  ==================  ==============

The minimum external delays are 0 ns, and the block repairs hold against them.


3 Resets
========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low, may be asserted asynchronously, and are released through
synchronizers inside the block, so they need no timing relation to any clock.
Each must stay low for at least 4 ring cycles (130.2 ns), with both clocks
running. Either can be applied alone, and the two may be released in either
order. A core reset keeps the soft buffer contents and invalidates every
descriptor, so the host programs the descriptors again after it. The outcome
of each reset is given in the Interface, section 11.

In test mode (``scan_mode`` high) both reset pins go straight through to the
flops, so the tester controls them directly.


4 Ring Host
===========

The host reaches the registers through a byte ring on ``ring_clk``, with the
frame format of the Interface, section 9. The host must follow these rules:

* Send one frame at a time and wait for it to return at ``ring_out``. Bytes
  sent while a frame is in the ring are dropped and set ``RING_STATUS[0]``.
* Address the top with hop 0 and lane p with hop p + 1, and send served = 0
  and error = 0.
* Check the returned frame. Served = 0 means no stop matched the hop, and
  error = 1 means the address is not mapped or the core was in reset.
* Wait for the frame rather than a fixed count, because a core register
  access crosses into the core through a synchronized handshake.
* After a ring reset, discard any part of a frame already received.


5 Descriptor Programming
========================

A descriptor is programmed in this order:

#. Write ``DESC_N``, ``DESC_S`` and ``DESC_B`` of tag T, with bit 15 of
   ``DESC_B`` set for a first transmission. Each write makes the entry invalid,
   and a subpacket of T that starts before the commit is dropped.
#. Write 1 to ``DESC_CTRL[0]`` to commit.
#. Read ``DESC_CTRL`` and check that valid ([0]) is set and rejected ([3]) is
   clear. A rejected entry breaks the rules of the Interface, section 3.
#. Send the subpacket. Its first beat waits until the start state is ready and
   the tag's clear is done, so no beat is lost if it comes early.

A subpacket that is in flight keeps the values that it started with, so the
next subpacket's descriptor can be written while the current one runs. For a
retransmission only ``DESC_S`` changes, and the entry is committed again with
first = 0.

A descriptor costs no throughput when it is committed early enough. Every
commit needs at most 90 cycles for the start state. A first transmission
needs 5N/48 + 128 cycles for its clear, which covers the start state too. The
lead is counted from the latest of the commit reaching the core, the end of
any earlier clear and the done strobe of the tag's previous subpacket. The
clear starts only when the tag has no subpacket in flight, and clears run one
at a time. Tags whose regions overlap must not have a clear and traffic at the
same time.


6 Readout
=========

The decoder requests words with ``rd_req_valid`` and ``rd_req_addr`` and must
take every response, since ``rd_resp_valid`` has no back-pressure. An
uncontended request is answered 5 cycles after it is accepted, and responses
come in request order.

At most one request per macro index (``rd_req_addr[1:0]``) issues in any four
consecutive cycles. Sequential reads therefore run at one word per cycle
uncontended, while reads with a stride of 2 or 4 words wait and are contended.
A read issued after a subpacket's ``done_valid`` includes every LLR of that
subpacket. A read of a word still being combined returns a partial sum.


7 Scan
======

The block has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]`` on the
west edge. Chain 4 is clocked by ``ring_clk`` and the others by ``clk``, so the
tester drives both clocks at 25 MHz in shift. ``scan_mode`` is high throughout
test, and ``scan_en`` high shifts the chains and opens every clock gate. In
functional mode both are held low. The SRAMs have no BIST connection at the
block boundary, since ``harq_sram`` ties the macros' BIST inputs off. The chain
lengths come from the flow.


8 Hand-Off Views
================

The Makefile builds the views in the following table for each level,
``harq_lane`` and ``harq``. The ``harq`` views are the ones for chip
integration, and the ``harq_lane`` views are the ones that ``harq`` was built
with.

=========  ====================================================================
View       Content
=========  ====================================================================
GDS        layout, lane GDS merged into the block's
LEF        abstract with pins, obstructions and supply pins
Liberty    timing model at the slow and fast corners
netlist    gate-level Verilog with scan chains
SPEF       extracted parasitics
SDC        constraints for ``func`` and ``shift``
=========  ====================================================================


9 Status
========

The block is not signed off. The RTL passes every run of its testbench, and
RTL freeze is declared at commit 6bd243b (Specification, section 15). Both
levels are routed to GDS. The lane's whole sign-off run passes all but one
clock pin's slew at the typical corner and its run record, and the routed
top misses setup by 0.300 ns at the slow corner. The lane's hand-off views
are written from its routed database, one corner per session. The lane
outline of about 1:2.23 is an open deviation from the specified 1:1.2
(Specification, section 9.3), and it does not change the block outline.
