..
   ============================================================================
   clock-trees.rst : lane and band clock trees rebuilt for skew
   ============================================================================

Clock Trees, Runs lane-x1 to lane-s10 and top-x1 to top-s7
==========================================================

1 Causes
--------

Run top-f6 missed the skew through the hierarchy by 0.54 ns (1.238 ns at the
slow corner). Its records and the clock check, once it removed reconvergence
pessimism and printed every level's sinks (``scripts/clock_checks.tcl``,
run on top-f6 and its sign-off extraction), gave four causes.

- The lane's registers arrived from 0.736 to 2.074 ns below its pin at the
  slow corner (1.338 ns apart). The tree builder got every clock gate's
  output as a net of its own and balanced none of them against the rest,
  and the one tree spanned the three channels that the SRAM column cuts the
  lane into, so that its branches into the south and north channels took
  two strip buffers each.
- The band's tree ran from its one tap across 3.4 mm in about sixteen
  levels, with each of its 190 clock gates at the top of a subtree of its
  own: the gates took their clock at 1.85 to 1.97 ns and the registers
  behind them at 2.25 to 2.87 ns.
- A ``dlygate4sd3_1`` ahead of each H-tree branch buffer slowed the lanes
  to the band by 0.54 ns of unshared delay (and held the 14 Cnt.b errors
  of run top-s5).
- The check added the derate on the shared root and trunk to every path.
  Removing reconvergence pessimism took the worst path from 1.238 to
  1.198 ns; the rest was real.

The following table gives the check's readings on top-f6 (func mode,
sign-off extraction, skew with reconvergence pessimism removed).

================= ============ ============ ===================================
Class             Slow, ns     Fast, ns     Worst path at the slow corner
================= ============ ============ ===================================
lane to band      1.198        0.550        u_lane3/u_readout.rs_valid to the
                                            gate enable of u_readout.g_group[2]
band to lane      -1.018       -0.496       u_done.g_clear_link[1].lane_valid
                                            to u_lane1/u_clear.request_valid
lane to lane      -0.099       -0.069       ring stops of neighbouring lanes
================= ============ ============ ===================================

2 Lane Tree
-----------

Every clock gate is now split into clones that drive one cluster of at most
eight registers within 120 um (``flow/lib/clone_gates.tcl``), each through a
``buf_4`` leaf buffer, so that every clone's clock pin is a sink of the
tree. Each channel gets a root of its own (``flow/harq_lane/clock_groups.tcl``):
the shared channel's at its sinks' centre, and the south and north ones fed
up the strip by two buffers. The tree builder makes one tree a channel.
After the tree, ``flow/harq_lane/clock.tcl`` delays each channel's register
branch to the registers behind the clones and each channel root to the
latest channel, and the repair after routing matches the channels again on
the extracted wires. The following table gives the register arrivals below
the lane pin at the slow corner as they went.

========== ======================================== ============ =========
Run        Tree                                     Registers,   Spread,
                                                    ns           ns
========== ======================================== ============ =========
lane-f7    one tree, gate outputs apart             0.736-2.074  1.338
lane-x1    clones, one tree (tree stage)            1.300-2.423  1.123
lane-x2    clones, channel roots (tree stage)       0.988-1.754  0.766
lane-x3    channels balanced (tree stage)           1.453-1.735  0.282
lane-f8    routed, repaired, flow extraction        1.459-1.714  0.255
lane-f10   leaf buffers, sign-off extraction        1.571-1.796  0.225
========== ======================================== ============ =========

At the fast corner the registers of lane-f10 arrive from 0.664 to 0.780 ns
(0.116 ns). The SRAM clock pins come 0.35 ns before the mean register at the
slow corner (1.397 to 1.463 ns), at the level of the gate clones. The lane's
insertion is 1.75 ns at the slow corner, not the 1 ns or so that its size
needs: the tree stage's estimate read the south channel's strip trunk
0.5 ns slower than routing made it, so the shared channel got five root
buffers that the repair stage cannot take back (it adds one to each far
channel instead).

