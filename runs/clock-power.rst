..
   ============================================================================
   clock-power.rst : clock network power recovery, release 1.2
   ============================================================================

Clock Network Power, Runs lane-x4 to top-s15
============================================

1 Cause
-------

In release 1.1 the block's clock network took 49.35 mW of its 92.24 mW on
the workload run at the slow corner (runs top-s12 and lane-s14; Clock
Report, section 6): 20.20 mW at the top and 7.29 mW in each lane. The
breakdown by role (``runs/clock-breakdown.rst``, section 1, from the summary
``runs/clock-release-1.1.csv`` that ``scripts/clock_report.py`` wrote from
those runs) decided which of the likely causes mattered.

- The tree builder's own buffers took 14.41 mW of the top's 20.20 mW (268
  tree buffers 6.65 mW, 421 tree leaf buffers 7.76 mW) and 5.68 mW of a
  lane's 7.29 mW (81 and 186 buffers, 2.13 and 3.55 mW). The flow gave the
  builder no buffer list, and it took ``buf_16`` at every level, leaves
  included. This was the largest cause, and not among those the job named.
- The clock gates with their clones and their ``buf_4`` leaf buffers took
  4.21 mW at the top (1,452 clusters, a gate or clone and its leaf buffer
  each) and 1.06 mW in a lane (440). The clusters averaged 3.2 registers in
  the band and 2.6 in the lane, where 209 of the 440 drove two registers: the span of 60 um (lane) and 120 um (band)
  split most gates, and the halving split by count and span together.
- The balance delay cells took 0.33 mW at the top (41 cells) and 0.14 mW in
  a lane (16), the H-tree 0.28 mW. Neither is a large share.
- The lane's insertion of 1.718 ns (slow, from its first buffer) is set by
  its channel roots, which the repair can only delay (Clock Report,
  section 7).

2 Trials at the Tree Stage
--------------------------

Each idea was judged at the tree stage first, on the placed lane and then on
the band, with ``flow/lib/tree_estimate.tcl``: the clock cells by role with
the workload's activity at the slow corner on placement parasitics, and the
mean register arrival of each level. On the release 1.1 databases the same
estimate read 7.25 mW for the lane and 19.84 mW for the top, against
7.29 and 20.20 mW at sign-off. The trials started from the placed databases
of release 1.1 in a development clone with the changes in its working tree,
and their times were not recorded. A cluster is a clock gate or one of its
clones with its leaf buffer; the top's counts are rounded as the trials'
notes kept them. The following table gives the trials.

========  ======================================  ===========  ========  ============
Run       Change                                  Clock, mW    Clusters  Registers,
                                                                         mean, ns
========  ======================================  ===========  ========  ============
lane-x4   ``buf_4`` and ``buf_8`` for the lane    4.240        440       1.844
          builder, span 60 um
lane-x5   ``buf_2``, ``buf_4`` and ``buf_8``      3.856        440       1.876
lane-x6   span 150 um, clusters cut after         2.806        189       n/a
          whole clusters of eight
lane-x7   span 250 um                             2.654        164       1.692
top-x4    band: ``buf_4`` and ``buf_8``, span     9.249        790       regions
          250 um, whole clusters                                         0.353 after
                                                                         the lanes
top-x5    band: ``buf_8`` and ``buf_16`` above    11.230       790       regions
          ``buf_4`` leaves                                               0.302 after
                                                                         the lanes
========  ======================================  ===========  ========  ============

Lane-x5 saved 0.4 mW over lane-x4 but ``buf_2`` leaves came 0.03 ns later,
and was not kept. The worst clock slew of lane-x6 was 0.119 ns at the slow
corner and 0.079 ns at the typical one, and of lane-x7 0.129 and 0.086 ns,
against the 150 ps limit at the typical corner. Top-x4 saved 2 mW more than
top-x5, but its band came 0.353 ns after the lanes at the tree stage
against 0.262 ns in release 1.1 (which ended 67 ps after the lanes once
routed and repaired), with a slew of 0.169 ns slow and 0.111 ns typical.
Top-x5 was kept, and the lane's registers were held to at least 1.88 ns
below its pin so that the band can reach them (Design Plan, section 10.1).
The estimate of the block from lane-x7 and top-x5 was 11.23 + 4 x 2.65 =
21.8 mW.

