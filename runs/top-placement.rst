..
   ============================================================================
   top-placement.rst : first placements of the block top
   ============================================================================

Top Placement, Runs top-p1 to top-p4
====================================

1 Readout Issue Path
------------------------

The top ``harq`` was placed against timing views of the placed lane (run
lane-p4), written one corner per session without a driving cell. Run top-p2
missed setup by 0.028 ns on a path from the ``rd_req_addr`` pins through the
readout's macro-spacing check into ``u_readout.busy``. When the request buffer is empty, the issue decision takes ``rd_req_addr``
straight from the pins through a 2:1 mux and the two-bit busy check into the
issue registers, inside the 4.5 ns that the 3.3 ns input delay leaves. Run
top-p3, on the readout RTL as revised for the request buffer, met timing at
+0.022 ns and the path left the worst ten. Run top-p4, on the RTL as
committed with the crossbar and readout, gave +0.044 ns. The path still
starts at the pins and is watched once wires are extracted.

2 Paths after top-p4
--------------------

The worst paths of top-p4 are these.

=========================================================================== ========
Path                                                                        Slack ns
=========================================================================== ========
``u_xbar.g_lane[3].u_fifo.read_pointer[0]`` to ``xb_row[6]``                +0.044
``u_done.lane_fences[11]`` to ``u_done.g_inflight[*].count[4]``             +0.111
``u_addr_gen.lu_tag`` to ``look_pos``                                       +0.198
``u_ring_ctrl.u_stop.reg_addr[5]`` to ``u_desc_table.reg_rdata[4]``         +0.240
=========================================================================== ========

3 Before and After
------------------

======== ========= ========= ===============================================
Run      WNS ns    TNS ns    Change
======== ========= ========= ===============================================
top-p1   -0.011    -0.01     first placement
top-p2   -0.028    -0.05     readout issue rule from the pin
top-p3   +0.022    0.00      readout revised for the request buffer
top-p4   +0.044    0.00      RTL as committed
======== ========= ========= ===============================================

4 Not Checked
-------------

The lane's internal paths are not in these figures, because the top reads
the lane through its Liberty views. The band is 427 um high and holds the
top logic at 39%, and the placer packed it toward the west half; crossbar
FIFOs were not yet held under their lanes by regions. The H-tree, routing
and flat timing were not run.
