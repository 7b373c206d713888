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
Variable                   Value for run top-f22
=========================  ====================================================
``TIMING_TOP_ODB``         ``build/harq/final.odb``
``TIMING_LANE_ODB``        ``build/harq_lane/final.odb``
``TIMING_TOP_SIGNOFF``     ``build/signoff/top-s20`` (netlist and
                           extraction of the sign-off run)
``TIMING_LANE_SIGNOFF``    ``build/signoff/lane-s18``
``TIMING_CONSTRAINTS``     ``constraints`` (both levels' SDC of each mode)
``TIMING_LIBS.slow``       ``SLOW_LIBS.harq_lane`` of the Makefile
``TIMING_LIBS.fast``       ``FAST_LIBS.harq_lane`` of the Makefile
``TIMING_REPORT_DIR``      ``build/reports/timing`` (session logs, data, CSV)
``TIMING_TABLES``          ``doc/timing_tables.rst``
``TOP_RUN_NAME``           ``top-f22``
``LANE_RUN_NAME``          ``lane-f18``
``TOP_SIGNOFF_RUN_NAME``   ``top-s20``
``LANE_SIGNOFF_RUN_NAME``  ``lane-s18``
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

On run top-f22 the least setup margin of these classes is on the
``scan_in*`` pins, -0.028 ns in ``func`` mode, where the test pins take the
3.3 ns budget of the core inputs: ``scan_in[3]`` reaches the scan data pin
of lane 3's core reset register through two ``buf_1`` wire buffers that the
top's ECO added, at 1.54 and 1.44 ns of slew (pending row ``flat_timing``).
That pin is not taken while ``scan_en`` is low. Next come the ``rd_req_*``
inputs, which close with 0.116 ns after their 3.3 ns budget into the
readout's ``busy`` registers, and they also hold the least hold margin,
+0.075 ns at the fast corner, the figure that flat timing reports for the
whole block.

.. include:: timing_tables.rst
   :start-after: .. begin read path
   :end-before: .. end read path

On run top-f22 the stages in the band and on the link keep at least
0.116 ns (the ``rd_req_*`` inputs), and lane 3's response, which leaves the
lane at the east end of the row, keeps 2.247 ns. The lanes' own stages keep
+0.405 ns (request registers to the SRAM's port B enable), +0.630 ns (SRAM
read to the DOUT registers) and +1.075 ns (DOUT select into the output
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

On run top-f22 every link path holds with at least 0.181 ns at the fast
corner (band to lane) and 0.251 ns from the lanes to the band. The clock
derate takes a median of 0.085 to 0.086 ns of a path's margin at the fast
corner (at most 0.088 ns) and 0.197 to 0.198 ns at the slow one (at most
0.203 ns), which is 5% of the launch and capture clock latencies below the
registers.

.. include:: timing_tables.rst
   :start-after: .. begin budgets
   :end-before: .. end budgets

On run top-f22, 4 of the 1,920 readings lie outside their budgets, two
ports in each mode, as given in the following table. The lane's core reset
samples ``rst_n`` at the D pin of its reset stage, a setup check, while the
release 1.1 timing from which the budget was derived met ``rst_n`` at clear
pins. Flat timing holds these paths.

======================  ======  =====  =========  ========  ==========
Port                    Corner  Check  Mode       Seen, ns  Budget, ns
======================  ======  =====  =========  ========  ==========
``u_lane2/rst_n``       slow    max    ``func``   1.980     1.85
``u_lane3/rst_n``       slow    max    ``func``   2.046     1.85
``u_lane2/rst_n``       slow    max    ``shift``  17.852    17.75
``u_lane3/rst_n``       slow    max    ``shift``  17.917    17.75
======================  ======  =====  =========  ========  ==========

The check of the link rule finds two sums outside the rule, one in each
mode. The max delays of ``ring_out_data`` and ``ring_in_data`` sum to
34.100 ns in ``func`` mode, against the 34.135 ns that lane 0's link into
lane 1 needs (41.550 ns against 41.583 ns in ``shift``). The two ends
therefore use up to 0.035 ns of the 0.15 ns allowance, and each sum still
covers the period and the wire with at least 0.115 ns to spare. The links
differ from those of release 1.1, from which the split was taken. Flat
timing holds these links (ring, stop to stop, +28.898 ns setup and
+0.462 ns hold, scan chains +0.090 ns hold).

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
