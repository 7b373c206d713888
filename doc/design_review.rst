=========================
Dessau-HARQ Design Review
=========================

The plan was reviewed against the specification's limits by working concrete
cases through it: sizes against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Every
finding below was shown with a failing case, and the Specification and the
Interface carry the fixes. Checks marked "open" belong to flow and
sign-off steps that have not run yet.

The findings are covered by the Protocol Models and by the runs of the
block's sign-off testbench, which are given in the following table. Every run
passes on the RTL at commit e4abf52.

===============  ========  ====================================================
Run              Seeds     Covers
===============  ========  ====================================================
``workload``     1         first transmissions, the 25,600-LLR subpacket with
                           sequential, stride-2 and stride-4 reads, short and
                           back-to-back subpackets at N = 128, pruned sizes,
                           rate and read latency figures
``vectors``      1         the scenario vectors of the reference model
``rmw_hazards``  1, 2      adds that meet in one word or row at every distance,
                           the three-cycle row collision, saturation, reads of
                           rows under full-rate accumulation
``readout``      1, 3      issue rule, buffer, strides, random reads, reads
                           while the region combines
``illegal``      1         every illegal sequence of the Interface, commits
                           and clears with traffic in flight, a clear while
                           another tag combines
``resets``       1, 4      each reset alone and both, in traffic, at the
                           minimum length, swept across a register write
``ring``         1         register map, unmapped addresses, hops, spaced
                           bytes, saturation counters, overrun
``stress``       1, 2      random supported sizes, offsets and reads
===============  ========  ====================================================


1 First Review
==============

