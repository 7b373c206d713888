..
   ============================================================================
   bench-mutants.rst : first mutation runs and the corners test
   ============================================================================

Mutation Runs, mut-1 and mut-2
==============================

1 Cause
-------

The first mutation check (run mut-1, ``signoff run --only mutants`` at both
levels on commit ``e4abf52``) caught 22 of 30 mutants over all modules at the
top and 24 of 30 in the lane, below the 26 that the check asks for. The
control draws passed. The report lines read, for example:

::

   fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent, 2 set aside)
   note: survivor 2 (all): rtl/harq_done.sv:188: 'clr_tag == 4'(tag)' stuck at 1 ...
   note: survivor 30 (all): rtl/harq_done.sv:242: '&(lane_cleared | clear_reported)' stuck at 1 ...

The survivors showed cases that no run reached: the stored clear of a tag
overwritten by another tag's request, a clear engine that writes port A in
an RMW cycle, last-word masks in every macro, pruned sizes whose threshold
bits were never exercised by start offsets, ring frames with header bits
already set, a first beat offered straight behind a large commit, and reads
in the cycles right after a done strobe.

2 Fix
-----

A ``corners`` run was added to the testbench, in place of a second readout
seed. It drives each of those cases at the ports and checks every word
against the testbench's own reference. The RTL was not changed.

3 Before and After
------------------

============= ============ ============ =================
Level, draw   mut-1        mut-2        Needed
============= ============ ============ =================
top, all      22 of 30     28 of 30     26 of 30
top, control  passed       16 of 20     14 of 20
lane, all     24 of 30     26 of 30     26 of 30
lane, control passed       18 of 20     14 of 20
============= ============ ============ =================

4 Survivors Left
----------------

The survivors of mut-2 were read one by one, and are listed with the reason
that no port-level test reaches them.

======================================= ===================================================
Mutant                                  Reason
======================================= ===================================================
top 7, walker row-3 prune flag          used only when the walker steps two rows at once,
                                        which needs J = 4, where no row is ever pruned
top 28, lane 25, fence epochs           the fence is answered a cycle or two early, and
                                        the done strobe and read path take longer
lane 13, queue count bit 2              the one-read-in-four rule always pops a full
                                        queue on the next cycle
lane 7, inverted clock at a queue entry the entry loads half a cycle early and is not read
                                        in between
lane 29, top 95, flops without reset    their inputs are held at 0 in reset, so they clear
                                        within one edge of a reset of 16 core cycles
top 103, reset bypass in scan mode      the specification gives the earliest rise of
                                        ``dm_ready`` only, so an earlier release in test
                                        mode is not a stated behaviour; the scan shift
                                        simulation covers the bypass
top 91, lane 3 done count               needs lane 3 to lag the others by more than the
                                        read latency
top 97, lane 97 and 100                 constant reload between clears, or throughput only
======================================= ===================================================

The twelve runs take 12.6 s together after the change.

Survivors 91, 97 and 100, and the Throughput Check
==================================================

5 Cause
-------

