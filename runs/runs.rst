..
   ============================================================================
   runs.rst : table of implementation runs
   ============================================================================

Dessau-HARQ Runs
================

1 Run Table
-----------

The following table lists every run that reached a stage of the flow, at
the slow corner (1.08 V, 125 C) in functional mode with 5% derates and
0.25 ns setup uncertainty. Placement runs are timed with ideal clocks and
placement parasitics by ``flow/lib/placed_timing.tcl``, and their overflow
is the global placer's routability estimate (the share of congested tiles).
Clock-tree and global-route runs are timed with propagated clocks and
placement parasitics, and their overflow is the global router's total.
Routed (``routed``, ``final``) and repaired runs are timed on the flow's
extraction by ``flow/lib/routed_timing.tcl``. Hold at placement is read with
ideal clocks and no repair. Utilization counts cells and macros over the
core. Inputs marked "working tree" were run before the files were
committed; the stage ``repaired`` is the final database after the repair on
extracted parasitics.

======== =========== ========= ======== ====== ====== ======= ======== ======== ====== ==== ============
Run      Time (UTC)  Level     Stage    WNS ns TNS ns Hold ns DRC      Overflow Cells  Util Inputs
======== =========== ========= ======== ====== ====== ======= ======== ======== ====== ==== ============
lane-p1  12-25 05:51 harq_lane placed   -1.574 -23.98 -0.420  n/a      27.6%    9,358  46%  working tree
lane-p2  12-25 05:52 harq_lane placed   -0.089 -0.09  -0.421  n/a      27.6%    9,356  46%  working tree
lane-p3  12-25 05:56 harq_lane placed   +0.053 0.00   -0.417  n/a      30.5%    9,324  52%  working tree
top-p1   12-25 05:59 harq      placed   -0.011 -0.01  +0.287  n/a      31.9%    28,894 84%  working tree
lane-p4  12-25 06:08 harq_lane placed   +0.038 0.00   -0.386  n/a      32.1%    9,293  52%  working tree
top-p2   12-25 06:10 harq      placed   -0.028 -0.05  +0.288  n/a      32.2%    29,658 84%  working tree
top-p3   12-25 06:26 harq      placed   +0.022 0.00   +0.288  n/a      31.9%    30,053 84%  working tree
lane-p5  12-25 06:34 harq_lane placed   +0.038 0.00   -0.386  n/a      32.1%    9,293  52%  working tree
top-p4   12-25 06:36 harq      placed   +0.044 0.00   +0.285  n/a      31.9%    29,764 84%  working tree
lane-c1  12-25 06:47 harq_lane cts      -0.200 -0.524 +0.114  n/a      n/a      10,847 52%  working tree
lane-g1  12-25 06:53 harq_lane grt-fail -0.113 -0.761 +0.114  n/a      4,514    10,844 52%  working tree
lane-g2  12-25 06:58 harq_lane grt-fail -0.079 -0.265 +0.107  n/a      3,538    10,868 52%  working tree
lane-r1  12-25 07:07 harq_lane routed   -0.607 -12.59 +0.068  0        0        11,574 52%  working tree
lane-g3  12-25 07:37 harq_lane grt      +0.00  0.00   +0.098  n/a      0        11,246 52%  working tree
lane-f1  12-25 07:47 harq_lane final    -0.042 -0.042 -0.192  0        0        11,488 52%  working tree
lane-f2  12-25 08:19 harq_lane final    -0.256 -0.256 -0.046  0        0        11,579 52%  working tree
lane-f3  12-25 08:35 harq_lane repaired +0.071 0.00   +0.234  0        0        11,585 52%  working tree
lane-f4  12-25 09:06 harq_lane repaired +0.304 0.00   +0.303  6-shorts 0        11,658 52%  working tree
lane-f5  12-25 09:17 harq_lane repaired +0.304 0.00   +0.303  0        0        11,658 52%  working tree
top-s1   12-25 07:52 harq      placed   -0.376 -3.003 +0.286  n/a      n/a      30,803 84%  working tree
top-c1   12-25 08:29 harq      cts      +0.033 0.00   +0.259  n/a      n/a      33,180 84%  working tree
top-g1   12-25 08:34 harq      grt      +0.006 0.00   +0.290  n/a      0        33,785 84%  working tree
top-c2   12-25 08:50 harq      cts      +0.033 0.00   +0.260  n/a      n/a      33,180 84%  working tree
top-g2   12-25 08:54 harq      grt      +0.020 0.00   +0.292  n/a      0        33,774 84%  working tree
top-f1   12-25 09:33 harq      final    -0.091 -0.091 +0.191  0        0        33,785 84%  working tree
top-c3   12-25 09:41 harq      cts      +0.148 0.00   +0.286  n/a      n/a      n/a    84%  working tree
top-g3   12-25 09:45 harq      grt      +0.172 0.00   +0.292  n/a      0        n/a    84%  working tree
top-f2   12-25 10:16 harq      final    -0.300 -1.130 +0.202  0        0        n/a    84%  working tree
lane-f6  12-25 10:17 harq_lane repaired +0.666 0.00   +0.226  0        0        n/a    52%  e1c1b9b
lane-f7  12-25 10:38 harq_lane repaired +0.666 0.00   +0.226  0        0        n/a    52%  2d68c9b
top-f3   12-25 11:00 harq      final    -0.647 -2.026 +0.225  0        0        n/a    84%  e1c1b9b
lane-s4  12-25 10:58 harq_lane signoff  +0.257 0.00   +0.001  0        n/a      11,524 55%  2d68c9b
top-e1   12-25 11:05 harq      repaired +0.105 0.00   +0.099  0        0        n/a    84%  working tree
lane-s5  12-25 11:19 harq_lane signoff  +0.257 0.00   +0.001  0        n/a      11,524 55%  ecfe28e
top-c4   12-25 11:47 harq      cts      -0.486 -1.465 +0.276  n/a      n/a      33,320 84%  working tree
top-w1   12-25 12:05 harq      wires    +0.105 0.00   +0.056  n/a      n/a      n/a    84%  working tree
top-s2   12-25 12:07 harq      signoff  -0.449 -1.974 +0.054  n/a      n/a      n/a    84%  working tree
top-c5   12-25 12:07 harq      cts      -0.484 -1.059 +0.243  n/a      n/a      32,973 84%  6a6f0ee
top-g5   12-25 12:09 harq      grt      -0.545 -1.083 +0.301  n/a      0        n/a    84%  6a6f0ee
top-f4   12-25 12:35 harq      routed   n/a    n/a    n/a     0        0        n/a    84%  6a6f0ee
top-c6   12-25 12:21 harq      cts      -0.016 -0.037 +0.216  n/a      n/a      n/a    84%  7d89ba2
top-g6   12-25 12:25 harq      grt      +0.147 0.00   +0.298  n/a      0        n/a    84%  7d89ba2
top-e2   12-25 12:54 harq      stopped  n/a    n/a    n/a     n/a      n/a      n/a    84%  8c1982e
top-e3   12-25 13:08 harq      repaired -0.058 -0.072 +0.100  0        0        n/a    84%  8c1982e
top-s4   12-25 13:16 harq      signoff  -0.048 -0.052 n/a     13       n/a      n/a    84%  8c1982e
lane-s6  12-25 14:19 harq_lane signoff  +0.257 0.00   +0.001  0        n/a      11,524 55%  5bc2a33
top-c7   12-25 13:34 harq      cts      -0.016 -0.037 +0.216  n/a      n/a      32,966 84%  5bc2a33
top-g7   12-25 13:39 harq      grt      +0.123 0.00   +0.298  n/a      0        33,667 84%  5bc2a33
top-f6   12-25 14:24 harq      repaired +0.031 0.00   +0.023  0        0        n/a    84%  5bc2a33
top-s5   12-25 14:32 harq      signoff  +0.031 0.00   +0.023  14       n/a      34,536 85%  cf658ae
lane-x1  12-25 18:05 harq_lane cts      n/a    n/a    n/a     n/a      n/a      n/a    52%  working tree
lane-x2  12-25 18:10 harq_lane cts      -0.105 -0.11  n/a     n/a      n/a      n/a    52%  working tree
lane-x3  12-25 18:17 harq_lane cts      -0.006 -0.01  +0.304  n/a      n/a      11,180 52%  working tree
top-x1   12-25 18:23 harq      cts      n/a    n/a    n/a     n/a      n/a      n/a    84%  working tree
top-x2   12-25 18:34 harq      cts      n/a    n/a    n/a     n/a      n/a      n/a    84%  working tree
lane-p6  12-25 18:41 harq_lane placed   -0.066 -0.07  -0.452  n/a      30.0%    9,892  52%  35e3ee8
lane-c8  12-25 18:42 harq_lane cts      -0.067 -0.07  +0.325  n/a      n/a      11,656 52%  35e3ee8
lane-g8  12-25 18:43 harq_lane grt      -0.087 -0.09  +0.325  n/a      0        11,777 52%  35e3ee8
lane-f8  12-25 18:48 harq_lane repaired +0.288 n/a    +0.101  0        0        n/a    52%  35e3ee8
lane-s7  12-25 19:04 harq_lane signoff  +0.042 0.00   +0.101  0        n/a      n/a    52%  35e3ee8
top-c8   12-25 18:57 harq      cts      n/a    n/a    n/a     n/a      n/a      n/a    84%  c2da4ac
lane-c9  12-25 19:06 harq_lane cts      -0.032 -0.19  +0.371  n/a      n/a      12,072 52%  58cf5e1
lane-g9  12-25 19:07 harq_lane grt      -0.031 -0.19  +0.371  n/a      0        12,175 52%  58cf5e1
lane-f9  12-25 19:18 harq_lane repaired +0.173 n/a    +0.110  0        0        n/a    52%  58cf5e1
lane-s8  12-25 19:25 harq_lane signoff  -0.248 -3.48  n/a     n/a      n/a      n/a    52%  58cf5e1
lane-f10 12-25 19:32 harq_lane repaired +0.350 n/a    +0.110  0        0        n/a    52%  2c20b6e
lane-s9  12-25 19:36 harq_lane signoff  +0.151 0.00   +0.111  n/a      n/a      n/a    52%  2c20b6e
lane-s10 12-25 19:58 harq_lane signoff  +0.151 0.00   +0.111  0        n/a      n/a    52%  2c20b6e
top-p5   12-25 19:38 harq      placed   -0.241 -0.64  +0.286  n/a      31.9%    30,971 84%  2c20b6e
top-c10  12-25 19:41 harq      cts      -0.012 -0.02  +0.062  n/a      n/a      35,138 84%  2c20b6e
top-g10  12-25 19:44 harq      grt      +0.279 0.00   +0.101  n/a      0        35,740 84%  2c20b6e
top-f10  12-25 20:26 harq      repaired +0.315 0.00   +0.070  0        0        n/a    84%  2c20b6e
top-s6   12-25 20:31 harq      signoff  +0.323 0.00   +0.096  n/a      n/a      n/a    84%  2c20b6e
top-s7   12-25 22:40 harq      signoff  +0.323 0.00   +0.096  0        n/a      36,637 86%  2c20b6e
lane-f11 12-25 23:35 harq_lane repaired +0.350 n/a    +0.110  0        0        n/a    52%  1b91d43
lane-s11 12-26 00:07 harq_lane signoff  +0.151 0.00   +0.111  0        n/a      n/a    52%  1b91d43
top-f11  12-26 00:39 harq      repaired +0.315 0.00   +0.070  0        0        n/a    84%  1b91d43
top-s8   12-26 03:40 harq      signoff  +0.323 0.00   +0.096  0        n/a      36,637 86%  1b91d43
top-x3   12-26 00:30 harq      repaired +0.194 0.00   +0.070  0        0        n/a    84%  89c0f1f
top-x3s  12-26 00:48 harq      signoff  +0.194 0.00   +0.088  n/a      n/a      36,653 86%  89c0f1f
top-x3d  12-26 03:37 harq      drc      n/a    n/a    n/a     0        n/a      n/a    n/a  89c0f1f
lane-f12 12-26 00:39 harq_lane repaired +0.350 n/a    +0.110  0        0        n/a    52%  89c0f1f
lane-s12 12-26 01:05 harq_lane signoff  +0.151 0.00   +0.111  0        n/a      n/a    52%  89c0f1f
lane-r1  12-26 01:14 harq_lane release  +0.151 0.00   +0.111  0        n/a      n/a    52%  89c0f1f
top-c12  12-26 00:50 harq      cts      -0.012 -0.02  +0.063  n/a      n/a      35,138 84%  89c0f1f
top-g12  12-26 00:55 harq      grt      +0.279 0.00   +0.101  n/a      0        35,740 84%  89c0f1f
top-f12  12-26 01:43 harq      repaired +0.144 0.00   +0.089  0        0        n/a    84%  89c0f1f
top-r1   12-26 02:16 harq      release  +0.166 0.00   +0.089  0        n/a      36,625 86%  89c0f1f
top-s9   12-26 04:25 harq      signoff  +0.166 0.00   +0.089  0        n/a      36,625 86%  0f64afa
lane-f13 12-26 08:51 harq_lane repaired +0.372 n/a    +0.113  0        0        n/a    52%  a9cc5d1
lane-s13 12-26 09:15 harq_lane signoff  +0.291 0.00   +0.081  0        n/a      n/a    52%  a9cc5d1
top-f13  12-26 09:38 harq      repaired -1.004 -3.60  +0.091  0        0        n/a    84%  a9cc5d1
top-s10  12-26 09:45 harq      signoff  -0.976 -3.43  n/a     n/a      n/a      n/a    n/a  a9cc5d1
top-f14  12-26 10:24 harq      repaired +0.098 0.00   +0.091  0        0        n/a    84%  7714f2a
top-s11  12-26 13:26 harq      signoff  +0.126 0.00   +0.091  0        n/a      36,672 86%  7714f2a
lane-f14 12-26 10:25 harq_lane repaired +0.372 n/a    +0.113  0        0        n/a    52%  7714f2a
lane-s14 12-26 10:50 harq_lane signoff  +0.291 0.00   +0.081  0        n/a      n/a    52%  7714f2a
lane-r2  12-26 11:05 harq_lane release  +0.291 0.00   +0.081  0        n/a      n/a    52%  7714f2a
top-f15  12-26 11:33 harq      repaired +0.098 0.00   +0.091  0        0        n/a    84%  7714f2a
top-s12  12-26 14:10 harq      signoff  +0.126 0.00   +0.091  0        n/a      36,672 86%  7714f2a
top-r2   12-26 13:49 harq      release  +0.126 0.00   +0.091  0        n/a      36,672 86%  7714f2a
lane-f15 12-26 15:51 harq_lane repaired +0.360 0.00   +0.095  0        0        n/a    52%  b0dde6e
lane-s15 12-26 16:21 harq_lane signoff  +0.244 0.00   +0.056  0        n/a      11,430 54%  34306e4
top-f16  12-26 16:46 harq      repaired +0.316 0.00   +0.094  0        0        n/a    84%  0eb0a08
top-s13  12-26 16:54 harq      signoff  +0.288 0.00   +0.094  n/a      n/a      n/a    n/a  0eb0a08
top-f17  12-26 18:00 harq      repaired +0.369 0.00   +0.091  0        0        n/a    84%  9a0dc27
top-s14  12-26 21:07 harq      signoff  n/a    n/a    n/a     stopped  n/a      n/a    n/a  9a0dc27
top-s15  12-26 21:50 harq      signoff  +0.360 0.00   +0.091  n/a      n/a      34,924 85%  9a0dc27
top-s16  12-27 01:49 harq      signoff  +0.360 0.00   +0.091  0        n/a      34,924 85%  9a0dc27
lane-f16 12-26 22:13 harq_lane repaired +0.360 0.00   +0.095  0        0        n/a    52%  a155dbd
lane-s16 12-26 22:39 harq_lane signoff  +0.244 0.00   +0.056  0        n/a      11,430 54%  a155dbd
lane-r3  12-26 23:02 harq_lane release  +0.244 0.00   +0.056  0        n/a      11,430 54%  a155dbd
top-f18  12-26 23:12 harq      repaired +0.369 0.00   +0.091  0        0        n/a    84%  a155dbd
top-s17  12-26 23:14 harq      signoff  n/a    n/a    n/a     running  n/a      n/a    n/a  a155dbd
top-r3   12-27 00:08 harq      release  +0.360 0.00   +0.091  0        n/a      34,924 85%  a155dbd
lane-f17 12-27 13:25 harq_lane repaired +0.322 0.00   +0.102  0        0        n/a    52%  25e2cdf
top-f19  12-27 15:16 harq      repaired +0.171 0.00   +0.091  0        0        n/a    84%  25e2cdf
lane-s17 12-27 15:42 harq_lane signoff  +0.230 0.00   +0.048  0        n/a      11,326 54%  deff732
top-s18  12-27 16:02 harq      signoff  +0.171 0.00   +0.091  n/a      n/a      34,412 85%  deff732
top-r4   12-27 15:22 harq      release  n/a    n/a    n/a     stopped  n/a      n/a    n/a  deff732
top-s19  12-27 16:08 harq      power    n/a    n/a    n/a     n/a      n/a      n/a    n/a  deff732
lane-r4  12-27 16:06 harq_lane release  +0.230 0.00   +0.048  0        n/a      11,326 54%  deff732
top-r5   12-27 16:22 harq      release  +0.171 0.00   +0.091  0        n/a      34,412 85%  deff732
lane-f18 12-27 17:58 harq_lane repaired +0.353 0.00   +0.096  0        0        n/a    52%  fcdfcdd
top-x6   12-27 18:27 harq      grt      +0.120 0.00   +0.100  n/a      0        34,319 n/a  working tree
top-f20  12-27 18:50 harq      repaired -0.056 -0.16  +0.090  0        0        n/a    84%  fcdfcdd
lane-s18 12-27 19:04 harq_lane signoff  +0.342 0.00   +0.057  0        n/a      11,422 54%  fcdfcdd
lane-r5  12-27 20:12 harq_lane release  +0.342 0.00   +0.057  0        n/a      11,422 54%  06f1a68
top-f21  12-27 20:33 harq      repaired -0.129 -0.59  +0.090  0        0        n/a    84%  9e951af
lane-r6  12-27 21:27 harq_lane release  +0.342 0.00   +0.057  0        n/a      11,422 54%  02f33aa
top-f22  12-27 21:27 harq      fixed    +0.118 0.00   +0.090  0        0        n/a    84%  02f33aa
top-s20  12-27 21:45 harq      signoff  +0.118 0.00   +0.078  n/a      n/a      35,041 85%  02f33aa
top-r6   12-27 22:01 harq      release  +0.118 0.00   +0.078  0        n/a      35,041 85%  02f33aa
======== =========== ========= ======== ====== ====== ======= ======== ======== ====== ==== ============

