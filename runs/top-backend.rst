..
   ============================================================================
   top-backend.rst : H-tree, routing and the routed setup miss of the top
   ============================================================================

Top Back End, Runs top-s1 to top-f2
===================================

1 H-tree
--------

The H-tree is drawn by ``flow/harq/clock.tcl`` from the clock pin to five taps
of 2,647.38 um each: one on each lane's Metal5 clock pin and one for the
band. Its nets are special nets with drawn wires and via stacks, so the
router leaves them alone. Two routes stopped on the tree (runs after top-g1):
the lanes' new abstract had no TopMetal1 cover, so a VSS strap of the top's
grid crossed a lane and touched lane 1's leaf at its pin, and then the
branch buffers' 3 um TopVia2 pads stood 0.96 um from a strap. The grid now
draws a TopMetal1 obstruction over each lane, and the tree wires and pads
are 2 um wide with the output finger and jog chosen by a search, which left
TopMetal2 at least 2.85 um and TopMetal1 at least 1.70 um from other metal.
The kit's deck found no violation in its metal, via and top-metal tables on
the top GDS of runs top-f1 and top-f2 (TM2.bR among them). Its FEOL, density
and antenna tables were not run.

2 Balance and Timing
--------------------

With the views of the routed lane, the band's registers first arrived 0.4 ns
before the lanes' (2.527 against 2.934 ns at the slow corner, run top-f1),
and the routed top missed setup by 0.091 ns. Run top-c3 added two buffers at
the band tap and a setup margin of 0.1 ns in repair, which brought the band
to 2.865 ns and the global-route slack to +0.172 ns (top-g3). After detailed
routing and the flow's extraction the slack fell to -0.300 ns (top-f2).

3 Paths of top-f2
-----------------

The five failing endpoints share one cause: weak drivers (``nor2_1``,
``o21ai_1``, ``buf_1``) on nets that came out longer after detailed routing,
on paths from ``u_ring_ctrl.u_stop.reg_addr[2]`` into
``u_desc_table.reg_rdata`` and into ``u_desc_table.field_s[4]``. The launch
clock also arrives 0.27 ns after the capture clock on these paths. The lane's
answer to the same effect, a repair stage on extracted parasitics that
reroutes only the touched nets, has not yet been applied to the top.

4 Before and After
------------------

======== ========= ========= ========= ========== ========================
Run      Setup ns  TNS ns    Hold ns   Overflow   Change
======== ========= ========= ========= ========== ========================
top-s1   -0.376    -3.003    +0.286    n/a        scan stitched, placed
top-g2   +0.020    0.00      +0.292    0          tree, 2 um wires
top-f1   -0.091    -0.091    +0.191    0          routed, old balance
top-g3   +0.172    0.00      +0.292    0          band tap balanced
top-f2   -0.300    -1.130    +0.202    0          routed
======== ========= ========= ========= ========== ========================

5 Not Checked
-------------

The spread at the four lane taps reads 0 ps at every stage, because the timer
sees the special tree nets only as a lumped capacitance from
``flow/harq/htree_loads.tcl``, so the real spread is not measured. The
flow's extraction gives one SPEF for both corners. Flat timing through the
lanes, LVS, the kit's FEOL, density and antenna tables, and the whole
sign-off run were not run on the top. The tree's channel buffers sit off the
rows, fixed in place and joined to the grid by drawn stubs, which LVS has not
yet checked.

6 Repair Stage
--------------

A repair stage on extracted parasitics (``flow/harq/eco.tcl``), in the manner
of the lane's, was added between routing and the final stage. It extracts the
routed top in a session of its own, repairs slew, capacitance, setup and hold
with the H-tree's special nets and cells and the lanes held untouched,
legalises only new and resized cells, reroutes only the nets whose pins
changed, and repairs antennas with another route until none is left. On the
routed database of run top-f2 (run top-e1) it added 33 buffers, mostly on the
lanes' ``rs_data`` outputs, sized up three drivers on the ``reg_addr`` paths,
added 34 hold buffers and routed 138 nets again. A first round left 31
antenna violations between the lane pins and the new buffers, which the
antenna loop then cleared with 35 diodes.

======================= ============= ==============
Figure                  top-f2        top-e1
======================= ============= ==============
setup WNS / TNS, slow   -0.300/-1.130 +0.105/0.000
hold WNS, slow / fast   +0.202/+0.045 +0.302/+0.099
router violations       0             0
antenna violations      0             0
======================= ============= ==============

The stage took 22.5 minutes on four threads. It has not yet run on top-f3,
the top rebuilt against the rebuilt lane, and the final stage, GDS and
sign-off were not run from its result.
