..
   ============================================================================
   timing.rst : top-level timing report, flat across both levels
   ============================================================================

============================
Dessau-HARQ Top-Level Timing
============================

Dessau-HARQ runs on ``clk`` at 122.88 MHz (8.138 ns), with the register ring
on ``ring_clk`` at 30.72 MHz, and is timed in two modes, ``func`` and
``shift``. The top level ``harq`` holds the top logic in a band along the
south edge and four instances of the hardened lane ``harq_lane`` in a row
along the north edge. Each level is signed off alone against its own
constraints, and the lane sees the top only through the budgets set at its
ports. This report times the two levels together, as one flat design, and
gives the block's worst paths, the read path stage by stage, the hold margin
of the traffic between the lanes and the band, and the lane's port budgets
as flat timing uses them.

Every figure below names its run. The tables are written by
``make timing_report`` into a generated file and included here, so that a
new build gives a new report without edits to this text. The readings in the
paragraphs after the tables are those of the run they name.


1 Analysis
==========

Both final netlists are read flat in ``sta``, the top's with the sign-off
extraction of the top and each lane instance with the sign-off extraction of
the lane, read under its instance. The netlists and the parasitics are the
ones that the sign-off runs wrote from the final databases, and the report
fails when the sign-off's copy of a database differs from the database.
Each mode and corner is timed in a session of its own, with the block's own
constraints of that mode. The corners are given in the following table.

======  ====================  ====================  ====================  ===============
Corner  Standard cells        SRAM                  Extraction            Checks reported
======  ====================  ====================  ====================  ===============
slow    ``slow_1p08V_125C``   ``slow_1p08V_125C``   ``slow_1p08V_125C``   setup and hold
fast    ``fast_1p32V_m40C``   ``fast_1p32V_m55C``   ``fast_1p32V_m40C``   hold
======  ====================  ====================  ====================  ===============

The constraints put a 5% early and late derate on cell and net delay, 0.25 ns
of setup and 0.05 ns of hold uncertainty on both clocks, and propagated
clocks through the H-tree and both levels' trees. Reconvergence pessimism is
removed. In ``shift`` mode ``scan_en`` and ``scan_mode`` are held high, every
reset synchronizer passes its pin straight through, and both clocks run at
40 ns. The timer still checks the functional data pins of the scan flops in
that mode, so the functional classes have shift figures too.

The lane's budgets are read from the lane's own constraints of each mode,
linked on the lane alone, as the timer resolves them. The inputs and run
names are make variables, given in the following table with their values for
the signed-off databases, so that the report can be made for another build.

=========================  ====================================================
Variable                   Value for run top-f19
=========================  ====================================================
``TIMING_TOP_ODB``         ``build/harq/final.odb``
``TIMING_LANE_ODB``        ``build/harq_lane/final.odb``
``TIMING_TOP_SIGNOFF``     ``build/signoff/harq_nodrc`` (netlist and
                           extraction of the sign-off run)
``TIMING_LANE_SIGNOFF``    ``build/signoff/harq_lane``
``TIMING_CONSTRAINTS``     ``constraints`` (both levels' SDC of each mode)
``TIMING_LIBS.slow``       ``SLOW_LIBS.harq_lane`` of the Makefile
``TIMING_LIBS.fast``       ``FAST_LIBS.harq_lane`` of the Makefile
``TIMING_REPORT_DIR``      ``build/reports/timing`` (session logs, data, CSV)
``TIMING_TABLES``          ``doc/timing_tables.rst``
``TOP_RUN_NAME``           ``top-f19``
``LANE_RUN_NAME``          ``lane-f17``
``TOP_SIGNOFF_RUN_NAME``   ``top-s18``
``LANE_SIGNOFF_RUN_NAME``  ``lane-s17``
=========================  ====================================================


2 Worst Paths by Class
======================

The classes are sets of paths through the block's ports, the lanes' ports
and the reset logic. They are defined in the following table.

=================================  ================================================
Class                              Paths
=================================  ================================================
``dm_*`` inputs                    from the demapper input pins
``dm_ready``                       to the pin
link, lane to band                 through the lanes' output link pins
                                   (``cl_done``, ``xb_credit``, ``xb_fence_done``,
                                   ``rs_*``)
link, band to lane                 through the lanes' input link pins (``cl_*``,
                                   ``xb_*``, ``rq_*``)
