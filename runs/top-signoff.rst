..
   ============================================================================
   top-signoff.rst : the top's first sign-off readings and what they changed
   ============================================================================

Top Sign-off, Runs top-w1 to top-s5
===================================

1 The H-tree as Signal Wiring
-----------------------------

The H-tree is drawn as special nets, which the router leaves alone but which
no extraction annotates, so the spread at the lane taps read 0 ps from a
lumped load and was not a measurement. ``flow/harq/htree_wires.tcl`` now
writes each tree net again, shape for shape, as the net's signal wiring once
routing and repair are done, and the final stage runs on that database. On
the repaired top of run top-e1 (run top-w1) it encoded all six nets, the
extraction annotated them (each 432 um lane leaf 2.4 ohm and 0.073 pF of
the 0.080 pF drawn), the finishing stage and GDS ran clean, check_antennas
found nothing on the tree, and the lane taps read 0.607 ns each at the slow
corner and 0.256 ns at the fast one through the extracted wires.

2 First Sign-off Reading
------------------------

A sign-off run on top-w1 without DRC, LVS, the bench, gatesim and mutants
(run top-s2) took about five minutes and failed six groups. The table gives
what each showed and what changed.

=========== ============================================ ==========================================
Group       Reading on top-w1                            Change
=========== ============================================ ==========================================
routing     70 tree shapes off the 5 nm grid; one-cut    clock.tcl rounds every coordinate to the
            TopVia1 on the 2 um Metal5 lane pins         grid, lands through two cuts, and cuts
            (MINIMUMCUT 2); the landing inside the       the landing out of the obstruction
            grid's TopMetal1 obstruction over the lane
slack       -0.449 ns (TNS -1.974 ns) at the slow        flow/lib/extract_corners.tcl: one SPEF a
            corner, against +0.105 ns from the flow's    corner at 1.12 and 0.88 times the nominal
            nominal extraction                           capacitance, as sign-off takes them; the
                                                         repair stage reads each under its corner,
                                                         and our timing of top-w1 then read the
                                                         same -0.449 ns and -1.974 ns
electrical  one repair buffer at 310.8 fF (300 allowed)  the repair stage reads the corner RC
crossings   the top's ring stop had no [[crossing]]      listed as the lane's are
            entries (61 crossings)
equiv, rtl  the lanes' scan inputs, tied low in the RTL  compared at the RTL's value under
            and stitched by the flow, differ             scan_en = 0 ([[inserted]] hold)
=========== ============================================ ==========================================

The rest of top-s2 passed: size, structure, placement, macros, grid,
antenna, power (76.7 mW on the workload), static IR drop, corners,
parasitics, clocks, sdc, constraints, exceptions and levels. A second run
on top-w1 (run top-s3) passed gatesim (280 s) and LVS (550 s, the lanes as
black boxes). Its DRC ran 64 minutes without finishing two of its tables
(NWell rules and the LU.c latch-up rule) and was stopped.

3 Crossing Skew and the Band's Tree
-----------------------------------

Flat timing of top-w1 with the lane's own extraction passed setup and hold
in both modes at both corners (setup +0.105 ns, hold +0.053 ns at the fast
corner), but the skew on crossing paths between lane and band registers was
1.057 ns at the slow corner, against 0.7 ns: lane registers arrived at a
median of 1.97 ns and band registers at 2.66 ns. The band's tree took 16
levels of buffers at 100 um spacing from one tap across 3,440 um, and most
of its registers sit behind clock gates.

Three changes followed. The top's tree buffers stand 200 um apart (run
top-c5: band registers at 2.48 ns mean, 3.06 ns latest, against 2.90 and
3.56 ns in run top-c4). The band is balanced to the middle of the lane
view's minimum and maximum clock tree path instead of its maximum. And each
branch buffer of the H-tree is fed through a delay cell
(``sg13g2_dlygate4sd3_1``), which brings the lane taps from 0.61 to 1.35 ns
at the slow corner (run top-c6), so that lane registers come at 2.64 ns and
band registers at 2.59 ns after one balance buffer.

