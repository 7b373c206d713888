..
   ============================================================================
   repairs-1.3.rst : repairs of release 1.3, rate attempts and rebuild
   ============================================================================

Repairs of Release 1.3, Runs lane-f18 to top-r6
===============================================

1 Faults and Tests
------------------

Two faults of release 1.3 came from its own repairs, and the third is the
short-subpacket rate. Each has a test in the testbench that fails on the RTL
of release 1.3 (commit 2f89c37). The tests were written from the Interface
and the fault reports apart from the RTL changes.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Fault
     - Test and its run
     - Failure on the RTL of release 1.3
   * - a first beat that waits for its clear loses that clear when its tag
       is committed again with first = 1
     - ``clear_renewed`` in run ``illegal,waiting_first,clear_renewed``
     - ``word 1700 byte 0 (address 27200) read 4, expected 1``
   * - a core reset changes ``rd_resp_data`` without a response
     - ``reset_response`` in run ``resets,reset_traffic,reset_response``
     - ``rd_resp_data changed from 030ef3fb... to 191f02ed... without
       rd_resp_valid, rst_n fell 3.58 ns before edge 1238``; alone, the
       done-strobe part fails with ``done_tag changed from 3 to 9 without
       done_valid``
   * - short subpackets run below 3 LLRs per cycle
     - ``short_rates``, run by ``tests/rates/run.sh``
     - ``subpacket 57 (L = 4 behind a long one, full-rate reads) ran at
       1.33 LLRs per cycle, below 3.0``; on this build seed 4 ends with
       subpacket 73 (L = 12) at 1.50 (section 2)

``clear_renewed`` queues tag 12's clear behind the clears of tags 8 to 11,
lets its first beat wait, and commits tag 12 again with B = 1,870 while the
first clear is still pending (tag 11's clear is seen busy after the second
commit). A commit that meets the pending clear of the tag whose first beat
waits holding its entry is now parked in a slot of its own in ``harq_done``
and moves into the tag's store once the earlier clear has been picked or
the beat has gone, so both clears run before the beat leaves its wait
(commit ececb8e). The test depends on how long a clear takes. If clears
became much faster, its check that tag 11's clear is still busy would end
it with a testbench error rather than let the fault pass.

``reset_response`` lets ``rst_n`` fall at a random point 2.8 to 8.1 ns
before the edge that would raise a response, five times a seed, and twice
before the edge of a done strobe whose timing it measures first. The
response data gates and the ``done_tag`` load now take the port reset as
well (commit cc56cf1). The bench runs at crossbar depth 16 only, so neither
test ran at depth 32.

2 Short Subpackets
------------------

Three changes were tried against the miss. Each was measured with
``tests/rates/run.sh 1 2 3 4`` (depth 16), and the table gives the lowest
single rate of each case over the four seeds, in LLRs per cycle. The column
"1.3" is release 1.3, "Fence" this build, and the other two columns are that
build with the change applied (runs/patches).

=========================  =====  =====  =============  ==========
Case                       1.3    Fence  Input reserve  Exact room
=========================  =====  =====  =============  ==========
L = 4, no reads            2.00   4.00   4.00           4.00
L = 12, no reads           2.40   2.00   3.00           2.00
L = 16, no reads           2.29   2.67   3.20           2.67
L = 24, no reads           2.67   3.00   3.00           3.00
L = 4, full-rate reads     1.00   1.33   2.00           1.33
L = 12, full-rate reads    1.33   1.50   1.71           1.50
L = 24, full-rate reads    2.00   2.00   2.40           2.40
L = 64, full-rate reads    2.67   2.91   3.05           2.67
L = 128, full-rate reads   2.78   2.78   2.91           2.91
L = 256, full-rate reads   3.12   3.05   3.05           3.08
idle block, one beat       2.00   4.00   4.00           4.00
idle block, two beats      2.67   4.00   4.00           4.00
=========================  =====  =====  =============  ==========

Fence on the last beat (commit 546d1ea, in this build). The last beat
carries its subpacket's fence, and the generator reads the head beat's
descriptor as that beat is taken, so neither the fence nor the lookup takes
a generator cycle. Subpackets back to back in an idle block went from 2.00
and 2.67 to 4.00. Behind a long subpacket the cases without reads rose at 4
and 16 LLRs and fell from 2.40 to 2.00 at 12, where the subpacket now meets
the long one's full FIFOs in a different phase. The read cases moved by
at most 0.33.

Input reserve (``runs/patches/input-reserve.patch``). The demapper input's
skid queue grows from two entries to four. Beats are admitted as before
while the queue would hold at most two, and the two further entries take
only a beat whose subpacket would otherwise fall below 3.0, which a 4-bit
budget per subpacket tracks from registered state (+1 an accepted beat, -3
a refused offer, cleared at a last beat). Every case without reads reached
3.00, but the read cases stayed at 1.71 to 3.05. ``dm_ready`` is a register,
so it cannot see that a beat accepted at its first offer was a last beat,
and a one-beat subpacket behind it waits a cycle (2.00). Blocks of short
subpackets with reads drain at 0.67 to 0.80 beats per cycle, below the 0.75
that 3.0 needs, so one seed's L = 12 block needs 7 entries. The change
costs about 217 cells in the generator alone (64 flops, yosys on the
generator), and the top logic has about 60 left under its size limit, so it
is not in this build.

Exact room (``runs/patches/exact-room.patch``). The crossbar took a beat only
when every lane FIFO could hold four more entries; with the change it takes a
beat when each lane can hold that beat's own entries, as the throughput
model does. Two read cases rose and one fell, by up to 0.40, and the runs of
twelve did not change, because once the FIFOs are full a subpacket finishes
at the drain rate of its most loaded lane whatever the threshold.
It adds about 84 cells and seven gate levels in front of ``gen_ready``, which
enables the whole generator, so it is not in this build.

