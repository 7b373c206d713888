..
   ============================================================================
   fifo-depth.rst : crossbar FIFO depth from the first synthesis
   ============================================================================

Crossbar FIFO Depth, Runs synth-depth-8, synth-depth-16 and synth-depth-32
==========================================================================

1 Cause
-------

The specification sets the crossbar FIFO depth ``XBAR_FIFO_DEPTH`` (8 to 32)
at the first synthesis, to bring the unique cells of the top logic and one
lane nearest 29,000. The top was synthesized three times with the flow's
settings (ABC area script, buffers removed), once at each depth, with the
lane's synthesis shared.

2 Counts
--------

The counts below leave out ABC buffers and the macro instances, as read from
each run's ``synth_stat.txt``.

========= ============= ============ =============== =============
Depth     Top cells     Lane cells   Unique cells    From 29,000
========= ============= ============ =============== =============
8         20,539        6,098        26,637          -2,363
16        22,418        6,098        28,516          -484
32        26,166        6,098        32,264          +3,264
========= ============= ============ =============== =============

3 Decision
----------

Depth 16 is nearest and is kept. The throughput model moves the worst rate by
at most 0.03 LLRs per cycle between depths 8 and 32, so the depth is a size
choice only. The lane is well below the plan's 14,000 cells and the top
above its 15,000, and the plan now gives the corrected sizes. No function
was added or removed to reach the figure.
