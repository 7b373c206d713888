..
   ============================================================================
   lane-backend.rst : clock tree, routing and repair of the lane
   ============================================================================

Lane Back End, Runs lane-c1 to lane-f5
======================================

1 Routes over the Macro Column
------------------------------

The first global routes of the lane (runs lane-g1 and lane-g2) failed with an
overflow of 4,514 and then 3,538. The four SRAMs block Metal2 and Metal4 over
their full width, and 74 nets between the port band and the shared channel
were routed straight across the column. The global router prefers overflow
over a macro to a detour far outside a net's bounding box, so capacity was
never the limit: the strip east of the column has about 280 free vertical
tracks beside M0 and carried 141 nets. Blocking the strip to cells and
placing a buffer at each mouth of the strip for every net that crosses
between channels (``flow/harq_lane/strip.tcl``) brought the overflow to 0.

2 Strip Buffers and Slack
-------------------------

With one buffer at the far mouth (run lane-r1) the routed lane missed setup by
0.607 ns at the slow corner. The original drivers reached the far mouth over
the whole column, for example ``u_readout.read_row[1]`` through an inverter
driving 0.21 pF at 1.4 ns slew into ``B_ADDR[4]`` of M3. The strip buffer was
moved to the driver's mouth (lane-g3), and later a buffer was placed at both
mouths (lane-f4).

3 Repair on Extracted Parasitics
--------------------------------

The flow's global-route estimate read the SRAM input hold about 0.29 ns better
than extraction, so the first routed database missed hold at ``A_BM`` of M3 by
0.192 ns. A repair stage (``flow/harq_lane/eco.tcl``) now extracts the routed
lane in a session of its own, repairs setup, hold, slew and capacitance
against those parasitics, and reroutes only the touched nets. Extraction in
the same session as the router had stopped the router with DRT-1010, because
extraction drops the router's patches. A further run (lane-f5) released the
resized cells for legalisation, since holding them in place had left six
shorts where a grown cell overlapped its neighbour.

4 Before and After
------------------

The routed figures are from the flow's extraction, in functional mode, by
``flow/lib/routed_timing.tcl``.

============================== ============== ============== ==============
Figure                         lane-r1 07:07  lane-f3 08:35  lane-f5 09:17
============================== ============== ============== ==============
setup WNS slow / fast (ns)     -0.607/+2.442  +0.071/+2.586  +0.304/+2.337
hold WNS slow / fast (ns)      +0.068/+0.034  +0.234/+0.053  +0.303/+0.088
router violations / antennas   0 / 1          0 / 0          0 / 0
cells / cell area (um2)        11,574/219,727 11,585/224,245 11,658/226,706
hold cells / share of area     677 / 5.03%    891 / 6.48%    690 / 4.96%
============================== ============== ============== ==============

The SRAM clock pins arrive at 0.81 to 1.70 ns at the slow corner with 0.067
to 0.075 ns of slew, and their DOUT registers 0.66 to 0.74 ns later. The
clock latency of the lane's registers is 0.74 to 2.56 ns.

5 Sign-off on the Routed Lane
-----------------------------

The whole sign-off run on the lane-f5 database (run lane-s2) passes lock,
design, bench, coverage, mutants, size, equivalence, RTL comparison,
structure, crossings, placement, macros, grid, routing, antennas, power
(12.4 mW on the workload), static IR drop (0.10% on VDD against 2%), DRC,
LVS, corners, parasitics, slack, electrical, constraints and exceptions. Its
sign-off extraction reads setup +0.057 ns and hold +0.084 ns. Three items stay
open:

- clocks: one clock pin (``g_macro[0].u_rmw.write_mask[0]``) at 160.2 ps slew
  at the typical corner against 150 ps, at the end of a branch that a strip
  buffer drives about 650 um west into the port band. Placing that buffer at
  its loads' centre was not tried. A try with ``repair_clock_nets`` lost
  0.66 ns of hold and was discarded.
- gatesim: the corners run fails from random start seed 2, on the RTL as on
  both netlists, so it is not a layout fault.
- record: no recorded run yet.

6 Rebuild after the Reset Fix
-----------------------------

The reset fix of the RTL freeze commit changed the lane's saturation counter,
so the lane was rebuilt from synthesis from committed files (run lane-f6,
12 minutes on 6 threads to GDS). Its sign-off run (lane-s3) passed the gate
simulation and the clock checks, with every clock pin inside 150 ps at the
typical corner, and failed one antenna:

::

   fail nets: 1 nets break an antenna rule: g_macro[0].u_rmw.clear_busy on
   Metal2 at hold4636/A (ratio 710.36, at most 200.00)

The repair stage had rerouted the nets around a new hold cell without the
flow's antenna loop. The stage now repairs antennas and routes again until
none is left, and run lane-f7 has no antenna violation with unchanged slack.

============================== ============== ==============
Figure                         lane-f6        lane-f7
============================== ============== ==============
setup WNS slow / fast (ns)     +0.666/+2.774  +0.666/+2.774
hold WNS slow / fast (ns)      +0.226/+0.102  +0.226/+0.102
router violations / antennas   0 / 1          0 / 0
============================== ============== ==============

The whole sign-off run on lane-f7 with ``--record`` (run lane-s4) passed
every check but its stale record row, and wrote ``runs/signoff.csv``. With
that row removed, the next whole run (lane-s5) ended ``SIGNOFF PASS
harq_lane: 29 passed``, with setup +0.257 ns at the slow corner, hold
+0.001 ns at the fast corner, clock-pin slew 145.6 ps at the typical corner,
static IR drop 0.069% and 12.3 mW on the workload. The hold slack of 1 ps is
the smallest margin of the lane and leaves nothing for flat timing.