Three survivors of mut-2 were taken up again. Top 91 (bit 4 of the lane 3
dispatcher's done count stuck at 0) makes lane 3 report a fence passed in
every cycle once 16 fences have gone by, so the done strobe waits only for
lanes 0 to 2. No run held lane 3 back by more than the read latency, so the
reads after a done strobe always found its writes finished. Top 97 and lane
97 reload the clear end row from the clear link in every clear-clock edge,
and lane 100 lets a readout take port B of a row that port A writes, which
holds S1 for one cycle. Neither changes a value, so only a cycle count can
show them, and the bench had no bound on its cycle counts.

6 Fix
-----

The ``readout`` run ends with 24 one-beat subpackets whose four LLRs all map
to lane 3 (N = 408, B = 26, s = 1,324), then 24 that all map to lane 0
(B = 2, s = 432), with the tail words of every subpacket read right after
its done strobe. The single lane receives four entries for every fence
cycle of the others, so on the clean RTL the last done strobe of each group
comes 62 cycles after its beat. Both groups pass fence 16 of the
dispatcher, where the done count wraps.

The ``workload`` run now measures five segments from the first beat
offered to the last done strobe and fails a segment that takes more than
5 % over the throughput model's figure for the same subpackets and reads.
The figures are written by ``model/throughput.py --workload`` into
``tests/cases/throughput.hex`` (``make tests/cases/throughput.hex``). The
model reads the listed words with the testbench's own issue rule. On the
clean RTL the segments exceed the model as given in the following table.

========================== ====== ====== ======
Segment                    RTL    Model  Excess
========================== ====== ====== ======
N = 128 first transmissions   347    334  3.9 %
25,600 LLRs with reads      6,770  6,651  1.8 %
wrapping retransmission     3,356  3,306  1.5 %
N = 128 back-to-back          996    983  1.3 %
pruned sizes                4,369  4,306  1.5 %
========================== ====== ====== ======

The 13 cycles of the first segment are a fixed offset of the done path,
which the model shortens. The tolerance of 5 % is the worst excess, rounded
up to the next whole percent, plus one point.

7 Before and After
------------------

The mutants were made by hand in a copy of the RTL outside the repository,
each in the one instance that the mutation check named, and the runs were
repeated on that copy. The results are given in the following table.

================================= ============================ =============================
Mutant                            Before                       After
================================= ============================ =============================
top 91, lane 3 done count bit 4   survives every run           ``readout`` fails: word 102
                                                               byte 12 read 20, expected 66
same bit in lane 0 (lane bench)   not drawn                    ``readout`` fails: word 28
                                                               byte 8 read -19, expected -123
lane 100, port B taken on a       survives every run           survives, every segment and
written row                                                    the run total (39,617 cycles)
                                                               equal to the clean RTL
top 97, lane 97, clear end row    survives every run           survives, run total 39,617
                                                               cycles equal to the clean RTL
================================= ============================ =============================

The throughput check was seen to fail on a figure file with the model's
6,651 cycles of segment 2 lowered to 6,400 (``segment 2 took 6770 cycles,
more than 5% over the throughput model's 6400``), and the run stops when the
file does not hold five segments. A hand-made RTL copy with two-entry
dispatcher queues was tried as a slower design, but it corrupts data and
fails on a read first, so no RTL change has yet been seen to trip the
throughput check alone.

With these changes the bench passes at both levels (runs bench_top1 and
bench_lane1, 12 runs each, with ``bench_cycles`` still 39,617). The
mutation check of ``make ci`` on a clean checkout of commit ``6fe4393``
catches top 91 too: the top's control draw rises from 16 to 17 of 20, with
top 95, 97 and 103 left, and the top's full draw stays at 28 of 30 (top 8
and 28 left). The lane's draws are unchanged at 27 of 30 and 19 of 20.

8 Survivors Left
----------------

Top 97 and lane 97 cannot be caught. The clear link registers of the top
load only when a clear is launched, and the next launch waits until every
lane has reported its clear done, so the clear end row reloads the value it
already holds. The lane's proof cannot see this, because its clear pins are
free inputs there.

Lane 100 costs a cycle only when a read of macro 1 in lane 0 meets the row
that the same macro writes in that cycle while S1 holds an operation. The
lane hash spreads one subpacket's rows over many rows of a macro, so this
is rare, and a directed case of 200 one-beat subpackets that all map to
lane 0 and macro 1 with reads of one of their words took 1,030 and 1,607
cycles with and without the mutant alike. The throughput check does not
model the write-through relief and cannot see a loss that small.

Lost Reset of the Saturation Flag
=================================

9 Cause
-------

With the reset of ``write_saturated`` taken out of ``rtl/harq_rmw.sv``,
every CI run passed. In that fault the flag keeps its value while the core
is in reset, and the saturation counter, which clears in reset, counts it
at the first edge after the release, so a lane reports a clamped add that
no LLR made. No run read ``LANE_SAT`` after a core reset that fell while a
clamped add was in flight: ``reset_traffic`` resets during random LLRs,
whose sums never reach the rails, and does not read the counts.

10 Fix
------

The run ``resets,reset_traffic,reset_response`` gains the test
``reset_saturation``. It clears an N = 128 codeword with first = 1 and
sends one subpacket of eight passes of +31, so that every add from the
fifth pass on clamps, in all four lanes. Between 816 and 1,200 beats in, it
resets the core between two edges, reads ``LANE_SAT`` of every lane, which
must read 0, and reads back the 40 words. It does this three times. The RTL
was not changed.

11 Runs
-------

The runs were ``signoff run --only design,bench`` at both levels on the
working tree of the change to commit ``a6480ba``, and on a copy of it with
the fault.

============ ========= ================ ==================================
Run          Level     RTL              Result
============ ========= ================ ==================================
bench-34     harq      as committed     bench 16 of 16 passed
lbench-34    harq_lane as committed     bench 16 of 16 passed
mut-34       harq      reset taken out  bench fails: ``reset_saturation:
                                        LANE_SAT of lane 0 reads 1,
                                        expected 0``, in the first round
lmut-34      harq_lane reset taken out  the same failure
============ ========= ================ ==================================

The new test adds 75 us of simulated time to its run (829 us in the run
before the change, 904 us in bench-34), whose wall time, 2.95 s before and
2.80 s after, moved within the spread between runs. The twelve runs of
bench-34 took 23.1 s of Verilator wall time together.