Two faults were found on the way. A clock buffer whose net had its own name
read in SPEF as that buffer's pins (STA-1652), so its wire went unannotated
and the channels looked 0.3 ns apart after routing (run lane-f8's first
build); the nets now take a ``_net`` suffix. Run lane-s7 failed sign-off's
clock slew at the typical corner, 165.5 ps at 56 register pins against
150 ps, where a size-1 gate drove its eight registers directly; the leaf
buffers cleared it (run lane-s9, clocks 16 of 16).

Run lane-s8, on lane-f9, failed setup at sign-off's slow corner by 0.248 ns
(``u_link.read_pointer[2]`` to ``u_dispatch.g_queue[3].count[1]``, a nand3_1
into a strip buffer at 1.85 ns of slew), where the repair stage had read
+0.173 ns on the nominal extraction. The lane's repair now reads each corner
at sign-off's RC, as the top's does, and run lane-s9 read +0.151 ns setup
and +0.111 ns hold.

3 Band Tree and H-tree
----------------------

The H-tree's delay cells are gone: the branch buffers take the branch
directly, and the trunk, branches and leaves carry only ``buf_16``. Below
the band tap, ``flow/harq/band_tree.tcl`` cuts the band into eight regions
along x, each with a root at its sinks' centre, reached by a binary spine of
halves and quarters. The band's 190 gates are cloned into 1,448 leaf
clusters as in the lane. After the tree, ``flow/harq/clock_repair.tcl``
delays each region's register branch to its gated registers and each region
root to the later of the latest region and the lanes' register latency,
which the lane's clock report gives (``build/harq_lane/views/harq_lane_clock.rpt``,
written with the views). The routed repair matches them again on the
extracted wires.

Run top-x1, the tree stage on top-f6's placement with clones but the
builder's own tree, put the band's registers at 2.50 ns against the lanes'
1.90 ns. With the spine (run top-x2) the regions read 1.87 to 2.42 ns before
balancing. The easternmost region holds 2 sinks of 2,234, since the band's
cells fill its western two thirds.

In the rebuilt top (run top-c10, lane views of lane-f10) the regions read
1.92 to 2.46 ns after the tree against the lanes' 2.35 ns, and took 0 to 5
root buffers for 2.455 ns. After routing they read 2.21 to 2.30 ns on the
extracted wires, against 2.349 ns for the lanes, and the repair stage put one
buffer ahead of each region root::

    [INFO FLW-9533] Band region 0: registers at 2.219 ns, 1 buffers at the root for 2.349 ns.
    [INFO FLW-9533] Band region 3: registers at 2.235 ns, 1 buffers at the root for 2.349 ns.
    [INFO FLW-9533] Band region 7: registers at 2.295 ns, 1 buffers at the root for 2.349 ns.

On the flow's extraction at the repair stage (``flow/harq/timing.tcl``) the
lane taps arrive at 0.634 ns (slow) and 0.264 ns (fast), all four alike, and
the band tap 53 ps earlier at the slow corner. With the sign-off extraction
(``clock_checks``) they read 0.712 ns and 0.289 ns, the band tap 60 ps
earlier at the slow corner.

The following table gives the clock sinks of each level, flat, on top-f10
with each level's sign-off extraction (late arrival at register, gate clone
and SRAM clock pins, func mode).

========= ====================== ======================
Level     Slow, ns (mean)        Fast, ns (mean)
========= ====================== ======================
each lane 1.849-2.388 (2.273)    0.778-1.023 (0.966)
band      2.007-2.534 (2.393)    0.863-1.094 (1.023)
========= ====================== ======================

4 Lane Clock Pin
----------------

``tests/landing`` builds a lane abstract with its clock pin, lands a
TopVia1 drop on it, and runs the router's checker on a 40 um window. On a
2.0 um Metal5 pin every cut is marked Minimum Cut, one cut or four alike,
since the checker marks each cut under a Metal5 shape 1.4 um wide or more
and counts none. On a 1.2 um pin the two-cut via from the kit's generate
rule gives no marker. The lane's clock pin is now 1.2 x 2.0 um, and the
top lands on it through ``flow/harq/landing.tcl``.

5 Spares
--------