``rd_req_*`` inputs                from the request pins
``rd_resp_*``, ``rd_req_ready``    to the response and ready pins
``done_*``                         to the done pins
``ring_in_*``, ``ring_out_*``      from and to the block's ring pins
ring, stop to stop                 through the lanes' ring pins
``scan_in*``, ``scan_out*``        from and to the scan pins
scan chains                        from any register to a scan input (SCD)
``rst_n``, ``ring_rst_n``          from the reset pins
synchronizer outputs               from the last stage of every reset
                                   synchronizer, at both levels
recovery and removal               every recovery and removal check
=================================  ================================================

.. include:: timing_tables.rst
   :start-after: .. begin classes
   :end-before: .. end classes

On run top-f19 the least setup margin of these classes is on the
``rd_req_*`` inputs, which close with 0.177 ns after their 3.3 ns budget,
into a clone of the readout's issue gate. The block's least setup margin,
+0.171 ns, lies outside the classes, in the band's crossbar FIFO of lane 0
from its read pointer to its output row register (flat_timing on top-f19).
The least hold margin is a scan chain step (+0.091 ns at the fast corner),
the figure that flat timing reports for the whole block. The ``scan_in*``
pins have 0.523 ns of setup in ``func`` mode, where the test pins take the
3.3 ns budget of the core inputs, and the chains that start in a lane carry
the pin's arrival across the band to the lane's first flop.


3 Read Path
===========

A read request is accepted at edge e, issued to all four lanes at once, read
from one SRAM in each lane and steered back to the pin registers, and its
response is on the pins in the cycle after edge e+5, against a limit of
7 cycles. The stages are those of the readout pipeline (Specification,
section 6). A request that waits in the request buffer issues from it
at a later edge, and its stage is timed from the buffer's registers.

.. include:: timing_tables.rst
   :start-after: .. begin read path
   :end-before: .. end read path

On run top-f19 the stages in the band and on the link keep at least
0.177 ns (the ``rd_req_*`` inputs), and lane 3's response, which leaves the
lane at the east end of the row, keeps 1.917 ns. The lanes' own stages keep
+0.306 ns (request registers to the SRAM's port B enable), +0.582 ns (SRAM
read to the DOUT registers) and +0.355 ns (DOUT select into the output
registers). These are paths inside the lane, the same in all four
instances. Every stage closes within its cycle, so the latency is 5 cycles
and 2 of the 7 allowed are spare.


4 Hold Across the H-tree Branches
=================================

The lanes take their clock from the H-tree's west and east branches and the
band from its own leaf through the band tree, so a path between a lane and
the band shares only the root and trunk of the tree. The derate on the
unshared part of both clock paths comes off every such path's hold margin.
The lanes' link inputs were repaired by the lane against its own minimum
input delays (section 5), and the band's link registers against the lane's
timing views.

.. include:: timing_tables.rst
   :start-after: .. begin hold
   :end-before: .. end hold

On run top-f19 every link path holds with at least 0.116 ns at the fast
corner (band to lane) and 0.223 ns from the lanes to the band. The clock
derate takes a median of 0.082 to 0.086 ns of a path's margin at the fast
corner (at most 0.089 ns) and 0.190 to 0.198 ns at the slow one (at most
0.203 ns), which is 5% of the launch and capture clock latencies below the
trunk. Repair names its hold cells ``hold<n>``, and every one in both
netlists is an ``sg13g2_dlygate4sd3_1``. The lanes' repair placed 192 hold
cells on the band-to-lane paths, 48 in each lane, against 240 in release
1.1, because it keeps 0.03 ns at the ports above minimum input delays that
carry their own margin, where release 1.1 kept 0.1 ns. Flat timing would keep the same paths positive without them, by an
estimated 0.026 ns at the fast corner, against 0.12 ns in release 1.1.


5 Lane Port Budgets
===================