The top's utilization counts the four lanes as macros. The band of top logic
alone holds about 557,000 um2 of cells, or 39% of its area.

Sign-off runs (``signoff``) give the sign-off extraction's worst setup
(slow corner) and hold (fast corner), its router check and its placed cells
and utilization. From run top-c5 on, the top's routed and repaired figures
are timed on the extraction scaled to sign-off's corner RC (1.12 and 0.88
times the nominal capacitance, ``flow/lib/extract_corners.tcl``), and the
stage ``wires`` is the repaired top with the H-tree written as signal
wiring. Run top-s4's DRC column counts the router check's 13 markers on the
tree (section 5 of ``top-signoff.rst``); the kit's deck ran only in part.
Run top-e2 tested the repair stage's new order on top-f4 and was stopped in
its antenna loop; top-f4's own repair had stopped with GRT-0703. Run top-s5
is the top's whole sign-off run on top-f6; its slack check passes all 42
items (the figures are those of top-f6 on sign-off's corner RC), and its
DRC is given in section 6 of ``top-signoff.rst``. Runs lane-x1 to top-s6
rebuilt  both clock trees (``clock-trees.rst``): runs lane-x1 to lane-x3 and
top-x1 to top-x2 are tree-stage trials on the placements of lane-f7 and
top-f6 (lane-x1 and lane-x2 read only the sink spread, and top-x1 and
top-x2 only the band's arrivals), run top-c8 was stopped in routing when
the lane changed under it, and run lane-s8 was stopped in its DRC once its
setup miss was known. Runs lane-s9 and top-s6 left out DRC, LVS, gatesim,
the bench, coverage and mutants. Runs
top-c7 to top-f6 and lane-s6 are the build and lane sign-off of one
``make -j2 signoff`` at commit 5bc2a33. Run lane-s4 was made with ``--record`` and wrote
``runs/signoff.csv``, the figures that later sign-off runs are held to.
Runs lane-f11 to top-s8 are one ``make -j2 signoff`` from a clean checkout
of commit 1b91d43, and runs lane-f12 to top-f12 one from a clean checkout
of 89c0f1f, which stopped in ``make handoff`` before the top's sign-off run;
top-s9 is the top's sign-off run of ``make -j2 signoff -o signoff_lane`` in
the same clone brought to 0f64afa, and lane-r1 and top-r1 are the release
runs (``signoff run --release``) on those databases (``doc/release.rst``).
Run top-x3 took top-f10's placement through the tree stage with the
H-tree's channel rows, and top-x3s and top-x3d are its sign-off runs
without DRC and with DRC only.

Runs lane-f13 to top-s11 are the development runs of release 1.1 in one
clone (``runs/port-budgets.rst``). ``make -j2 signoff`` on commit a9cc5d1
built the lane against its new budgets (lane-f13, signed off as lane-s13)
and the top (top-f13), whose repair ended at -1.004 ns; its sign-off run
top-s10 failed the slack check at -0.976 ns and was stopped. The clone was
brought to 7714f2a, which adds the ECO stage's sizing pass, and
``make -j2 signoff -o signoff_lane`` rebuilt the top from that stage
(top-f14) and ran top-s11. Runs lane-f14 to top-r2 are release 1.1: one
``make -j2 signoff`` from a clean checkout of 7714f2a and the release runs
on its databases (``doc/release.rst``). Runs lane-f14 and top-f15 repeat
lane-f13 and top-f14 exactly (equal databases).

Runs lane-f15 to top-s16 are the build of release 1.2 in one clone
(``runs/clock-power.rst``). ``make build/harq/final.odb`` built the lane
with the new clock trees (lane-f15), whose sign-off run lane-s15 was made
with ``--record``, and the top (top-f16). Run top-s13 (``--only
timing,layout,goals``) failed ``constrained`` on two registers without a
clock, and its goals, which need the bench figures that it did not run; the
whole sign-off run on top-f16 was stopped. Commit 9a0dc27 fixed the cause;
``make build/harq/final.odb`` then built the lane again, equal to lane-f15
byte for byte, and the top from its tree stage (top-f17). Its whole
sign-off run top-s14, with ``--record``, had passed every check but DRC
and was still in DRC with the kit's extra rules when the session that ran
it ended, so it wrote no report. Run top-s15 took the same databases
through every check but DRC (``--only`` with the other 32 checks) with
``--record``, which writes the figures of the checks it runs; run top-s16
is a whole run with ``--record`` on the same databases. Runs lane-f16 to top-r3 are release 1.2: one
``make -j2 signoff`` from a clean checkout of a155dbd and the release runs
on its databases (``doc/release.rst``). Runs lane-f16 and top-f18 repeat
lane-f15 and top-f17 exactly (equal databases). The development run
top-s16, a whole run with ``--record`` on top-f17, ends SIGNOFF PASS harq
(DRC with the kit's extra rules 14,216 s) and wrote the same figures as
top-s15; the make's top run top-s17 was still in DRC with the extra rules
when this table was written. The tree-stage trials
lane-x4 to lane-x7, top-x4 and top-x5 that chose the new trees read only
the clock power estimate and the register arrivals; they are given in
``runs/clock-power.rst``, section 2, and are not in the table above.

Runs lane-f17 to top-r5 are release 1.3 (``runs/repairs.rst``), built in one
clone with an empty home folder by ``make build/harq/final.odb`` from commit
25e2cdf, whose RTL and flow inputs the later commits keep. The lane's whole
sign-off run lane-s17 was made with ``--record``, after a first attempt on the
same databases that still listed the short-subpacket test among the bench
runs was stopped. Run top-s18 took the top through every check but DRC with
``--record``. It started while lane-s17 was still running, so its LVS and
its check of the levels found no finished run of the lane, and its power
left the lanes out; run top-s19 (``--record --only power``) measured the
block's power again once lane-s17 had ended. The release run top-r4 started
with top-s18 and was stopped for the same reason, and top-r5 repeated it.
The top's DRC with the kit's extra rules was not run on top-f19.

Runs lane-f18 to top-r6 are release 1.4 (``runs/repairs-1.3.rst``), built
by ``make build/harq/final.odb`` with an empty home folder in one clone.
The lane (lane-f18) and the top (top-f20) were built from the content of
commit fcdfcdd. A first top build from the repairs before the size change
(top-x6) was stopped in detailed routing once the size check was seen to
fail, so its last figures are those of global routing. Top-f20 ended its
ECO at -0.056 ns, top-f21 repeated the ECO with its setup repair in
functional mode (commit 9e951af) and ended at -0.129 ns, and top-f22 adds
the fix stage, a sizing pass in functional mode on the ECO's database
(commit 02f33aa, stage ``fixed``). The lane's release run lane-r5 started
at commit 06f1a68, and the testbench changed to commit 95e3d3b while it
ran, so lane-r6 repeated it. The top's DRC with the kit's extra rules was
not run.

2 Run Records
-------------

The runs that decided something have a record of their own.

============================ ================================================
Record                       Decision
============================ ================================================
``lane-placement.rst``       setup repair before detailed placement, lane
                             outline re-derived to 52% utilization
``top-placement.rst``        readout issue path from the pins, first top
                             placement against placed-lane views
``fifo-depth.rst``           crossbar FIFO depth 16 from the counted cells
``bench-mutants.rst``        first mutation run, survivors and their tests;
                             the lane 3 lag case and the throughput check;
                             the lost reset of the saturation flag
``lane-backend.rst``         strip buffers for routes past the macro column,
                             repair on extracted parasitics, the lane's
                             whole sign-off run (lane-s2)
``top-backend.rst``          H-tree spacing to the grid, balance of the band
                             tap, the routed setup miss of the top
``top-signoff.rst``          the tree as signal wiring, corner RC in repair,
                             the delayed lane taps, rebuffer chains, the
                             rehearsal and the first whole sign-off run of
                             the top (top-s5), own checks on the final
                             databases
``clock-trees.rst``          causes of the skew through the hierarchy, the
                             rebuilt lane and band trees, spares, channel
                             rows of the H-tree and the release runs
``lane-outline.rst``         four lanes at 1:1.2 in one row, two by two and
                             as built, from the floorplan in query mode
``port-budgets.rst``         lane port budgets from flat timing, the ECO
                             stage's sizing pass, release 1.1
``clock-power.rst``          clock network power by role, the tree-stage
                             trials, the link split and the dropped clock
                             sink, release 1.2
============================ ================================================