The findings of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - N = 5,120 and a first transmission of 6,400 LLRs. The generator sent
       19,200 SET-0 operations after the data, so the subpacket ran at about
       1 LLR per cycle and ``dm_ready`` stayed low for about 5,000 cycles
       after ``dm_last``.
     - high
     - The lanes clear the region by whole words on port A, 64 LLRs per cycle,
       queued at the commit. The first beat of the tag waits for the clear.
       SET operations, the zero fill and ``xb_set`` are gone.
     - Protocol Models, link model (clear ahead of the tag's first
       operation, fences): pass. Testbench workload run with first
       transmissions of L = 5N/4 and 5N/2 (lowest subpacket rate 3.23):
       pass. Testbench vectors run (``punct_first``, every position reads
       back as its LLR or zero): pass.
   * - 2
     - X, Y and Z in S4, S3 and S2 of one macro, and a read of X's row.
       Holding the whole pipeline left Z's SRAM read with nowhere to go, and
       the readout's R3 loaded the DOUT register that Y held, so an unrelated
       sum was written wrong.
     - high
     - No stage after S1 ever holds. A read of the row that port A writes is
       served by port A as a write-through into a second DOUT register.
     - Protocol Models, RMW pipeline model with the readout slot (``rmw``
       and ``rmw_readout_gap``): pass. Testbench rmw_hazards run, seeds 1
       and 2, with reads of a row under full-rate accumulation and reads on
       consecutive cycles to one macro: pass.
   * - 3
     - The reset pipeline registers at the lane boundary were scan flops in
       chains 0 to 4, so the first 0 shifted through them reset the lane and
       its chain.
     - high
     - The reset pipeline registers sit inside the reset wrappers, which pass
       the reset pin straight through in ``scan_mode`` at both levels.
       ``scan_en`` and ``scan_mode`` are not registered at the boundary.
     - Scan shift simulation (``make scan_shift``) on the routed lane: both
       chains (1,655 and 54 flops) flush a pattern of zeros and ones with the
       resets held high: pass. The top's eight chains are stitched but not
       yet simulated (open).
   * - 4
     - The top left reset at cycle T and raised ``rd_req_ready``, and the
       lanes left reset two edges later, so a request accepted at T was
       dropped at the lane's reset-held register.
     - high
     - Every core flop of the block leaves reset on the same edge, from the
       same depth of the reset pipeline, and the handshakes rise one cycle
       after it.
     - Testbench resets run, seeds 1 and 4, with a demapper beat, a read
       request and a ring access in the first cycle after each reset, at the
       minimum reset length: pass.
   * - 5
     - A 64-cycle start search at every subpacket gave 2.7 LLRs per cycle at
       N = 128 and L = 640, and 1.8 at L = 256.
     - medium
     - The start state is computed at the commit, within 90 cycles, and
       stored with the descriptor, so the first beat is addressed at once.
     - Testbench workload run at N = 128 with short and back-to-back
       subpackets: pass. Throughput model: 4.00 LLRs per cycle for each
       back-to-back subpacket.
   * - 6
     - Reads with ``w[1:0]`` fixed took port B of one macro every cycle, so no
       add on it completed, and stride-2 reads gave 2.85 LLRs per cycle.
     - high
     - At most one read per macro index issues in any four consecutive
       cycles. A read that would break this waits and is contended.
       Uncontended reads keep their 5-cycle latency.
     - Testbench workload run with sequential, stride-2 and stride-4
       full-rate reads (read latency 5 cycles): pass. Testbench readout run,
       seeds 1 and 3: pass. Throughput model: no case below 3.31 LLRs per
       cycle.
   * - 7
     - A top register and a lane register shared only the root and trunk,
       about 0.2 ns of a 4.1 ns latency, so 5% OCV added about 0.39 ns to a
       raw 0.6 ns, about 1.0 ns against 0.7 ns.
     - high
     - The lane ``clk`` pin is near the lane centre, where the H-tree
       reaches it. Lane routing stops at Metal5, so the pin is on Metal5
       under a window in the lane's TopMetal1 straps. Skew is budgeted as raw
       spread plus 10% of the unshared latency, 0.25 + 0.20 ns.
     - Flat-timing skew script with derates, at each corner
       (``make clock_checks``), run on the final databases of run top-f6:
       1.238 ns at the slow corner and 0.566 ns at the fast one, so the fault
       is not yet fixed (open). The worst path now runs from a lane register
       into one of the band's clock gates; the band tree's own spread between
       its gates and the registers behind them sets it.
   * - 8
     - One clock buffer for an SRAM clock pin and its 32 DOUT flops is 33 loads
       against a fanout limit of 8, and the DOUT margin is 0.3 ns, not 0.5 ns,
       after the scan flop's setup.
     - medium
     - Each SRAM's clock pins and DOUT registers form one skew group under a
       subtree of at most eight loads per buffer and 0.1 ns slew at the SRAM.
       DOUT goes straight into a flop.
     - Routed lane timing (run lane-s2, sign-off extraction): setup
       +0.057 ns and hold +0.084 ns at the slow corner: pass. SRAM clock pins
       at 0.067 to 0.075 ns slew (run lane-f5): pass. Sign-off clock slew at
       the typical corner on the rebuilt lane: 145.6 ps against 150 ps (runs
       lane-s5 and lane-s6): pass.
   * - 9
     - Four lanes of about 1:1.2 in one row need a block of about 3:1, and a
       2x2 arrangement puts two lanes between the top logic and the decoder
       edge.
     - deviation
     - None. The 1.5:1 block outline is kept, so each lane is about 1:2.23
       as built. Listed as open (Specification, section 9.3).
     - Open.


2 Second Review
===============