``flow/lib/spares.tcl`` places clusters of six spares (NAND2, NOR2, two
inverters, MUX2 and a scan flop, inputs on a tie-low and a tie-high) on a
grid over the rows after the scan chains are stitched: 16 clusters (96
cells, 1.09% of the 8,785 placed cells) in the lane and 44 (264 cells, 0.98%
of 26,812) in the band, each cluster with one tie-low and one tie-high
cell.

6 Own Checks and Sign-off
-------------------------

Every own check passes on top-f10 and lane-f10 (``make own_checks``, run on
the sign-off extraction of run top-s7 and lane-s10). The skew through the
hierarchy is given in the following table (func mode, reconvergence
pessimism removed; shift mode reads the same classes).

================= ============ ============ ===================================
Class             Slow, ns     Fast, ns     Worst path at the slow corner
================= ============ ============ ===================================
lane to band      -0.428       0.193        u_lane3 ring stop frame to
                                            u_ring_ctrl.ring_out_data (hold)
band to lane      0.447        0.189        u_ring_reset_sync.stage[2] to
                                            u_lane2/u_ring_reset.stage
                                            (recovery)
lane to lane      0.080        0.040        ring stops of neighbouring lanes
================= ============ ============ ===================================

The other readings are these: insertion 2.534 ns (slow, flat), tap spread
0 ps at both corners, flat timing setup +0.159 ns (slow) and hold +0.096 ns
(fast) in both modes, hold cells 2.12% of the lane's cell area and 0.33% of
the top's, TM2.bR clean on both GDS, all 2 lane and 8 top chains shifting
1,783 bits, no control output unknown after reset, floorplan and scan
targets on both final layouts, and two TopVia1 cuts on every lane clock pin.

The lane's whole sign-off run on lane-f10 (run lane-s10, made with
``--record``) ends SIGNOFF PASS harq_lane with 29 checks passed, DRC among
them (1,352 s). The recorded figures changed from run lane-s4's: cell area
231,178 um2 (222,217), power 14.45 mW (12.29), of which 7.28 mW in the clock
network, and 8,812 timed endpoints (8,032), from the gate clones, leaf and
balance buffers and spares. The top's run without DRC, LVS, gatesim, the
bench, coverage and mutants (run top-s6) passed its 20 checks but goals,
which has no bench figures in such a run; routing passes, with no Minimum
Cut marker at the lane clock pins.

The top's whole sign-off run on top-f10 (run top-s7, made with
``--record``) ends as follows::

    PASS  routing      6 of 6 items passed, 267 s
    PASS  lvs          10 of 10 items passed, 458 s
    PASS  drc          3 of 3 items passed, 7628 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS harq: 30 passed; not applicable: frozen, rebuilt, faults, record

The kit's deck found nothing on the top's GDS (the lanes as black boxes,
passed in their own run), so the contact-spacing errors went with the delay
cells. Its figures: setup +0.323 ns (slow), hold +0.096 ns (fast), 92.27 mW
on the workload (20.25 mW in the clock network, 57.81 mW in the lanes),
static IR drop 0.44%, 36,637 placed cells at 85.7%.

7 Read Path
-----------

The read path was timed flat on top-f10 at the slow corner, func mode, with
each level's sign-off extraction (an ad hoc sta session on the netlists and
SPEF that ``flat_timing`` reads). The bench measures 5 cycles from request
to data against the fixed 7, and every register stage of the path closes
within its cycle, as the following table gives (worst setup slack of any path
through each group of pins).

======================= ========= ==============================================
Stage                   Slack, ns Worst path
======================= ========= ==============================================
``rd_req_*`` inputs     +0.577    rd_req_addr[1] to u_readout.busy[0]
band to lane 0 ``rq_*`` +5.400    u_readout.g_issue[0].lane_row[0] to the lane
band to lane 1 ``rq_*`` +5.825    u_readout.g_issue[1].lane_row[1] to the lane
band to lane 2 ``rq_*`` +5.813    u_readout.g_issue[2].lane_row[1] to the lane
band to lane 3 ``rq_*`` +5.595    u_readout.g_issue[3].lane_macro[0] to the lane
lane 0 ``rs_*`` to band +2.914    u_lane0 rs_valid to a gate clone of group 3
lane 1 ``rs_*`` to band +4.502    u_lane1 rs_valid to a gate clone of group 3
lane 2 ``rs_*`` to band +3.772    u_lane2 rs_data[12] to group_data[12] of group 3
lane 3 ``rs_*`` to band +2.016    u_lane3 rs_data[12] to group_data[12] of group 3
``rd_resp_*`` outputs   +0.691    group 3 group_data[30] to rd_resp_data[126]
======================= ========= ==============================================