3 Build
-------

Commit 3a2a84a put the kept trial into the flow: the lane builder takes
``buf_8`` above ``buf_4`` leaves, the band builder ``buf_8`` and ``buf_16``
above ``buf_4`` leaves, and gate clusters fill to eight registers within
250 um at both levels. The lane's hold repair keeps 0.03 ns at its ports
over min budgets that carry their own margin (``flow/lib/port_hold.tcl``),
and the lane's budgets come from the split of section 13.4 of the Design
Plan. ``make build/harq/final.odb`` built both levels.

- Lane-f15: the tree stage made 114 clones (164 clusters behind 50 gates)
  and held the channels to 1.880 ns below the pin; the repair after
  routing matched them at 1.862 ns and ended at +0.360 ns setup and
  +0.095 ns hold on the flow's extraction. Its sign-off run lane-s15
  (``--record``) ends SIGNOFF PASS harq_lane, 29 passed, with both goals.
- Top-f16: 602 clones (792 clusters behind 190 gates). Sign-off's
  ``constrained`` check, in run top-s13 (``--only timing,layout,goals``),
  found two registers without a clock, ``u_done.g_store[11].tag_base[3]``
  and ``tag_lanes[3]``: two clones whose clusters had the same centre
  (``u_done.g_store[11]`` clone 3 and ``u_done.g_store[9]`` clone 4) stood
  on one point, and the tree builder built region 3 with 134 of its 135
  sinks without a message. The whole sign-off run on top-f16 was stopped.
- Commit 9a0dc27 moves a clone one site east off a taken point and stops
  the tree stage of both levels when a clock pin is open
  (``check_clock_pins``, FLW-9321, seen to fail on top-f16's tree-stage
  database). The lane rebuilt with it is equal to lane-f15 byte for byte
  (database, GDS and views), so lane-s15 stands for it. Top-f17 kept all
  135 sinks of region 3. Its repair ended at +0.075 ns setup, and the
  sizing pass resized one cell for +0.122 ns setup and +0.090 ns hold on the
  flow's extraction.
- Top-f17's whole sign-off run top-s14 (``--record``) passed every check
  but DRC, whose extra rules were still running when the session that ran
  it ended, and it wrote no report. Run top-s15 took the same databases
  through every check but DRC with ``--record`` (``--only``, all 32 other
  checks) and wrote the top's figures to ``runs/signoff.csv``: 30 passed,
  the goals among them, with frozen, faults and record not applicable.

4 Before and After
------------------

The following table compares release 1.1 with the rebuild, slow corner for
setup and fast for hold, on the sign-off extraction of each level; power is
on the workload run at the slow corner. Skew, insertion and flat timing come
from the own checks on top-f17 and lane-f15 with the extraction of top-s15
and lane-s15, the link figures from the timing report of the same runs, and
the hold cells from ``hold_share``.

=====================================  ====================  ====================
Figure                                 1.1 (lane-s14,        1.2 (lane-s15,
                                       top-s12, top-f15)     top-s15, top-f17)
=====================================  ====================  ====================
lane setup, hold                       +0.291, +0.081 ns     +0.244, +0.056 ns
top setup, hold                        +0.126, +0.091 ns     +0.360, +0.091 ns
flat setup, hold                       +0.153, +0.091 ns     +0.253, +0.091 ns
skew through the hierarchy, slow/fast  0.489, 0.217 ns       0.630, 0.256 ns
insertion, flat, slow                  2.510 ns              2.608 ns
lane cell area                         230,989 um2           207,869 um2
top cell area                          684,785 um2           635,742 um2
hold cells per lane, share             287, 2.03%            287, 2.25%
lane hold cells on band-to-lane paths  60 a lane (240)       54 a lane (216)
band hold cells, share                 124, 0.30%            178, 0.46%
lane clock network                     7.29 mW               2.75 mW
top clock network (band, H-tree)       20.20 mW              11.54 mW
block clock network                    49.35 mW              22.54 mW
lane power                             14.46 mW              9.83 mW
block power                            92.24 mW              65.02 mW
=====================================  ====================  ====================