The second review worked three cases. The first found that S1 could read
the row that S4 wrote at the same edge, the second that a combinational
``rd_req_ready`` could not meet the port budgets, and the third that the
clear lead time assumed an idle port A. The first two are fixed in the RTL
and the third in the Specification. The findings are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 10
     - N = 128, B = 0, a subpacket at s = 0 of 8 LLRs, then one at s = 32 of
       the same packet. Bytes 0 and 2 of one SRAM word are added three cycles
       apart, so S4 writes the row while S1 reads it. W2 matches the row but
       not the byte, so S3 used an undefined DOUT.
     - high
     - Fixed. The write-through rule now covers RMW reads and clear writes.
       Every port-A write, from S4 or from the clear engine, is a
       write-through, and any reader of that row at the same edge, S1 as well
       as the readout, takes the merged word from port A.
     - Protocol Models, RMW pipeline model: ``rmw`` passes, and
       ``rmw_no_write_through`` reaches the collision. Testbench rmw_hazards
       run and vectors run (``collide``) with the collision-detecting SRAM
       model: pass.
   * - 11
     - A ``rd_req_ready`` that depends on the same cycle's address leaves
       8.138 - 3.3 - 4.1 - 0.25 = 0.49 ns for the logic between the port
       budgets.
     - high
     - Fixed. ``rd_req_ready`` is a register with a two-entry request buffer
       behind it. A request that waits, or is queued behind one that waits,
       is contended.
     - Testbench readout run (w = 0 then w = 4): pass. Port budgets in the
       lane's sign-off timing (run lane-s2): pass. The top's sign-off slack
       and clocks checks (run top-s5), which hold the top's port budgets:
       pass.
   * - 12
     - The clear lead time of 5N/64 + 64 cycles assumes an idle port A. While
       another tag combines, its writes take port A up to one cycle in four,
       and the first beat waits for the clear.
     - medium
     - Fixed in the Specification (section 7). The lead time is
       5N/48 + 128 cycles, counted from the latest of the commit reaching the
       core, the end of any earlier clear and the done strobe of the tag's
       previous subpacket.
     - Throughput model (full sweep, depth 16): the lead needed is at most
       max(90, ceil(5N/48) + 34) cycles, 93 cycles or more below the rule.
       Testbench workload run: a first transmission of N = 5,120 committed
       while another tag combines at full rate, started 5N/48 + 128 cycles
       later right behind that tag, alone and with full-rate reads. The
       first beat does not wait, and the rates are 4.00 and 3.23 LLRs per
       cycle: pass. Testbench corners run, a clear while another tag
       combines at full rate: pass.

3 Closure Review
================

The third review read the records of runs top-f6, lane-f7 and top-s5, the
flow scripts and the layout pictures, after the top missed the skew through
the hierarchy and kept DRC and routing items open. Each finding was shown
with a run before it was acted on. Items 22 and 23 come from the flat
timing of release 1.0 and the rebuild for release 1.1. The findings are
given in the following table, and ``runs/clock-trees.rst`` and
``runs/port-budgets.rst`` give the runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 13
     - The lane's registers arrived 0.736 to 2.074 ns below its pin at the
       slow corner (lane-f7). Each clock gate's subtree stood apart from the
       rest, and the one tree's branches into the south and north channels
       took strip buffers.
     - high
     - Fixed in the flow. Gates are cloned into leaf clusters with a leaf
       buffer each, each channel has its own root, and the channels and
       the gated and free registers are matched after the tree and again
       after routing.
     - Runs lane-x1 to lane-f10: registers 1.571 to 1.796 ns at the slow
       corner, 0.664 to 0.780 ns at the fast one. Lane sign-off lane-s10.
   * - 14
     - The band's clock gates took their clock 0.3 to 0.9 ns before the
       registers behind them, under a tree of about sixteen levels from one
       tap (top-f6).
     - high
     - Fixed in the flow. The band keeps its one tap. A spine of halves and
       quarters feeds eight region roots, gates are cloned as in the lane,
       and the regions are matched to each other and to the lanes' register
       latency after the tree and after routing.
     - Runs top-x1, top-x2 and top-c10 to top-f10; skew through the
       hierarchy in ``runs/clock-trees.rst``, section 3.
   * - 15
     - A delay cell ahead of each H-tree branch buffer slowed the lanes by
       0.54 ns of unshared delay and shared a VSS rail off the site grid with
       its buffer (14 Cnt.b in run top-s5).
     - high
     - Fixed. The delay cells are removed, and the lanes and band are
       matched in the band's tree. The channel buffers stand on rows of
       their own (item 21).
     - Tap spread 0 ps on top-f10; DRC of the top's sign-off run top-s7:
       pass, nothing found.
   * - 16
     - The clock check added the derate on the shared root and trunk to every
       crossing path.
     - medium
     - Fixed. The check removes reconvergence pessimism, keeps the gate
       enable checks, reports each path class and prints every level's sink
       spread.
     - On top-f6 it reads 1.198 ns (1.238 ns with pessimism) and fails, and
       it fails on a missing instance SPEF and on an unparsed report.
   * - 17
     - The router's check marked every cut of the landing on the lanes'
       2 um Metal5 clock pins as Minimum Cut.
     - medium
     - Fixed. The pin is 1.2 um wide, below the 1.4 um at which Metal5 asks
       for two cuts, and the landing via comes from the kit's TopVia1
       generate rule.
     - ``tests/landing``: two markers on the 2 um pin with two cuts, none
       on the 1.2 um pin. Routing check of runs top-s6 and top-s7: pass.
   * - 18
     - The lane's hold slack at the fast corner was 1 ps (lane-s6), and its
       repair read the nominal extraction only.
     - medium
     - Fixed. The lane's repair after routing reads each corner at
       sign-off's RC.
     - Run lane-s10: setup +0.151 ns, hold +0.111 ns.
   * - 19
     - The band's cells fill its western two thirds, while lane 3's read
       data leaves by the east pins.
     - low
     - None needed. The easternmost band region holds 2 of 2,234 clock
       sinks, but the band's stages of the read path close with at least
       0.58 ns at the slow corner, lane 3's response with 2.0 ns, so no
       region keeps the readout registers under their lane. The lane's own
       stages close with at least 0.279 ns.
     - Flat read-path timing on top-f10 (``runs/clock-trees.rst``,
       section 7).
   * - 20
     - The block carried no spare cells.
     - medium
     - Fixed. About 1% of each level's cells are placed as tied spares in
       clusters after the scan chains.
     - Runs lane-f10 (96 spares in 16 clusters) and top-f10 (264 in 44),
       listed by name and place in the hand-off views.
   * - 21
     - The H-tree's four channel buffers stood off the site grid on drawn
       rails, since the channels have no rows, and the placement check
       passes over fixed cells.
     - medium
     - Fixed. Each stands on a row of its own width on the core's row and
       site grid, with the row's rails joined to the grid, and the tree
       stage checks all six tree buffers as placed cells.
     - The check flags the four buffers of top-f10 (DPL-0006); runs top-x3
       and top-f12 pass it, and sign-off's placement and DRC checks pass on
       top-r1 and top-s9.
   * - 22
     - The lane's port budgets were one estimate for every port. Flat
       timing of release 1.0 saw ``rs_*`` at 124% of its max budget and
       ``xb_*`` and ``scan_out[0]`` below the 0 ns minimum, so the lane's
       views promised figures that the block does not meet.
     - medium
     - Fixed in release 1.1. Each port group's budget is its flat figure
       plus a margin (Design Plan, section 13.4), written by a script into
       the lane's constraints and sign-off configuration.
     - Runs lane-s14 and top-s12: pass. The rebuilt block keeps every port
       within its max budget, and three lane-to-lane ring outputs miss
       their min budget by up to 0.093 ns at the fast corner, because both
       ends of those paths took the same flat margin; flat hold passes
       (``runs/port-budgets.rst``).
   * - 23
     - The top's repair after routing buffered a fan-out into the readout's
       clock gates with a chain of four ``sg13g2_buf_1`` before their nets
       had wires, and the block ended at -1.004 ns (top-f13).
     - high
     - Fixed. The ECO stage resizes cells on a second extraction after the
       repair.
     - Run top-f15: 7 cells resized, +0.101 ns after the pass, sign-off
       setup +0.126 ns (top-s12).


