..
   ============================================================================
   port-budgets.rst : lane port budgets from flat timing, release 1.1
   ============================================================================

Lane Port Budgets from Flat Timing
==================================

1 Cause
-------

Release 1.0 built and signed off the lane against one budget on every port:
4.0 ns outside in ``func`` mode, 40% of the ring period on the ring ports,
16 ns in ``shift`` mode and 0 ns minimum. Flat timing of the release
databases (top-f12 and lane-f12 with the extraction of top-r1 and lane-s12)
showed that this misstated the block on both sides. The ``rs_*`` outputs
took 4.978 ns outside lane 3 (124%), ``scan_in[0]`` 5.834 ns in ``func``
(146%), and in ``shift`` mode ``rst_n``, ``scan_in[0]``, ``ring_rst_n`` and
``scan_out[1]`` took 105% to 116%. The ``xb_*`` and ``scan_out[0]`` outputs
saw -0.028 and -0.056 ns against the 0 ns minimum, so the lane's own hold
check there was kinder than the block's. The lane's views therefore gave an
integrator figures that the block does not meet.

2 Fix
-----

``scripts/port_budgets.py`` read the timing report of release 1.0 once,
took the worst figure of each port group over the four lanes, both corners
and both modes, and committed it as ``constraints/harq_lane.flat.csv``. From
that file it writes ``constraints/harq_lane.budgets.sdc``, which both lane
SDCs source, the port entries of ``signoff/harq_lane.toml`` and the budget
tables of the timing report. Each max delay is the flat figure plus 0.30 ns
and each min delay the lowest flat figure less 0.07 ns (Design Plan, section
13.4). ``scan_en`` and ``scan_mode`` are constant in both modes and keep
their old budgets. The same script checks a rebuilt block against its
budgets; on the release 1.0 data it fails with 55 readings outside:

::

   outside budget  shift fast u_lane1/xb_fence_done: min -0.015 < 0.0
   outside budget  shift fast u_lane1/scan_out[0]: min -0.039 < 0.0
   1920 port readings, 55 outside their budgets
   FAIL  a lane port lies outside its budget

The first top built against the new lane (top-f13) ended its repair at
-1.004 ns. Repair had split a fan-out of the readout's clock-gate enables
with a chain of four ``sg13g2_buf_1`` before any of their nets had wires, and
the extraction after routing showed the chain at 0.97 ns of slew. The ECO
stage now runs a second pass on a new extraction that only resizes cells
(``flow/harq/eco_sizing.tcl``). It resized 7 cells and routed 6 nets again,
from -1.004 to +0.101 ns.

::

   [INFO FLW-9550] Before sizing: setup -1.004 ns, hold 0.091 ns.
   [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
   [INFO FLW-9551] After sizing: setup 0.101 ns, hold 0.091 ns.

3 Before and After
------------------

The following table compares release 1.0 with the rebuild, slow corner for
setup and fast for hold, on the sign-off extraction of each level.

=====================================  ====================  ====================
Figure                                 1.0 (lane-s12,        1.1 (lane-s14,
                                       top-s9, top-f12)      top-s12, top-f15)
=====================================  ====================  ====================
lane setup, hold                       +0.151, +0.111 ns     +0.291, +0.081 ns
top setup, hold                        +0.166, +0.089 ns     +0.126, +0.091 ns
flat setup, hold                       +0.159, +0.089 ns     +0.153, +0.091 ns
skew through the hierarchy, slow/fast  0.493, 0.229 ns       0.489, 0.217 ns
lane cell area                         231,178 um2           230,989 um2
hold cells per lane, share             300, 2.12%            287, 2.03%
hold cells at a lane's link inputs     60                    60
band hold cells, share                 115, 0.27%            124, 0.30%
lane power on the workload             14.45 mW              14.46 mW
block power on the workload            92.24 mW              92.24 mW
=====================================  ====================  ====================

4 Findings
----------

Every port of the rebuilt block lies within its new max budget, at most 99%
(``rs_*`` 5.259 of 5.30 ns, ``ring_rst_n`` 2.266 of 2.30 ns). Three min
budgets are missed at the fast corner, in both modes: lane 2's
``ring_out_data[3]`` sees 0.157 ns against 0.25 ns, and ``scan_out[1]`` of
lanes 0 and 1 see 0.187 and 0.248 ns against 0.27 ns. These outputs drive
the next lane's ``ring_in_*`` and ``scan_in[1]`` directly, so both ends of
the path are lane ports, and the derivation gave the same flat hold margin
to both ends. The input end now assumes its data at least 0.20 ns after the
clock, while the output end promises only -0.25 ns, and the rebuilt lane
took the input's share out of its own hold delay. Flat hold on these paths
passes (+0.091 ns is the block's least hold slack). The ports are recorded
here and were not derived again. A later derivation should keep the two min
budgets of a lane-to-lane path summing to at most 0 ns, as the 0 ns of
release 1.0 did.

The hold cells behind the link inputs did not go away. The link inputs'
new minimums (0.06 to 0.09 ns) stand about 0.08 ns below what flat timing
reads, and the lane's repair keeps 0.1 ns of hold margin above the 0.05 ns
uncertainty, so it still puts one delay cell on each of the 60 link inputs.
Flat timing reads those paths at +0.124 ns less the cells' delay. The
repair margin was left as it is.

5 Release 1.2
-------------

Release 1.2 derives the two ends of each link between lanes from one split
of the link, from the timing report of release 1.1, and the lane's repair
keeps 0.03 ns of hold margin at its ports instead of 0.1 ns (Design Plan,
sections 13.4 and 13.5). On the rebuilt block (top-f17) every port is
within its budget, the band-to-lane paths hold 54 delay cells a lane
instead of 60, and eight link readings use up to 0.039 ns of the split's
0.15 ns allowance (``runs/clock-power.rst``, section 5).
