..
   ============================================================================
   repairs.rst : repairs of release 1.2, tests and rebuild
   ============================================================================

Repairs of Release 1.2, Runs lane-f17 to top-s18
================================================

1 Faults and Tests
------------------

Three faults of release 1.2 were mended in the RTL, each with a test of the
testbench that fails on the RTL of release 1.2 and passes on the mended RTL.
The tests were written from the Interface apart from the RTL changes.

==========================  ==================================  ==========================================
Fault                       Test and its run                    Failure on the RTL of release 1.2
==========================  ==================================  ==========================================
a first beat that waits     ``waiting_first`` in run            ``STATUS reads 0008, expected 0000``
for its clear is dropped    ``illegal,waiting_first``; the      (the subpacket dropped as a bad
when its entry is written   start-state wait in                 descriptor, none of its 64 LLRs added)
                            ``waiting_start`` (section 4)
an asynchronously asserted  SRAM model input check in every     ``port A pins MEN WEN REN changed at
core reset changes the      run; ``reset_traffic`` in run       96298.795 ns, 5.910 ns after the rising
macro enables between       ``resets,reset_traffic``            edge of A_CLK``; ``resets`` failed at its
edges                                                           first reset on port B
short subpackets run below  ``short_rates``, run by             ``subpacket 57 (L = 4 behind a long one,
3 LLRs per cycle            ``tests/rates/run.sh``              full-rate reads) ran at 1.33 LLRs per
                                                                cycle, below 3.0``; still fails
==========================  ==================================  ==========================================

A waiting first beat now keeps the lookup of its first beat: the generator's
lookup registers hold the entry from the first lookup that finds it invalid
or with its start state ready (commit 8bb743c). A beat that arrives before
its start state is ready keeps N, B, s and validity from its first lookup
and takes the start state of the computation that used those N and s, even
if a field write came after that computation began (commit 5b55490). A field
write that lands before the computation of its commit has started still
drops the subpacket, as the Interface, section 8, now gives. The same change
closed a race that a scratch simulation found on the RTL of release 1.2: a
first beat that left its wait at the edge that set its tag's clear pending
was counted in flight only two edges later, and the clear was picked in
between and ran over the subpacket's adds. The clear pick now leaves out the
tag of a starting subpacket, and the clear request counts as busy from its
first cycle (commit 337618a).

The lane's core reset is sampled by its last synchronizer stage, so every
lane flop enters reset at a ``clk`` edge, and the three flops that reach the
macro pins through gates alone (``write_valid``, ``s1_valid``, ``r1_valid``)
take the reset at D (commit 41987bd). The top's core reset is sampled the same
way, so the crossbar, readout and clear requests into the lanes also change
only at edges, and the four handshake outputs are forced low by the
asynchronous first stage from the fall of ``rst_n`` (commit 17169ad). The
minimum reset length is unchanged at 130.2 ns, with about 2 core cycles to
spare instead of 4 (Specification, section 8.1).

Short subpackets were not mended in this build. Every last beat is followed
by a fence that takes a generator cycle and an entry in every crossbar FIFO
and lane link, and a short subpacket behind a long one waits for the room
that the long one's entries leave. With full-rate reads the long subpacket
itself runs at about 3.2 LLRs per cycle, because one macro of each lane loses
port B to a read one cycle in four, so the FIFOs are full at its end and a
one-beat subpacket, which reaches 3.0 only if it is taken in the cycle it is
offered, waits. A change that carries the fence on the last beat's own
entries, and looks up the next beat's entry as it is taken, passed the bench
but was finished too late to be verified for this build. It is kept as
``runs/patches/fence-on-last-beat.patch`` (against commit 8bb743c), and its
timing and size were not measured. The following table gives the lowest
single rates of a scratch testbench (four seeds, three rounds, the read
column the lower of depths 16 and 32) on the RTL of release 1.2 and with
that change. They come from scratch runs that were not kept, and the
committed figures are those of ``tests/rates/run.sh`` in the Specification,
section 14.

=====  ===================  ===================  ===================
L      Full-rate reads      No reads, depth 16   No reads, depth 32
=====  ===================  ===================  ===================
4      0.67 -> 1.33         2.00 -> 4.00         2.00 -> 4.00
12     1.33 -> 1.50         3.00 -> 3.00         3.00 -> 4.00
24     2.00 -> 2.18         2.67 -> 3.00         3.43 -> 4.00
64     2.56 -> 2.56         3.37 -> 3.56         3.76 -> 4.00
128    2.78 -> 2.78         3.56 -> 3.66         3.88 -> 4.00
256    2.98 -> 3.05         3.88 -> 3.88         3.94 -> 4.00
=====  ===================  ===================  ===================

The change lifts the cases without reads, and leaves the full-rate-read
cases below 3.0, where the drain of the lanes and not the fence sets the
rate. The miss stays open (pending row ``short_rates``).

2 Size
------

The locked limits now plan 15,000 cells for the top logic and 14,000 for the
lane, and the size check allows 1.5 times, buffers and ties aside. The top
logic's count on the release 1.2 netlist was 22,300 (24,575 with buffers and
ties). Registers loaded in one step of the start engine and the address
walker got their own clock gates in place of a hold multiplexer per bit, the
start engine's pruning flags compare the chunk's common low bits once, and
the walker shifts column and reversed row in one shifter per slot (commits
c53394d, e1a26ed, 30dafe0, about 420 cells fewer). With the repairs the top
logic synthesizes to 22,023 cells (24,195 with buffers and ties) and the lane
to 6,086 (6,508), both within their limits (run lane-f17 and top-f19,
``signoff run --only size``).

3 Rebuild and Sign-Off
----------------------

RESULTS

4 Not Run or Open
-----------------

OPEN