The lane's constraints take each port group's budget from flat timing of
the release 1.1 databases (Design Plan, section 13.4). Each port group
outside the lane-to-lane links keeps the release 1.1 rule, its worst figure
over the four lanes plus 0.30 ns on the max delay and less 0.07 ns on the
min delay. A link whose two ends are lane ports (``ring_out_*`` into the
next lane's ``ring_in_*``, ``scan_out[1]`` into ``scan_in[1]``) is split
once at the output pin: the output keeps the rule above, and the input
takes the period plus the link's greatest wire delay plus 0.15 ns on the
max delay and the least wire delay less 0.15 ns on the min delay, so that
the two max delays cover the period and the wire and the two min delays
stay below the wire. Lane 0's ``ring_in_*`` and ``scan_in[1]`` and lane 3's
``ring_out_*`` and ``scan_out[1]`` meet the band, so those groups take the
stricter of the two rules. ``scripts/port_budgets.py`` writes the budgets
from the committed flat figures into ``constraints/harq_lane.budgets.sdc``
and the lane's sign-off configuration. The release 1.1 budgets, the flat
figures and the new budgets are given in the following tables.

.. include:: budget_tables.rst
   :start-after: .. begin func
   :end-before: .. end func

.. include:: budget_tables.rst
   :start-after: .. begin shift
   :end-before: .. end shift

The rebuilt block reads its lane ports against the new budgets as follows,
with every figure measured from the mean clock arrival at the lane's
registers.

.. include:: timing_tables.rst
   :start-after: .. begin budgets
   :end-before: .. end budgets

On run top-f19, 14 of the 1,920 readings lie outside their budgets, seven
ports in each mode, as given in the following table. The lane's core reset
samples ``rst_n`` at the D pin of its reset stage, a setup check, while the
release 1.1 timing from which the budget was derived met ``rst_n`` at clear
pins. Flat timing holds every one of these paths.

======================  ======  =====  =========  ========  ==========
Port                    Corner  Check  Mode       Seen, ns  Budget, ns
======================  ======  =====  =========  ========  ==========
``u_lane2/rst_n``       slow    max    ``func``   2.234     1.85
``u_lane3/rst_n``       slow    max    ``func``   2.308     1.85
``u_lane2/rst_n``       slow    max    ``shift``  18.301    17.75
``u_lane3/rst_n``       slow    max    ``shift``  18.375    17.75
``u_lane0/cl_base[7]``  fast    min    both       0.056     0.06
``u_lane0/cl_base[5]``  fast    min    both       0.059     0.06
``u_lane0/cl_base[1]``  fast    min    both       0.059     0.06
``u_lane1/cl_valid``    fast    min    both       0.057     0.06
``u_lane2/cl_done``     fast    min    both       0.079     0.12
======================  ======  =====  =========  ========  ==========

The check of the link rule finds nine sums outside the rule, five in
``func`` and four in ``shift`` mode. The max delays of ``ring_out_data``
and ``ring_in_data`` sum to 34.100 ns in ``func`` mode, against the
34.102 ns, 34.127 ns and 34.201 ns that the links of lanes 0, 1 and 2 into
the next lane need (41.550 ns against 41.575 ns and 41.649 ns in ``shift``
for lanes 1 and 2). The min delays of ``scan_out[1]`` and ``scan_in[1]``
sum to -0.110 ns, against -0.119 ns and -0.112 ns for the links of lanes 1
and 2 in both modes. The two ends therefore use up to 0.101 ns of the
0.15 ns allowance, and each sum still covers the period and the wire with
at least 0.049 ns to spare. The links differ from those of release 1.1,
from which the split was taken. The greatest ring wire, lane 2's
``ring_out_data[5]`` into lane 3, reads 1.499 ns against 1.376 ns, and the
least scan chain 1 wire, lane 1's into lane 2, 0.031 ns against 0.041 ns
(each the link's need less the period and the allowance). Flat timing holds
these links (ring, stop to stop, +28.843 ns setup and +0.454 ns hold, scan
chains +0.091 ns hold).

``make timing_report`` fails its budget check and its link check on this
run. The budgets were not derived again, since new budgets need a rebuild
of both levels.


6 Limits
========

The analysis covers the slow and fast corners only, with one extraction a
corner, and no crosstalk. An input's flat arrival is taken at the first cell
behind the lane pin, so it includes the short wire from the pin to that
cell, which the lane's constraints model with a driving buffer instead. The
slack that a path would keep without its hold cells leaves out the change of
load on the driving cell. The worst path of each class and stage is the
worst path to each endpoint, so a class reports its endpoints, not every
path to them.