4 Rebuffer Chains
-----------------

Setup repair after the tree strung 34 rebuffer cells in series on the path
from ``rd_req_addr[0]`` into ``u_readout.busy[7]`` (3.1 ns of buffers, -0.545
ns at global route, run top-g5). ``flow/lib/rebuffer_chains.tcl`` removes
every rebuffer cell whose only load is another one; after the tree and
again in the repair stage, setup is repaired once more after it. Removing
the chain took the global-routed top from -0.43 to -0.23 ns on placement
parasitics, and the tree stage of run top-c6 ended at -0.016 ns. In the
repair stage the first try stopped with GRT-0703 (run top-f4): the
incremental router has no routes of its own on a routed database. The
chains are now removed before it starts and the joined nets reconnected
after. A test of that order on top-f4 (run top-e2) removed the 34 cells and
went through repair and routing to no router violation; it was stopped in
its antenna loop, once the same stage was running on run top-f5.

5 Rehearsal on the Delayed Taps
-------------------------------

Run top-f5 (the delayed taps, corner RC in repair) repaired to -0.058 ns
(TNS -0.072 ns) at the slow corner on sign-off's RC, on one path where an
``a221oi_1`` drove 0.071 pF at 1.44 ns of slew. A whole sign-off run on it
(run top-s4) showed four more faults, each mended before the final run:

- the delay cells' output nets carried the cells' names, which Verilog does
  not allow; yosys refused the final netlist in rtl, structure, equiv,
  crossings, power, IR and gatesim, and the SPEF mapped both names to one,
  so parasitics read the two nets as partial. htree_wires.tcl renames such a
  net (``htree_delay_east_out``).
- six tree buffers drove 16 to 32 registers of small gated nets, over
  Liberty's fanout of 8. clock_repair.tcl splits every tree buffer over 8
  loads into equal groups by position (14 buffers).
- a VSS stub's via stood 0.2 um from a delay cell's Metal2 connection, and a
  1.26 um TopMetal1 pad stood 0.05 um beyond the 2 um drop at each lane pin
  (min width 1.64 um). The stubs keep clear of drawn Metal2, and the pad is
  as wide as the drop.
- the repair stage holds every net to a slew of 1.0 ns and a fanout of 8 in
  its own session, so that weak drivers on long nets are buffered.

The router check also marked each cut of the two-cut landing on the lane
pins ("Minimum Cut", Metal5). The same marker stood on every cut of a one-,
two- and four-cut TopVia1 tried in a 40 um window around lane 2's pin, so it
does not depend on the cut count; ``scripts/pin_landing.tcl`` counts the
cuts instead, and the item stays open as a tool row. Of top-s4's other
checks, lock, design, size, placement, antenna, grid, macros, corners,
constraints, exceptions, clocks, sdc, bench, coverage, mutants and LVS
passed.

6 The End-to-End Run
--------------------

``make -j2 signoff`` ran from the lane's final database at commit 5bc2a33. It
wrote the lane's timing views afresh (one corner a session; they differ
from the earlier ones by 10 fs at most, because the lane's final database
had gained its antenna diodes after they were written), and built the top
from synthesis against them while the lane's sign-off run went beside it
(run lane-s6, SIGNOFF PASS harq_lane, 29 passed, the same figures as
lane-s5). The top's stages are runs top-c7 to top-f6.

======================== ============= ============= =============
Figure, top              tree (c7)     global (g7)   final (f6)
======================== ============= ============= =============
setup WNS slow (ns)      -0.016        +0.123        +0.031
hold WNS fast (ns)       +0.064        +0.101        +0.023
lane taps slow / fast    1.351 / 0.573 1.351 / 0.573 1.348 / 0.552
band mean / latest slow  2.591 / 3.172 2.502 / 2.990 2.483 / 2.955
router violations        n/a           n/a           0
======================== ============= ============= =============