The cause that remains is the crossbar's links. Each carries one entry per
cycle, exactly the peak input rate, so a long subpacket leaves the FIFOs
full, and with full-rate reads a lane whose entries all go to the macro that
the read takes drains 3 entries in 4 cycles. A short subpacket then waits
for the drain however much room is kept at the input. The miss stays open
with the figures of the column "Fence" (pending row ``short_rates``).

3 Size
------

With the three repairs the top logic synthesized to 22,566 cells, buffers
and ties aside, over the size check's 22,500. The commit check of the
descriptor table now reads the entry once into its check stage, through a
clock gate, instead of through a field stage (40 flops fewer), and the
generator's clear-busy flag selects one tag from ``clear_busy`` instead of
two (commit fcdfcdd). The flow's synthesis then gives 22,443 cells with the
four lane instances. About 190 of the growth came from the lookup at the
take and its busy select, measured by synthesizing the top with each part
undone.

4 Rebuild and Sign-Off
----------------------

Both levels were built with ``make build/harq/final.odb`` in one clone with
an empty home folder, from the content of commit fcdfcdd: the lane in
lane-f18 (28 minutes) and the top in top-f20 (101 minutes), on a machine
shared with test and sign-off runs. A first top build from the repairs
before the size change (top-x6) was stopped in detailed routing.

The top's ECO ended at -0.056 ns, on the path from ``rd_req_addr[0]``
through the readout's issue rule into ``u_readout.busy[4]``, the register
whose clock comes 0.242 ns before the mean. The ECO's repair ran with the
test pins free, as the flow's does so that shift paths get their hold
repair, and there paths from ``rst_n`` through the synchronizers' scan
bypass into the handshake gates read -1.2 ns. The repair stopped on them::

  0* | ... | -1.255 | -5.0 | -22.2 | 202 | dm_ready
  [WARNING RSZ-0062] Unable to repair all setup violations.

With its setup repair in functional mode (commit 9e951af, top-f21) the
ECO's first pass met its margin (+0.107 ns by its estimate), but the
sizing pass that follows, still with the pins free, read -1.340 ns on the
same bypass paths and changed nothing useful, and the routed result read
-0.129 ns (TNS -0.590 ns) on seven ``busy`` registers. A new stage sizes
the ECO's database once more in functional mode on its third extraction
(commit 02f33aa, ``flow/harq/eco_fix.sdc``; top-f22): 12 cells were sized
up, and 0 router violations remained.

=========================  ============  ============  ============  ============
Figure                     top-f20       top-f21       top-f22       release 1.3
=========================  ============  ============  ============  ============
setup, flow's extraction   -0.056 ns     -0.129 ns     +0.118 ns     +0.171 ns
TNS                        -0.160 ns     -0.590 ns     0.000 ns      0.000 ns
hold, fast                 +0.090 ns     +0.090 ns     +0.090 ns     +0.091 ns
router violations          0             0             0             0
=========================  ============  ============  ============  ============

The sign-off runs are given in ``doc/release.rst``, section 1.2. The lane's
run lane-s18 (``--record``) ends SIGNOFF PASS harq_lane with 28 passed
(setup +0.342 ns, hold +0.057 ns). Its release run lane-r5 started at
commit 06f1a68 and ended SIGNOFF PASS with 29 passed, but the testbench
changed to commit 95e3d3b while it ran, so lane-r6 repeated it. The top's
run top-s20 (``--record --only`` the checks that give the recorded figures)
reads setup +0.118 ns and hold +0.078 ns on the sign-off extraction, and
the block's power on the workload is 64.93 mW. The release run top-r6
repeats every check and ends SIGNOFF PASS harq with 31 passed, its record
check holding the figures of top-s20, with the kit's main DRC deck. The
lane's release run lane-r6 ends SIGNOFF PASS harq_lane with 29 passed.

The own checks ran on top-f22 and lane-f18 with the extraction of top-s20
and lane-s18 (``make own_checks``). All pass but flat timing, which reads
-0.028 ns in functional mode at the slow corner on ``scan_in[3]`` to the
scan data pin of lane 3's core reset register. The top's part of that net
runs through two ``buf_1`` wire buffers that the ECO's ``repair_design``
added (not in ``routed.odb``), at 1.54 and 1.44 ns of slew, and the lane's
view gives the lane's part less delay than that slew brings. An ECO that
sizes them was not run (pending row ``flat_timing``). The skew through the
hierarchy is 0.617 ns slow and 0.252 ns fast, and the flat insertion
2.630 ns.

5 Not Run or Open
-----------------

* The short-subpacket rate (section 2; pending row ``short_rates``).
* Flat timing, -0.028 ns on one scan input path in functional mode
  (section 4; pending row ``flat_timing``).
* The top's DRC with the kit's extra rules was not run on top-f22.
* The lane budgets were not derived again (pending rows ``port_budgets``
  and ``port_links``).
* The long-subpacket sweep of every supported size and offset (3.193 LLRs
  per cycle lowest) was run on the RTL of release 1.2 and was not repeated.
* ``clear_renewed`` and ``reset_response`` run at crossbar depth 16 only.
* Mutant survivors of the top's draw: 8, 22 (a re-park of the parked tag in
  the cycle after its earlier clear is picked, which the ring's commit
  spacing does not let a test reach), 25, 32, and 95, 97 and 103 of the
  control draw (26 of 30 and 17 of 20 caught); of the lane's draw 4, 8, 23
  and 100 (27 of 30 and 19 of 20).
* The link model of the lane protocol was not run again for the fence
  carried on an entry.
