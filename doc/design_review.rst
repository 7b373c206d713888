=========================
Dessau-HARQ Design Review
=========================

The plan was reviewed against the specification's limits by working concrete
cases through it: sizes against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Every
finding below was shown with a failing case, and the Specification and the
Interface carry the fixes. Checks marked "to be run" belong to flow and
sign-off steps that do not exist yet.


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
       operation, fences). Testbench workload run with first transmissions of
       L = 5N/4 and 5N/2, measuring the rate. Testbench vectors run: every
       position of a punctured first transmission reads back as its LLR or
       zero.
   * - 2
     - X, Y and Z in S4, S3 and S2 of one macro, and a read of X's row.
       Holding the whole pipeline left Z's SRAM read with nowhere to go, and
       the readout's R3 loaded the DOUT register that Y held, so an unrelated
       sum was written wrong.
     - high
     - No stage after S1 ever holds. A read of the row that port A writes is
       served by port A as a write-through into a second DOUT register.
     - Protocol Models, RMW pipeline model with the readout slot. Testbench
       rmw_hazards run: reads of a row under full-rate accumulation, and
       reads on consecutive cycles to one macro.
   * - 3
     - The reset pipeline registers at the lane boundary were scan flops in
       chains 0 to 4, so the first 0 shifted through them reset the lane and
       its chain.
     - high
     - The reset pipeline registers sit inside the reset wrappers, which pass
       the reset pin straight through in ``scan_mode`` at both levels.
       ``scan_en`` and ``scan_mode`` are not registered at the boundary.
     - Scan shift simulation through every chain with a pattern of zeros and
       ones (to be run).
   * - 4
     - The top left reset at cycle T and raised ``rd_req_ready``, and the
       lanes left reset two edges later, so a request accepted at T was
       dropped at the lane's reset-held register.
     - high
     - Every core flop of the block leaves reset on the same edge, from the
       same depth of the reset pipeline, and the handshakes rise one cycle
       after it.
     - Testbench resets run: a demapper beat, a read request and a ring
       access in the first cycle after each reset, at the minimum reset
       length.
   * - 5
     - A 64-cycle start search at every subpacket gave 2.7 LLRs per cycle at
       N = 128 and L = 640, and 1.8 at L = 256.
     - medium
     - The start state is computed at the commit, within 160 cycles, and
       stored with the descriptor, so the first beat is addressed at once.
     - Testbench workload run at N = 128 with short and back-to-back
       subpackets, measuring each subpacket's rate.
   * - 6
     - Reads with ``w[1:0]`` fixed took port B of one macro every cycle, so no
       add on it completed, and stride-2 reads gave 2.85 LLRs per cycle.
     - high
     - At most one read per macro index issues in any four consecutive
       cycles. A read that would break this waits and is contended.
       Uncontended reads keep their 5-cycle latency.
     - Testbench workload run with sequential, stride-2 and stride-4
       full-rate reads, measuring the rate and the read latency.
   * - 7
     - A top register and a lane register shared only the root and trunk,
       about 0.2 ns of a 4.1 ns latency, so 5% OCV added about 0.39 ns to a
       raw 0.6 ns, about 1.0 ns against 0.7 ns.
     - high
     - The lane ``clk`` pin is on TopMetal1 at the lane centre, where the
       H-tree reaches it. Skew is budgeted as raw spread plus 10% of the
       unshared latency, 0.25 + 0.20 ns.
     - Flat-timing skew script with derates, at each corner (to be run).
   * - 8
     - One clock buffer for an SRAM clock pin and its 32 DOUT flops is 33 loads
       against a fanout limit of 8, and the DOUT margin is 0.3 ns, not 0.5 ns,
       after the scan flop's setup.
     - medium
     - Each SRAM's clock pins and DOUT registers form one skew group under a
       subtree of at most eight loads per buffer and 0.1 ns slew at the SRAM.
       DOUT goes straight into a flop.
     - Placed and routed lane timing at the slow corner (to be run). Clock
       slew check (to be run).
   * - 9
     - Four lanes of about 1:1.2 in one row need a block of about 3:1, and a
       2x2 arrangement puts two lanes between the top logic and the decoder
       edge.
     - deviation
     - None. The 1.5:1 block outline is kept, so each lane is about 1:2.5.
       Listed as open (Specification, section 9.3).
     - Open.


2 Second Review
===============

The findings of the second review are given in the following table.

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
     - Every port-A write, from S4 or from the clear engine, is a
       write-through, and any reader of that row at the same edge, S1 as well
       as the readout, takes the merged word from port A.
     - Protocol Models, RMW pipeline model. Testbench rmw_hazards run with the
       collision-detecting SRAM model.
   * - 11
     - A ``rd_req_ready`` that depends on the same cycle's address leaves
       8.138 - 3.3 - 4.1 - 0.25 = 0.49 ns for the logic between the port
       budgets.
     - high
     - ``rd_req_ready`` is a register with a two-entry request buffer behind
       it. A request that waits, or is queued behind one that waits, is
       contended.
     - Testbench readout run (w = 0 then w = 4). Port budgets in the
       sign-off timing (to be run).
   * - 12
     - The clear lead time of 5N/64 + 64 cycles assumes an idle port A. While
       another tag combines, its writes take port A up to one cycle in four,
       and the first beat waits for the clear.
     - medium
     - The lead time is 5N/48 + 128 cycles, counted from the commit or from
       the end of any earlier clear, whichever is later.
     - Throughput model. Testbench workload run with first transmissions
       committed at the lead time while another tag combines.
