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
Variable                   Value for run top-f17
=========================  ====================================================
``TIMING_TOP_ODB``         ``build/harq/final.odb``
``TIMING_LANE_ODB``        ``build/harq_lane/final.odb``
``TIMING_TOP_SIGNOFF``     ``build/signoff/harq`` (netlist and extraction
                           of the sign-off run)
``TIMING_LANE_SIGNOFF``    ``build/signoff/harq_lane``
``TIMING_CONSTRAINTS``     ``constraints`` (both levels' SDC of each mode)
``TIMING_LIBS.slow``       ``SLOW_LIBS.harq_lane`` of the Makefile
``TIMING_LIBS.fast``       ``FAST_LIBS.harq_lane`` of the Makefile
``TIMING_REPORT_DIR``      ``build/reports/timing`` (session logs, data, CSV)
``TIMING_TABLES``          ``doc/timing_tables.rst``
``TOP_RUN_NAME``           ``top-f17``
``LANE_RUN_NAME``          ``lane-f15``
``TOP_SIGNOFF_RUN_NAME``   ``top-s15``
``LANE_SIGNOFF_RUN_NAME``  ``lane-s15``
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

On run top-f17 the least setup margin of these classes is on the
``rd_req_*`` inputs, which close with 0.255 ns after their 3.3 ns budget,
into the readout's busy registers. The least hold margin is a scan chain
step (+0.091 ns at the fast corner), the figure that flat timing reports
for the whole block. The ``scan_in*`` pins have 0.57 ns of setup in
``func`` mode, where the test
pins take the 3.3 ns budget of the core inputs, and the chains that start in
a lane carry the pin's arrival across the band to the lane's first flop.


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

On run top-f17 the stages in the band and on the link keep at least
0.255 ns (the ``rd_req_*`` inputs), and lane 3's response, which leaves the
lane at the east end of the row, keeps 2.07 ns. The lanes' own stages keep
+0.30 ns (request registers to the SRAM's port B enable), +0.53 ns (SRAM
read to the DOUT registers) and +0.25 ns (DOUT select into the output
registers); the last is the least setup margin of the flat block. These are paths inside the lane, the same in all four
instances. Every stage closes
within its cycle, so the latency stays at 5 cycles and the 2 spare cycles of
the 7 are unused.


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

On run top-f17 every link path holds with at least 0.171 ns at the fast
corner. The clock derate takes 0.085 ns of each path's margin at the fast
corner and 0.20 ns at the slow one, which is 5% of the launch and capture
clock latencies below the trunk. Repair names its hold cells ``hold<n>``,
and every one in both netlists is an ``sg13g2_dlygate4sd3_1``. The lanes'
repair placed 216 hold cells on the band-to-lane paths, 54 in each lane,
against 240 in release 1.1: from release 1.2 it keeps 0.03 ns at the ports
above minimum input delays that carry their own margin, where it kept
0.1 ns. Flat timing would keep the same paths positive without them, by an
estimated 0.058 ns at the fast corner, against 0.12 ns in release 1.1.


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

On run top-f17 every port lies within its budget (1,920 readings). The
check of the link rule finds eight readings, four links in both modes,
where the two ends use up to 0.039 ns of the 0.15 ns allowance:
``ring_out_data[7]`` of lanes 0 and 1 into the next lane, whose max delays
sum to 34.100 ns against 34.106 and 34.140 ns in ``func`` mode,
``scan_out[1]`` of lane 2 into lane 3 (33.700 against 33.722 ns), and
``scan_out[1]`` of lane 0 into lane 1, whose min delays sum to -0.110 ns
against -0.112 ns. The wires of the rebuilt block are up to 0.039 ns longer
than those of release 1.1, from which the split was taken. Each sum still
covers the period and the wire with at least 0.111 ns to spare, and flat
timing holds these links (ring, stop to stop, +28.8 ns setup and +0.471 ns
hold; scan chains +0.091 ns hold). ``make timing_report`` fails its link
check on them; the budgets were not derived again from this run
(``runs/clock-power.rst``, section 5).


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
