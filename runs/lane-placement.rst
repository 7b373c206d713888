..
   ============================================================================
   lane-placement.rst : first placements of the combiner lane
   ============================================================================

Lane Placement, Runs lane-p1 to lane-p5
=======================================

1 Setup Repair in Placement
---------------------------

The first placement of ``harq_lane`` (run lane-p1, 820 x 2,071 um, 46%) missed
setup by 1.574 ns at the slow corner. The worst paths started at the link
buffer's read pointer and ended at the dispatcher's queue counters, through
nets of 0.16 pF that the placer had left unbuffered, because the stock flow
repairs setup only after the clock tree. A timing repair was added ahead of
detailed placement (``flow/lib/place_repair.tcl``), and run lane-p2 reached
-0.089 ns with the same floorplan.

2 Outline Re-derived to 52%
---------------------------

The first synthesis gave the lane 6,098 cells and four SRAMs, against the
14,000 cells of the plan, so the planned 820 x 2,071 um outline placed at
46%. The specification asks for a starting utilization of 52%, and the SRAM
column and the port band fix the width, so the height was cut to 1,833.3 um
and the shared channel between M1 and M2 set to 400 um. Run lane-p3 placed at
52% with +0.053 ns. Runs lane-p4 and lane-p5 repeated it through make, with
the content stamps, and gave +0.038 ns.

3 Paths after lane-p5
---------------------

The worst paths of lane-p5, as ``placed_timing.rpt`` lists them, are these.

====================================================================== ========
Path                                                                   Slack ns
====================================================================== ========
``g_macro[3].u_rmw.s3_byte[1]`` to ``saturated``                       +0.038
``u_link.read_pointer[1]`` to ``u_dispatch.g_queue[1].count``          +0.135
``u_clear.request_base[0]`` to ``g_macro[1].u_rmw.clear_end_row``      +0.171
``u_readout.r3_from_a`` to ``rs_data[14]``                             +0.172
====================================================================== ========

The readout select (``r3_from_a``) fans out over the 1.4 mm macro column to the
output register and missed by 0.089 ns before the repair in placement. It is
the lane's main structural risk once wires are extracted.

4 Before and After
------------------

============ ============== ========== ========= ======
Run          Outline (um)   Util       WNS ns    TNS ns
============ ============== ========== ========= ======
lane-p1      820 x 2,071    46%        -1.574    -23.98
lane-p2      820 x 2,071    46%        -0.089    -0.09
lane-p3      820 x 1,833    52%        +0.053    0.00
lane-p5      820 x 1,833    52%        +0.038    0.00
============ ============== ========== ========= ======

5 Not Checked
-------------

Hold at placement (-0.386 ns) is the SRAM input hold with ideal clocks. It is
repaired after the clock tree and was not judged here. The placer flagged
about 32% of tiles as congested, which only global routing can confirm. The
clock tree, routing and extraction were not run.
