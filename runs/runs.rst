..
   ============================================================================
   runs.rst : table of implementation runs
   ============================================================================

Dessau-HARQ Runs
================

1 Run Table
-----------

The following table lists every run that reached a stage of the flow. Placement
runs are timed at the slow corner (1.08 V, 125 C) in functional mode with 5%
derates, 0.25 ns setup uncertainty, ideal clocks and placement parasitics, by
``flow/lib/placed_timing.tcl``. Hold at placement is read with ideal clocks and
no repair. Overflow is the global placer's routability estimate (the share of
congested tiles), because no run has been globally routed yet. Utilization
counts cells and macros over the core. Inputs marked "working tree" were run
before the files were committed.

======= =========== ========= ====== ====== ====== ======= === ======== ====== ==== ============
Run     Time (UTC)  Level     Stage  WNS ns TNS ns Hold ns DRC Overflow Cells  Util Inputs
======= =========== ========= ====== ====== ====== ======= === ======== ====== ==== ============
lane-p1 12-25 05:51 harq_lane placed -1.574 -23.98 -0.420  n/a 27.6%    9,358  46%  working tree
lane-p2 12-25 05:52 harq_lane placed -0.089 -0.09  -0.421  n/a 27.6%    9,356  46%  working tree
lane-p3 12-25 05:56 harq_lane placed +0.053 0.00   -0.417  n/a 30.5%    9,324  52%  working tree
top-p1  12-25 05:59 harq      placed -0.011 -0.01  +0.287  n/a 31.9%    28,894 84%  working tree
lane-p4 12-25 06:08 harq_lane placed +0.038 0.00   -0.386  n/a 32.1%    9,293  52%  working tree
top-p2  12-25 06:10 harq      placed -0.028 -0.05  +0.288  n/a 32.2%    29,658 84%  working tree
top-p3  12-25 06:26 harq      placed +0.022 0.00   +0.288  n/a 31.9%    30,053 84%  working tree
lane-p5 12-25 06:34 harq_lane placed +0.038 0.00   -0.386  n/a 32.1%    9,293  52%  working tree
top-p4  12-25 06:36 harq      placed +0.044 0.00   +0.285  n/a 31.9%    29,764 84%  working tree
======= =========== ========= ====== ====== ====== ======= === ======== ====== ==== ============

The top's utilization counts the four lanes as macros. The band of top logic
alone holds about 557,000 um2 of cells, or 39% of its area.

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
``bench-mutants.rst``        first mutation run, survivors and their tests
============================ ================================================