The routed and final figures are on the extraction scaled to sign-off's
corner RC. The tree stage split six tree buffers with 14 new ones, added
one balance buffer at the band tap and removed 34 rebuffer cells; the repair
stage removed 8 more, sized up 10 cells, added 52 hold buffers and routed
2,059 nets again, with no router or antenna violation left.

The top's sign-off run in that make stopped itself only on its pending
rows: every check that had the old row "no whole sign-off run yet" passed
and was failed as "remove the row". The run was stopped, the rows brought up
to date (commit cf658ae), and the top's sign-off run repeated on the same
databases (run top-s5, ``--out build/signoff/harq_final``). The own checks
of the make ran to the end (section 7).

Run top-s5 passed lock, design, size, structure, placement, antenna,
crossings, grid, parasitics, equiv, rtl, electrical, slack (all 42 items),
corners, macros, constrained, clocks, exceptions, sdc, bench, coverage,
power, IR, gatesim, mutants and LVS. Routing stayed open under its tool row:
8 Minimum Cut markers, one on each cut of the four landings. The kit's deck
found the 14 Cnt.b at the west delay cell and nothing else, in 2 h 20 min
(its NWell and LU.c latch-up tables took over two hours each). The run ends
SIGNOFF FAIL on one item: record, since runs/signoff.csv has no row for the
top yet (the first whole top run was not made with ``--record``). Its
figures: 34,536 placed cells at 85.3%, 75.9 mW on the workload, static IR
drop 0.41% against 1%, setup +0.031 ns and hold +0.023 ns.

7 Own Checks on the Final Databases
-----------------------------------

The own checks ran in the make above on the final databases of run top-f6
and lane-f7, with the netlists and per-corner SPEF files of the sign-off
runs. ``pin_landing`` was added after the make and ran on the same top
database.

=============== ========================================================= ======
Check           Figure                                                    Result
=============== ========================================================= ======
xcheck          no control output unknown in 400 cycles after reset       pass
scan_shift      lane chains of 1,655 and 54 flops; top chains of 1,719    pass
                (four, a lane each), 1,717 (three) and 297 flops (ring),
                1,783 bits shifted through each
hold_share      lane 3.45%, top 1.95% of cell area (limit 10%)            pass
tm2_spacing     no TopMetal2 within 5 um of a wide line, both GDS         pass
clock_checks    tap spread 0 ps slow and fast (taps 1.400 and 0.594 ns);  pass
                insertion 3.414 ns slow, flat (limit 5.1 ns)
clock_checks    skew through the hierarchy 1.238 ns slow (limit 0.7),     fail
                0.566 ns fast
flat_timing     setup +0.031 ns slow, hold +0.023 ns fast, both modes     pass
final_floorplan both levels to the floorplan and scan targets             pass
pin_landing     two TopVia1 cuts onto each lane clock pin                 pass
=============== ========================================================= ======

The clock-path slew is not limited in the SDC, so the clock checks note it
(worst 200 ps slow at a band leaf buffer) and do not judge it; sign-off's
clocks check holds it at the typical corner and passed.

The skew through the hierarchy is missed. Its worst path runs from
``u_lane3/u_readout.rs_valid`` into the clock gate of
``u_readout.g_group[2]``: the band's clock gates take their clock at 1.85
to 1.97 ns (slow), the band's registers at 2.25 to 2.87 ns (10th to 90th
percentile) and the lanes' registers at about 2.2 to 3.2 ns. Before the
delay cells (run top-w1) the worst path ran the other way, from an early
lane register into a late band register, at 1.057 ns. The band's own
spread between its clock gates and the registers behind them is the cause;
moving the lanes as a whole cannot close it. Balancing the band's gated and
ungated branches, or feeding the band from more than one tap, is the next
step.