Lane 3's response, which leaves by the east pins, has the least margin of
the four (2.0 ns), so no region was set to keep the readout registers under
their lane. Inside the lanes the read path's own stages have less margin:
+0.279 ns from the request registers to the SRAM's port B enable, +0.566 ns
from the SRAM read to the DOUT registers and +0.442 ns from the DOUT select
to the lane's output registers (``doc/timing.rst``, run top-f10).


8 Channel Rows and the Release Runs
-----------------------------------

The four H-tree buffers in the channels (trunk top, both branches and the
band depth) stood off the site grid on drawn rails, and the placement check
passes over fixed cells, so nothing held them. Each now stands on a row of
its own width on the core's row and site grid (``ROW_htree_*``), the rows
alternating R0 and MX with the core's. The branch line moved to the A pins
of the nearest row, 0.33 um up, and the depth buffer to its row, 0.82 um
down, which the band leaf makes up; the trunk top's output lies within half
a site of the centre line, which the branch buffers' input vias take up, so
every tap stays 2,647.38 um from the pin::

    [INFO FLW-9502] H-tree: pin to root 11.53 um, trunk 1343.04 um, branches 853.23 and 853.07 um, return 854.28 um.
    [INFO FLW-9518] H-tree buffers on legal sites: htree_trunk_top, htree_branch_west, htree_root, htree_branch_east, htree_band_depth, htree_band_tap.

The tree stage sets the six tree buffers to placed, runs
``check_placement`` and fixes them again. On top-f10 the same check fails
on the four channel buffers (DPL-0006, site aligned check failed). The band
scripts and the repair stages skip the new rows when they look for the
band's extent.

Run top-x3 took top-f10's placement through the new tree stage to a repaired
layout (setup +0.194 ns, hold +0.070 ns on the flow's extraction), and its
sign-off run without DRC and the bench (top-x3s) passed placement, grid,
routing, LVS, IR and slack; its goals wanted the bench figures. Its DRC alone (top-x3d), with the
kit's extra rules, found nothing on the new layout in 9,981 s.

The lane's clock report had counted the SDC's driving cell into every
arrival (0.17 ns at the slow corner), so the band was balanced to
1.716 ns below the lane pin where the lane's registers sit at 1.546 ns. The
report now leaves the driver out, as the timing views do, and the band's
registers come 72 ps after the lanes' in the mean at the slow corner and
42 ps at the fast one (run top-f12, ``doc/clock.rst``), against 120 ps on
top-f10.

The release databases come from ``make -j2 signoff`` on commit ``89c0f1f``
(runs lane-f12 and top-f12), which passed the lane (lane-s12) and stopped in
``make handoff`` before the top's run. The sign-off of the top on commit
``0f64afa`` (run top-s9, SIGNOFF PASS harq, 32 passed, DRC with the extra
rules in 8,813 s) and the release runs (lane-r1, top-r1) are recorded in
``doc/release.rst``. The release run of the top ends::

    PASS  lvs          10 of 10 items passed, 1030 s
    PASS  drc          3 of 3 items passed, 1234 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS harq: 32 passed; not applicable: frozen, faults

A whole ``make -j2 signoff`` from a clean checkout of ``1b91d43`` (runs
lane-f11, top-f11, lane-s11 and top-s8) rebuilt top-f10 exactly: the same
repaired figures (+0.315 ns, +0.070 ns) and lane figures. Its sign-off
runs end SIGNOFF PASS harq_lane (lane-s11, 30 passed) and SIGNOFF PASS harq
(top-s8, 32 passed, DRC in 10,560 s) with top-s7's figures (setup +0.323 ns,
hold +0.096 ns, 92.27 mW), the own checks pass, and the whole command ended
with status 0 after 4 h 25 min::

    PASS  drc          3 of 3 items passed, 10560 s
    SIGNOFF PASS harq: 32 passed; not applicable: frozen, faults