The top's figures come from run top-s15 (power run, slack check and
cell area) and the block's power is the top's cells (25.68 mW) and four
lanes of lane-s15. The block's clock network meets its target of 32 mW
with 9.46 mW to spare, and each level meets its goal (lane 2.75 of 4.5 mW
in lane-s15, top 11.54 of 14 mW in top-s15). The breakdown by role is
``runs/clock-breakdown.rst``, section 2, and the Clock Report, section 6,
compares it with release 1.1 (both from top-s15 and lane-s15).

5 Findings
----------

- The tree builder's own buffers fell from 14.41 to 7.18 mW at the top and
  from 5.68 to 1.87 mW in a lane, and the clones with their leaf buffers
  from 4.21 to 3.02 mW and from 1.06 to 0.47 mW: 792 clusters in the band
  and 164 in a lane, against 1,452 and 440.
- Every kept figure holds, but the skew through the hierarchy rose from
  0.489 to 0.630 ns at the slow corner (limit 0.7 ns). Its worst path runs
  from a lane's ``rs_valid`` register to a readout clock gate clone's
  enable in the band, and 0.671 ns of it is left before the credit for the
  shared clock path: the wider clusters and the smaller leaf buffers put
  more of each register's clock on branches that the two ends do not
  share. The lane's registers now spread from 1.447 to 1.789 ns below its
  pin (0.342 ns, lane clock report), against 1.390 to 1.616 ns in
  release 1.1; the plan's 0.2 ns was missed in release 1.1 too.
- The lane's hold cells stay at 287, since the split moved the link
  inputs' minimums only a little; those on the band-to-lane paths went
  from 60 to 54 a lane. Flat timing would hold the remaining paths without
  their cells by about 0.058 ns (estimate, timing report), against 0.124 ns
  in release 1.1.
- Every lane port lies within its new budget on top-f17 (1,920 readings).
  Eight readings of the link check, four links in two modes, use up to
  0.039 ns of the 0.15 ns that the split allows for the neighbouring lanes'
  ring-clock offset and OCV: ``ring_out_data[7]`` of lanes 0 and 1 into
  the next lane (max sums 34.100 ns against 34.106 and 34.140 ns in func),
  ``scan_out[1]`` of lane 2 into lane 3 (33.700 against 33.722 ns) and of
  lane 0 into lane 1 (min sum -0.110 against -0.112 ns). Each sum still
  covers the link's period and wire delay with at least 0.111 ns to spare,
  as the budgets must, and flat timing holds those paths. The wires came
  out up to 0.039 ns longer than in release 1.1, from whose timing the
  split was derived. ``make timing_report``, and so ``make reports``,
  fails its link check on these readings; a derivation from the 1.2
  timing report and a rebuild of both levels were not run in this
  release (``signoff/pending``, ``port_links``).
- The lane's insertion from its first buffer rose from 1.718 to 1.903 ns
  at the slow corner (Clock Report, section 3.2), not down to the 1.2 ns
  aimed at, and the band's from its tap buffer from 1.858 to 1.925 ns: the
  tree stage holds the lane's registers to at least 1.88 ns below the pin
  so that the band, which can only be delayed, reaches them. The band's
  mean register comes 0.039 ns before the lanes' at the slow corner and
  0.005 ns after them at the fast one (0.067 and 0.036 ns after in release
  1.1), within the clock budget's 0.1 ns. Lower insertion at both levels
  needs a shorter path from the band's tap to its regions' registers; it
  is open (``signoff/pending``, ``lane_insertion``).