4 Clock Power Review
====================

The fourth review read the release 1.1 records and the clock report's power
section, where the clock network took 49.35 mW of the block's 92.24 mW on
the workload. Items 24 to 28 come from that reading and the breakdown by
role (``runs/clock-breakdown.rst``); item 29 was found by sign-off on the
first rebuild, and item 30 in the release 1.1 hand-off manifest.
``runs/clock-power.rst`` gives the runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 24
     - The tree builder had no buffer list and took ``buf_16`` at every
       level, leaves included: 689 buffers took 14.41 mW of the top's
       20.20 mW and 267 took 5.68 mW of each lane's 7.29 mW (release 1.1,
       top-s12 and lane-s14).
     - medium
     - Fixed in release 1.2. ``buf_4`` leaves at both levels, ``buf_8``
       above them in the lane and ``buf_8`` or ``buf_16`` in the band
       (Design Plan, section 10.1).
     - Goals on ``clock_power_mw`` in both sign-off configurations (lane
       4.5 mW, top 14 mW) and the clock report's check of the block's sum
       against 32 mW. Runs lane-s15 (2.75 mW) and top-s15 (11.54 mW):
       block 22.54 mW (Clock Report, section 6).
   * - 25
     - Gate clusters came out far from full, 1,452 clones for the band's
       gated registers and 440 for a lane's 1,144 (209 of them with two
       registers): the span of 120 um (band) and 60 um (lane) split most
       gates, and the halving cut by count and span together.
     - medium
     - Fixed in release 1.2. Clusters are cut after whole clusters of
       eight and may span 250 um (``flow/lib/clone_gates.tcl``).
     - Runs lane-f15 (114 clones) and top-f17 (602 clones); clock-pin
       slew at the typical corner 87.4 ps (lane-s15) and 114.9 ps (top-s15)
       against 150 ps.
   * - 26
     - The lane's insertion is 1.718 ns from its first buffer at the slow
       corner where about 1 ns would serve, and the band's balance can
       only add delay, so a faster lane alone leaves the band late on
       every band-to-lane path.
     - low
     - None in release 1.2. The band's registers came 0.30 ns after the
       lanes' at the top's tree stage (top-x5), so the lane's registers
       are held to at least 1.88 ns below its pin; the aim of 1.2 ns
       needs a shorter path to the band's regions and stays open.
     - Clock Report (top-f17 and lane-f15, top-s15 and lane-s15): the
       lane's insertion is 1.903 ns from its first buffer (open, pending
       row ``lane_insertion``); the band's mean register lies 0.039 ns
       before the lanes' at the slow corner and 0.005 ns after at the fast
       one, within the clock budget's 0.1 ns.
   * - 27
     - On each lane-to-lane link both ends took the full flat figure and
       margin: three ring outputs missed their min budget by up to
       0.093 ns, and the two max budgets of a link summed to less than
       the period (top-f15).
     - medium
     - Fixed in release 1.2. Each link is split once at the output pin,
       with 0.15 ns allowed for the neighbouring lanes' ring-clock offset
       and OCV (Design Plan, section 13.4); the ends that meet the band
       take the stricter of the two rules.
     - ``scripts/port_budgets.py --check``: fails on the release 1.1
       budgets (120 sums outside), passes on the new ones with the 1.1
       data. On top-f17 every port is within its budget; 8 of 120 link
       readings use up to 0.039 ns of the 0.15 ns allowance, so the check
       fails there (open, pending row ``port_links``;
       ``runs/clock-power.rst``, section 5).
   * - 28
     - The lane's hold repair kept 0.1 ns of margin above min budgets that
       already carried 0.07 ns, and each lane kept a delay cell on each of
       its 60 link inputs that flat timing would hold without.
     - low
     - Fixed in release 1.2. The repair keeps 0.03 ns at the lane's ports
       (``flow/lib/port_hold.tcl``).
     - Timing report on top-f17: 216 lane hold cells on the band-to-lane
       paths (54 a lane, against 240 and 60 in release 1.1); lane hold
       +0.056 ns at sign-off (lane-s15), flat hold +0.091 ns.
   * - 29
     - Two band clones whose clusters had the same centre stood on one
       point, and the tree builder dropped one of them as a sink without a
       message; two registers had no clock (top-f16, sign-off's
       ``constrained`` check in top-s13).
     - high
     - Fixed. A clone moves one site east off a taken point, and the tree
       stage of both levels stops on an open clock pin (FLW-9321).
     - The check fails on top-f16's tree-stage database; top-f17 keeps
       every sink, and top-s15 passes ``constrained`` (19 of 19).
   * - 30
     - The release 1.1 hand-off manifest reads "with uncommitted changes",
       because the ``--record`` run had rewritten ``runs/signoff.csv``
       before ``make handoff``.
     - low
     - Fixed in release 1.2: the run from a clean checkout of the release
       commit goes without ``--record``.
     - The manifest of that run's ``make handoff`` (lane-f16, top-f18)
       names ``a155dbd`` with no uncommitted change
       (``views/manifest.txt``).
   * - 31
     - With fuller clusters and ``buf_4`` leaves, the skew through the
       hierarchy rose from 0.489 to 0.630 ns at the slow corner (limit
       0.7 ns), and the lane's registers spread over 0.342 ns below its pin
       against the plan's 0.2 ns (0.226 ns in release 1.1): more of each
       register's clock runs on branches that the two ends of a lane port
       path do not share.
     - low
     - None in release 1.2; the limit holds with 0.070 ns to spare.
     - ``clock_checks`` on top-f17 (0.630 ns slow, 0.256 ns fast); lane
       clock report of lane-f15; open, pending row ``lane_sink_spread``.
