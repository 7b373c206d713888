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

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Fault
     - Test and its run
     - Failure on the RTL of release 1.2
   * - a first beat that waits for its clear is dropped when its entry is
       written
     - ``waiting_first`` in run ``illegal,waiting_first``; the start-state
       wait in ``waiting_start``, same run
     - ``STATUS reads 0008, expected 0000`` (the subpacket dropped as a bad
       descriptor, none of its 64 LLRs added)
   * - an asynchronously asserted core reset changes the macro enables
       between edges
     - SRAM model input check in every run; ``reset_traffic`` in run
       ``resets,reset_traffic``
     - ``port A pins MEN WEN REN changed at 96298.795 ns, 5.910 ns after the
       rising edge of A_CLK``; ``resets`` failed at its first reset on port B
   * - short subpackets run below 3 LLRs per cycle
     - ``short_rates``, run by ``tests/rates/run.sh``
     - ``subpacket 57 (L = 4 behind a long one, full-rate reads) ran at 1.33
       LLRs per cycle, below 3.0``; still fails

A waiting first beat now keeps the lookup of its first beat: the generator's
lookup registers hold the entry from the first lookup that finds it invalid
or with its start state ready (commit 8bb743c). A beat that arrives before
its start state is ready keeps N, B, s and validity from its first lookup
and takes the start state of the computation that used those N and s, even
if a field write came after that computation began (commit 5b55490). A field
write that lands before the computation of its commit has started still
drops the subpacket, as the Interface, section 8, now gives. ``waiting_start``, which has a first beat wait for its start state, passes on
the RTL of release 1.2 too, and it is seen to fail on mutant 33 of the top's
draw (``engine_written`` stuck at 0), which sign-off's mutant run counts as
caught by that run. The same change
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

Both levels were built again in one clone of commit 25e2cdf with an empty
home folder (``make build/harq/final.odb``), the lane in 28 minutes and the
top in 115, on a machine shared with sign-off and test runs. The flow, its
settings and the floorplans are those of release 1.2. The stage figures at
the slow corner are given in the following table, with release 1.2's final
figures beside them.

=========================  =============  =============  ==============
Figure                     lane-f17       top-f19        release 1.2
=========================  =============  =============  ==============
setup at the tree stage    n/a            +0.082 ns      n/a
setup after the repair     +0.322 ns      +0.171 ns      +0.360, +0.369
hold after the repair      +0.102 ns      +0.091 ns      +0.095, +0.091
router violations          0              0              0, 0
=========================  =============  =============  ==============

The top closed 0.198 ns below release 1.2. The flow's own repair runs with
the test pins free, so that it also repairs shift paths, and there it chased
paths from ``rst_n`` through the synchronizers' scan bypass into the new
handshake gates and the clock gates' reset terms (``-1.66`` to ``-2.01`` ns
in its log at global route); in functional mode those paths start at a
synchronizer's register. Sign-off's timing, which holds ``scan_mode`` at its
mode's value, reads +0.171 ns.

The sign-off runs are given in ``doc/release.rst``, section 1.2. The
lane's run lane-s17 ends SIGNOFF PASS harq_lane; a first attempt on the
same databases was stopped because its bench list still held the
short-subpacket test. The top's run top-s18 started before lane-s17 had
ended, so LVS and the check of the levels failed and its power left the
lanes out; top-s19 measured the power again and top-r5 repeated every
check. Run top-r5 ends SIGNOFF PASS harq with 31 passed, its record check
holding the figures of top-s18 and top-s19; at a release of over 10,000
cells its DRC runs the kit's main deck without the extra rules.

The clock report and the timing report were made again from top-f19 and
lane-f17. The lane's registers now spread over 0.157 ns below the block's
pin (0.342 ns in release 1.2), so the pending row ``lane_sink_spread`` was
closed, and the lane's insertion from its first buffer is 1.863 ns. The
timing report finds 14 port readings outside the lane's budgets: ``rst_n``
of lanes 2 and 3 now meets a D pin inside the lane, a setup check that the
budget of 1.85 ns, set when it met a clear pin, does not cover, and five
fast-corner min readings come up to 0.004 ns short of 0.06 ns and 0.041 ns
short of 0.12 ns. Flat timing
holds all of them.

4 Not Run or Open
-----------------

* The short-subpacket rate (section 1; pending row ``short_rates``).
* The top's DRC with the kit's extra rules was not run on top-f19.
* The lane budgets were not derived again (pending rows ``port_budgets``
  and ``port_links``).
* ``waiting_start`` holds its first beat about 24 cycles past the start of
  the start-state search, by a delay estimated from the engine's timing.
  A field write during that wait cannot be sent over the ring, whose writes
  land about 170 cycles apart, so the exact-values path of commit 5b55490
  for that case has no test.
* Mutants 21 (the running term of ``clear_busy``) and 23 (the start engine's
  common low-bit compare) survive in new logic, and 8, 30, 95, 97 and 103
  in older logic; the top's draw catches 26 of 30 and 17 of 20.
* The bench takes about 42 s of simulation, over the 40 s that keeps the
  gate-level and mutant runs short.
* The fence-on-last-beat change was not timed, sized or covered by
  mutants.
