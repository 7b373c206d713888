=========================
Dessau-HARQ Release Notes
=========================

Dessau-HARQ is the block ``harq`` with four instances of the hardened lane
``harq_lane``, built by the flow from the committed files and signed off at
both levels by the project's sign-off command. Each release below names its
commit, the runs that sign it off, its hand-off views and what is left open.


1 Release 1.4
=============

Release 1.4 is the commit that adds this section. It repairs two faults
that release 1.3's own repairs brought in, and it takes a first attempt of
three at the short-subpacket rate into the build, and lays both levels out
again. A first beat that waits for its clear while its tag is committed
again with first = 1 now gets both clears, and a core reset changes
``rd_resp_data`` and ``done_tag`` only with a strobe. The last beat of a
subpacket carries its fence, so short subpackets back to back in an idle
block run at 4 LLRs per cycle. Short subpackets behind a long one still run
below 3 and stay open after three attempts (section 1.3). The testbench
gains the tests ``clear_renewed``, ``clear_running`` and
``reset_response``.

1.1 Changes
-----------

The following changes lead from release 1.3 to release 1.4.

* A clear request that meets the pending clear of a tag whose first beat
  waits holding the earlier commit's values is parked in a slot of its own
  and runs after that clear (Interface, section 8).
* The response data gates and the ``done_tag`` load take the port reset, so
  neither changes without its strobe (Interface, sections 1, 2.3 and 11.1;
  Specification, section 13.3).
* The last beat carries its subpacket's fence through the crossbar and the
  lane links, and the generator reads a beat's descriptor as the beat is
  taken (Interface, sections 2.1 and 13.2; Specification, sections 7 and
  14).
* The commit check reads the entry once, and the generator selects one
  clear-busy flag, which keeps the top logic at 22,439 cells at the size
  check, against 22,500.
* The top's ECO repairs setup in functional mode, and a new stage sizes the
  last violations in functional mode on the ECO's database.
* The lane's timing views under ``views/harq_lane/`` follow the rebuilt
  lane; its abstract is unchanged.

1.2 Build and Sign-Off Runs
---------------------------

``make build/harq/final.odb`` built both levels in one clone with an empty
home folder from the RTL of commit fcdfcdd: the lane (lane-f18) and the top
(top-f20). The top's ECO ended at -0.056 ns, and two flow changes followed,
each run on the routed database with the stages before it unchanged: the
ECO's setup repair in functional mode (top-f21, commit 9e951af, -0.129 ns)
and a fix stage that sizes the ECO's database in functional mode (top-f22,
commit 02f33aa, +0.118 ns). The lane's timing views were committed from
lane-f18 and equal those that ``make handoff`` writes from it, and
``views/manifest.txt`` lists the hand-off views that ``make handoff`` wrote
from a clean checkout of commit 1b41b07. The runs that judge the databases
were made in the same clone and are given in the following table.

=========  =========  =========================================  ===============================
Run        Level      Command                                    Verdict
=========  =========  =========================================  ===============================
lane-s18   harq_lane  ``signoff run --record``, commit fcdfcdd   SIGNOFF PASS, 28 passed, record
                                                                 written
lane-r5    harq_lane  ``signoff run --release``, commit          SIGNOFF PASS, 29 passed; the
                      06f1a68                                    testbench changed while it ran
lane-r6    harq_lane  ``signoff run --release``                  SIGNOFF PASS, 29 passed, record
                                                                 check passed
top-s20    harq       ``signoff run --record --only`` the        SIGNOFF PARTIAL, 14 passed,
                      checks that give recorded figures          record written
top-r6     harq       ``signoff run --release``                  SIGNOFF PASS, 31 passed, record
                                                                 check passed
=========  =========  =========================================  ===============================

Run top-r6 judges the kit's main DRC deck, since at a release of over 10,000
cells its DRC leaves out the kit's extra rules, and it reads the lanes as
black boxes whose own run passed DRC. The top's DRC with the extra rules was
not run on top-f22.

The own checks on top-f22 and lane-f18 with the extraction of top-s20 and
lane-s18 (``make own_checks``) pass but flat timing: the four-state reset
check, scan shift of the 2 lane chains (1,719 bits) and the 8 block chains
(1,783 bits), hold cells (2.32% of the lane's cell area, 0.28% of the top's),
TM2.bR, the clock checks in both modes at both corners (tap spread 0 ps,
skew through the hierarchy 0.617 ns slow and 0.252 ns fast, insertion
2.630 ns), the floorplan and scan targets, and the landing on the lane clock
pins. Flat timing reads -0.028 ns in ``func`` at the slow corner on one
scan input path (section 1.3). ``make timing_report`` fails its checks of
the lane budgets and of the links between lanes, and ``tests/rates/run.sh``
fails (section 1.3).

The main figures of release 1.4 are given in the following table, next to
those of release 1.3.

====================================  ======================  ======================
Figure                                Release 1.3             Release 1.4
====================================  ======================  ======================
top setup, slow corner                +0.171 ns (top-s18)     +0.118 ns (top-s20)
top hold, fast corner                 +0.091 ns (top-s18)     +0.078 ns (top-s20)
lane setup and hold                   +0.230, +0.048 ns       +0.342, +0.057 ns
                                      (lane-s17)              (lane-s18)
flat setup and hold, both modes       +0.171, +0.091 ns       -0.028, +0.075 ns
skew through the hierarchy, slow      0.676 ns                0.617 ns
insertion delay, flat, slow           2.642 ns                2.630 ns
lane insertion from its first buffer  1.863 ns                1.934 ns
lane registers' spread, slow          0.157 ns                0.385 ns
hold cells, lane and top              2.32%, 0.28%            2.32%, 0.28%
clock network, block                  21.72 mW                22.43 mW
clock network, lane and top           2.78, 10.60 mW          2.91, 10.78 mW
power on the workload, block          64.05 mW (top-s19)      64.93 mW (top-s20)
top logic cells at the size check     22,023                  22,439
top cell area                         633,489 um2             633,621 um2
static IR drop, top and lane          0.44%, 0.044%           0.44%, 0.034%
clock-pin slew, typical, top and      116.5, 81.9 ps          110.6, 100.3 ps
lane
====================================  ======================  ======================

The clock figures come from the Clock Report, made from top-f22 and lane-f18
with the extraction and power of top-s20 and lane-s18.

1.3 Open Items
--------------

* Short subpackets behind a long one run below 3 LLRs per cycle: 1.33 for a
  one-beat subpacket with full-rate reads and 2.00 for a three-beat one
  without reads (pending row ``short_rates``; Specification, section 14;
  ``runs/repairs-1.3.rst``). Three attempts missed, and
  ``tests/rates/run.sh`` fails on them.
* ``make timing_report`` fails its checks of the lane budgets and of the
  links between lanes (pending rows ``port_budgets`` and ``port_links``);
  the budgets were not derived again.
* The top's DRC with the kit's extra rules was not run on top-f22; the
  kit's main deck is judged by top-r6.
* Flat timing of both levels reads -0.028 ns in ``func`` at the slow
  corner from ``scan_in[3]`` to the scan data pin of lane 3's core reset
  register (pending row ``flat_timing``). An ECO that sizes the two wire
  buffers on that net was not run.
* The lane's registers spread 0.385 ns below the block's clock pin, over
  the plan's 0.2 ns (pending row ``lane_sink_spread``), and its insertion
  from its first buffer is 1.934 ns (pending row ``lane_insertion``).


2 Release 1.3
=============

Release 1.3 is commit ``2f89c37``. It repairs three faults of release 1.2
in the RTL and lays both levels out again: a first beat that waits for its
clear or its start state keeps the entry it arrived with, and a clear is
not picked while its tag's subpacket starts; the core reset enters the
lanes and the top logic at a ``clk`` edge, so the SRAM macros' inputs change
only at edges; and the top logic is smaller by about 420 cells. Short
subpackets still run below 3 LLRs per cycle and stay open (section 2.3).
The testbench gains a check of the macros' input timing in the SRAM model
and the tests ``waiting_first``, ``waiting_start`` and ``reset_traffic``;
``short_rates`` runs on its own through ``tests/rates/run.sh`` and fails.

2.1 Changes
-----------

The following changes lead from release 1.2 to release 1.3.

* A first beat keeps the lookup of its first beat while it waits for its
  clear or its start state, and its start state comes from the computation
  that used its own N and s (Interface, sections 3 and 8).
* The clear pick leaves out the tag of a starting subpacket, and a clear
  request counts as busy from its first cycle.
* The core reset of the lanes and of the top logic is sampled by its last
  synchronizer stage, so it asserts at a ``clk`` edge. The flops that reach
  the macro pins through gates alone take the reset at D, and the four
  handshake outputs are held low from the fall of ``rst_n`` (Interface,
  section 11.1; Specification, section 8).
* The start engine and the address walker load their one-step registers
  through clock gates, compare the pruning rows' common bits once and shift
  column and reversed row together. The top logic counts 22,023 cells at
  the size check, against 22,500 (Specification, section 1).
* The Interface closes the gaps of section 2.1 (stall causes, fence hold),
  section 6 (start of a subpacket, the lead), sections 2.2 and 10 (STATUS,
  ``DESC_CTRL``), section 9.2 (frame edge) and section 11.2, and the
  hand-off notes refer to section 10 for the lane's budgets.
* The lane's timing views under ``views/harq_lane/`` follow the rebuilt
  lane; its abstract is unchanged.

2.2 Build and Sign-Off Runs
---------------------------

``make build/harq/final.odb`` built both levels in one clone of commit
25e2cdf with an empty home folder: the lane (lane-f17) and the top (top-f19).
The later commits change the testbench, the lane's committed views and the
documents, and no input of the flow. The lane's timing views were committed
from lane-f17 and equal those that ``make handoff`` writes from it. The runs
that judge the databases were made in the same clone at commit deff732 and
are given in the following table.

=========  =========  =========================================  ===============================
Run        Level      Command                                    Verdict
=========  =========  =========================================  ===============================
lane-s17   harq_lane  ``signoff run --record``                   SIGNOFF PASS, 28 passed, record
                                                                 written
top-s18    harq       ``signoff run --record --only`` every      SIGNOFF FAIL, 27 passed; LVS and
                      check but DRC                              levels failed, DRC not run
top-s19    harq       ``signoff run --record --only power``      power 64.05 mW with the lanes,
                                                                 record written
lane-r4    harq_lane  ``signoff run --release``                  SIGNOFF PASS, 29 passed
top-r4     harq       ``signoff run --release``                  stopped with top-s18's cause
top-r5     harq       ``signoff run --release``                  SIGNOFF PASS, 31 passed, record
                                                                 check passed
=========  =========  =========================================  ===============================

Run top-s18 started while lane-s17 was still running. Its LVS found no
finished run of the lane to show the lane clean, its check of the levels
found no run of the lane's own on that GDS, and its power counted the lanes
as zero. Every other check passed, with the figures that the record holds.
Run top-s19 measured the block's power once the lane's run had ended, and
top-r5 repeats every check. The top's DRC with the kit's extra rules, which
took 14,216 s on release 1.2, was not run on top-f19.

Every own check passes on top-f19 and lane-f17 with the extraction of
top-s18 and lane-s17 (``make own_checks``): the four-state reset check, scan
shift of the 2 lane chains (1,719 bits) and the 8 block chains (1,783 bits),
hold cells (2.32% of the lane's cell area, 0.28% of the top's), TM2.bR, the
clock checks in both modes at both corners (tap spread 0 ps, skew through
the hierarchy 0.676 ns slow and 0.288 ns fast, insertion 2.642 ns), flat
timing (setup +0.171 ns, hold +0.091 ns), the floorplan and scan targets,
and the landing on the lane clock pins. ``make timing_report`` fails its
checks of the lane budgets and of the links between lanes (section 2.3).
``tests/rates/run.sh`` fails (section 2.3).

The main figures of release 1.3 are given in the following table, next to
those of release 1.2.

====================================  ======================  ======================
Figure                                Release 1.2             Release 1.3
====================================  ======================  ======================
top setup, slow corner                +0.360 ns (top-s15)     +0.171 ns (top-s18)
top hold, fast corner                 +0.091 ns (top-s15)     +0.091 ns (top-s18)
lane setup and hold                   +0.244, +0.056 ns       +0.230, +0.048 ns
                                      (lane-s15)              (lane-s17)
flat setup and hold, both modes       +0.253, +0.091 ns       +0.171, +0.091 ns
skew through the hierarchy, slow      0.630 ns                0.676 ns
insertion delay, flat, slow           2.608 ns                2.642 ns
lane insertion from its first buffer  1.903 ns                1.863 ns
lane registers' spread, slow          0.342 ns                0.157 ns
hold cells, lane and top              2.25%, 0.46%            2.32%, 0.28%
clock network, block                  22.54 mW                21.72 mW
clock network, lane and top           2.75, 11.54 mW          2.78, 10.60 mW
power on the workload, block          65.02 mW (top-s15)      64.05 mW (top-s19)
top logic cells at the size check     22,300                  22,023
top cell area                         635,742 um2             633,489 um2
static IR drop, top and lane          0.44%, 0.036%           0.44%, 0.044%
clock-pin slew, typical, top and      114.9, 87.4 ps          116.5, 81.9 ps
lane
====================================  ======================  ======================

The clock figures come from the Clock Report, made from top-f19 and lane-f17
with the extraction of top-s18 and lane-s17 and the block's power of top-s19.

2.3 Open Items
--------------

* Short subpackets run below 3 LLRs per cycle: 1.00 for a one-beat
  subpacket behind a long one with full-rate reads, 2.00 and 2.67 for one-
  and two-beat subpackets back to back in an idle block (pending row
  ``short_rates``; Specification, section 14; ``runs/repairs.rst``).
  ``tests/rates/run.sh`` fails on them.
* ``make timing_report`` fails two of its checks (pending rows
  ``port_budgets`` and ``port_links``): 14 of 1,920 port readings lie
  outside the lane's budgets, rst_n of lanes 2 and 3 because it now meets a
  D pin in the lane, and 9 sums of lane-to-lane links fall short by up to
  0.101 ns. Flat timing holds every such path, and the budgets were not
  derived again, which needs a rebuild of both levels.
* The top's DRC with the kit's extra rules was not run on top-f19; the
  kit's main deck is judged by top-r5.
* The lane's insertion is 1.863 ns from its first buffer at the slow corner,
  not the 1.2 ns aimed at (pending row ``lane_insertion``). The skew through
  the hierarchy is 0.676 ns slow, within its 0.7 ns limit.
* The lane outline (pending row ``lane_outline``) and the items of release
  1.1 below stand.


3 Release 1.2
=============

Release 1.2 is commit ``a155dbd``. It recovers power in the block's clock
network at both levels, derives the lane's budgets on the links between
lanes from one split of each link, and counts the lane's hold margin once at
its ports. The RTL and the testbench are those of release 1.1 and commit
``6fe4393``; the testbench and the test vectors are locked for this release.
Its release runs lane-r3 and top-r3 (``signoff run --release``) end SIGNOFF
PASS harq_lane and SIGNOFF PASS harq on the databases of one
``make -j2 signoff`` from a clean checkout of the release commit, whose lane run
lane-s16 ends SIGNOFF PASS harq_lane. That make's top run top-s17 passed
every check but DRC and was still in the kit's extra rules when this was
written, so the make had not ended (sections 2.2 and 2.3).

3.1 Changes
-----------

The following changes lead from release 1.1 to release 1.2.

* The tree builder takes ``buf_4`` leaves at both levels, ``buf_8`` above
  them in the lane and ``buf_8`` or ``buf_16`` in the band, where it had
  taken ``buf_16`` everywhere. Gate clusters are cut after whole clusters
  of eight and may span 250 um (Design Plan, section 10.1).
* The lane's registers are held to at least 1.88 ns below its pin at the
  tree stage, so that the band's registers, which can only be delayed,
  reach them.
* A gate clone never shares a point with another, and the tree stage of
  both levels stops on an open clock pin (Design Review, item 29).
* The lane's budgets on each link between two lanes come from one split of
  the link, and the lane's hold repair keeps 0.03 ns at its ports over min
  budgets that carry their own margin (Design Plan, sections 13.4 and 13.5;
  Design Review, items 27 and 28).
* The sign-off configurations hold ``clock_power_mw`` to 4.5 mW for a lane
  and 14 mW for the top, and the clock report checks the block's sum
  against 32 mW and compares it with release 1.1 by role.
* The lane's timing views under ``views/harq_lane/`` follow the rebuilt
  lane; its abstract is unchanged.
* ``signoff/pending`` gains three rows of the project's own for what the
  release misses: ``port_links``, ``lane_insertion`` and
  ``lane_sink_spread`` (section 3.3).

3.2 Build and Sign-Off Runs
---------------------------

``make build/harq/final.odb`` built both levels in one development clone
(runs lane-f15 and top-f17, ``runs/clock-power.rst``). The lane's whole
sign-off run lane-s15 was made with ``--record``. The top's whole run
top-s14, with ``--record``, passed every other check but was still in DRC
with the kit's extra rules when the session that ran it ended, and wrote no
report. Run top-s15 then took the same databases through every check but
DRC with ``--record``, which writes the figures of the checks it runs; the
release commit holds the figures of lane-s15 and top-s15. Run top-s16, a
whole run with ``--record`` on the same databases started after the release
commit, ends SIGNOFF PASS harq with 31 passed (DRC with the kit's extra
rules 14,216 s) and wrote the same figures.

``make -j2 signoff``, without ``--record``, was started at 21:59 on 12-26 in
a clean clone of the release commit with an empty home folder. It built the
lane (lane-f16) and the top (top-f18) equal to lane-f15 and top-f17: the
databases byte for byte, the GDS files record for record but for their time
stamps, the SPEF files but for their date lines, and the lane's abstract and
timing views byte for byte. Its hand-off manifest names the release commit
with no uncommitted change (``views/manifest.txt``). The lane's run lane-s16
ends SIGNOFF PASS harq_lane with 30 passed, its record check holding the
figures of lane-s15. The top's run top-s17 passed every other check within
14 minutes; its DRC with the kit's extra rules (a front-end table and the
latch-up rules LU.c and LU.c1, each a single-thread KLayout run over the
flat top GDS) was still running at 02:22 on 12-27, three hours into the DRC,
when this was written, so the make had neither ended nor run its own checks.
The own checks ran with ``make own_checks`` in the same clone, on its
databases and on the netlists and extraction of lane-s16 and top-s17. The
release runs lane-r3 and top-r3 ran on the same databases, each in its own
output folder, while the make's top run was in DRC; at a release of over
10,000 cells sign-off leaves out the kit's extra rules, and top-r3's DRC
passed the kit's main rules on the same GDS. The runs are given in the
following table.

=========  =========  =========================================  ===============================
Run        Level      Command                                    Verdict
=========  =========  =========================================  ===============================
lane-s15   harq_lane  ``signoff run --record`` on lane-f15       SIGNOFF PASS, 29 passed, record
                      (commit 34306e4)                           written
top-s14    harq       ``signoff run --record`` on top-f17        every check but DRC passed;
                      (commit 9a0dc27)                           stopped in DRC, no report
top-s15    harq       ``signoff run --record --only`` every      SIGNOFF PARTIAL, 30 passed, DRC
                      check but DRC, on top-f17 (6d5a86d)        not run, record written
top-s16    harq       ``signoff run --record`` on top-f17        SIGNOFF PASS, 31 passed, record
                      (6d5a86d)                                  written, figures unchanged
lane-s16   harq_lane  ``make -j2 signoff`` on a155dbd            SIGNOFF PASS, 30 passed, record
                                                                 check passed
top-s17    harq       ``make -j2 signoff`` on a155dbd            every check but DRC passed; DRC
                                                                 extra rules still running
lane-r3    harq_lane  ``signoff run --release``                  SIGNOFF PASS, 30 passed
top-r3     harq       ``signoff run --release``                  SIGNOFF PASS, 32 passed, record
                                                                 check passed
=========  =========  =========================================  ===============================

Every own check passes on the release databases (``make own_checks`` on
lane-f16 and top-f18, with the netlists and extraction of lane-s16 and
top-s17): the four-state reset check, scan shift of the 2 lane chains
(1,719 bits) and the 8 block chains (1,783 bits), hold cells (2.25% of the
lane's cell area, 0.46% of the top's), TM2.bR, the clock checks in both
modes at both corners (tap spread 0 ps, skew through the hierarchy 0.630 ns
slow and 0.256 ns fast, insertion 2.608 ns), flat timing (setup +0.253 ns,
hold +0.091 ns), the floorplan and scan targets, and the landing on the
lane clock pins. ``make timing_report`` fails its link check on eight
readings (section 3.3).

The main figures of release 1.2 are given in the following table, next to
those of release 1.1.

====================================  ======================  ======================
Figure                                Release 1.1             Release 1.2
====================================  ======================  ======================
top setup, slow corner                +0.126 ns (top-s12)     +0.360 ns (top-s15)
top hold, fast corner                 +0.091 ns (top-s12)     +0.091 ns (top-s15)
lane setup and hold                   +0.291, +0.081 ns       +0.244, +0.056 ns
                                      (lane-s14)              (lane-s15)
flat setup and hold, both modes       +0.153, +0.091 ns       +0.253, +0.091 ns
                                      (top-f15)               (top-f17)
skew through the hierarchy, slow      0.489 ns (top-f15)      0.630 ns (top-f17)
insertion delay, flat, slow           2.510 ns (top-f14)      2.608 ns (top-f17)
lane insertion from its first buffer  1.718 ns                1.903 ns
band mean after the lanes, slow       0.067 ns                -0.039 ns
hold cells, lane and top              2.03%, 0.30%            2.25%, 0.46%
clock network, block                  49.35 mW                22.54 mW
clock network, lane and top           7.29, 20.20 mW          2.75, 11.54 mW
power on the workload                 92.24 mW (top-s12)      65.02 mW (top-s15)
top cell area                         684,785 um2             635,742 um2
static IR drop, top and lane          0.44%, 0.043%           0.44%, 0.036%
clock-pin slew, typical, top and      69.9, 53.9 ps           114.9, 87.4 ps
lane                                  (top-s12, lane-s14)     (top-s15, lane-s15)
====================================  ======================  ======================

The clock figures come from the Clock Report (sections 3.2, 6 and 7), made
from top-f17 and lane-f15 with the extraction and power of top-s15 and
lane-s15.

3.3 Open Items
--------------

* ``make timing_report`` fails its link check (pending row
  ``port_links``): on eight readings, four links in both modes, the two
  ends of a link between lanes use up to 0.039 ns of the 0.15 ns allowed
  for the neighbouring lanes' ring-clock offset and OCV, since the rebuilt
  block's wires are up to 0.039 ns longer than those of release 1.1. Every
  port is within its budget, each sum covers the period and the wire, and
  flat timing holds the links; the budgets were not derived again, which
  needs a rebuild of both levels (Timing Report, section 5).
* The lane's insertion is 1.903 ns from its first buffer at the slow
  corner, not the 1.2 ns aimed at (pending row ``lane_insertion``; Design
  Plan, section 10.1). The band follows it to within 0.039 ns.
* The skew through the hierarchy rose from 0.489 to 0.630 ns at the slow
  corner, within its 0.7 ns limit, and the lane's registers spread over
  0.342 ns below its pin against the plan's 0.2 ns (0.226 ns in release
  1.1; pending row ``lane_sink_spread``).
* The lane outline (pending row ``lane_outline``) and the other items of
  release 1.1 below stand.
* The uninterrupted ``make -j2 signoff`` of the release commit had not
  ended when this was written: its top run top-s17 had passed every check
  but DRC and was still in the kit's extra rules, so its verdict and the
  make's own step of own checks are not recorded. The whole run top-s16,
  with ``--record``, on the equal development databases ends SIGNOFF PASS
  harq with 31 passed; its DRC, with the extra rules, took 14,216 s.

4 Release 1.1
=============

Release 1.1 is commit ``7714f2a``. The RTL is that of release 1.0. The
lane's port budgets are taken from flat timing of the release 1.0 databases
(Design Plan, section 13.4), both levels are rebuilt against them, and the
top's ECO stage gains a sizing pass.

4.1 Changes
-----------

The following changes lead from release 1.0 to release 1.1.

* Each lane port group takes its budget from flat timing of release 1.0,
  its worst figure over the four lanes plus 0.30 ns on the max delay and
  less 0.07 ns on the min delay. ``scripts/port_budgets.py`` writes them
  into ``constraints/harq_lane.budgets.sdc``, which both lane SDCs source,
  and into the lane's sign-off configuration (``doc/timing.rst``,
  section 5).
* The top's ECO stage resizes cells on a second extraction after its
  repair, since the repair buffers nets that have no wires yet (Design
  Review, item 23).
* The lane's clock report names its database relative to the working
  folder, so a clone with a copied build rebuilds nothing.
* The lane's views under ``views/harq_lane/`` follow the rebuilt lane.

Commit ``6fe4393``, after the release commit, adds two testbench cases
(``runs/bench-mutants.rst``, sections 5 to 8). It changes no input of a
flow stage. Its testbench was run at both levels by the sign-off groups
design, bench, coverage and mutants of ``make ci`` on a clean checkout of
that commit, which passed (mutants caught: top 28 of 30 and 17 of 20, lane
27 of 30 and 19 of 20), and not by a whole sign-off run.


4.2 Build and Sign-Off Runs
---------------------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran once, without a stop, in a
clean clone of commit ``7714f2a`` with an empty home folder, and took 4 h 7
min on 15 cores. It built both levels (runs lane-f14 and top-f15), ran both
sign-off runs with ``--record`` and the own checks, and exited with status
0. The release runs were made with ``signoff run --release`` on the same
databases, each in its own output folder. The runs are given in the
following table.

=========  =========  =========================================  ===============================
Run        Level      Command                                    Verdict
=========  =========  =========================================  ===============================
lane-s14   harq_lane  ``make -j2 signoff`` on 7714f2a            SIGNOFF PASS, 29 passed, record
                                                                 written
top-s12    harq       ``make -j2 signoff`` on 7714f2a            SIGNOFF PASS, 31 passed, record
                                                                 written
lane-r2    harq_lane  ``signoff run --release``                  SIGNOFF PASS, 30 passed
top-r2     harq       ``signoff run --release``                  SIGNOFF PASS, 32 passed
=========  =========  =========================================  ===============================

Neither release run leaves anything open; at the top, frozen and faults
have nothing to judge. Run top-r2 was held to the figures that run top-s11
had recorded on the equal databases of the development clone, since it ran
while top-s12 was still in its DRC; top-s12 then recorded the same figures.
The release runs' DRC leaves out the kit's extra rules, which sign-off skips
for a release of this size; top-s12 ran them and found nothing (9,260 s),
as did top-s11 (10,376 s).

The main figures of release 1.1 are given in the following table, next to
those of release 1.0.

====================================  ======================  ======================
Figure                                Release 1.0             Release 1.1
====================================  ======================  ======================
top setup, slow corner                +0.166 ns (top-r1)      +0.126 ns (top-s12)
top hold, fast corner                 +0.089 ns (top-r1)      +0.091 ns (top-s12)
lane setup and hold                   +0.151, +0.111 ns       +0.291, +0.081 ns
                                      (lane-s12)              (lane-s14)
flat setup and hold, both modes       +0.159, +0.089 ns       +0.153, +0.091 ns
                                      (top-f12)               (top-f15)
skew through the hierarchy, slow      0.493 ns (top-f12)      0.489 ns (top-f15)
insertion delay, flat, slow           2.540 ns (top-f12)      2.510 ns (top-f14)
hold cells, lane and top              2.12%, 0.27%            2.03%, 0.30%
power on the workload                 92.24 mW (top-r1)       92.24 mW (top-s12)
static IR drop, top and lane          0.44%, 0.043%           0.44%, 0.043%
placed cells and utilization          36,625 at 85.7%         36,672 at 85.7%
====================================  ======================  ======================

Every own check passes on top-f15 and lane-f14 in the release's
``make -j2 signoff``: the four-state reset check, scan shift of the 2 lane
and 8 block chains, hold cells, TM2.bR, the clock checks at both corners and
modes (tap spread 0 ps at the lane taps, skew through the hierarchy 0.489 ns
slow and 0.217 ns fast), flat timing, floorplan and scan targets, and the
landing on the lane clock pins.


4.3 Hand-Off Views
------------------

``make handoff`` of the release run wrote the views under
``build/handoff/``. Its manifest is committed as ``views/manifest.txt``
(source commit ``7714f2a``), and the lane's abstract and timing views under
``views/harq_lane/`` equal the rebuilt ones (rebuilt, 4 of 4 in top-s12 and
top-r2). The lane's budget constraints are copied beside its SDC. The
hand-off notes (``doc/handoff.rst``), the clock report (``doc/clock.rst``)
and the top-level timing report (``doc/timing.rst``) are those of the 1.1
databases.


4.4 Open Items
--------------

The following items are open in release 1.1, each with its figure.

* Three lane-to-lane ring outputs miss their new min budget at the fast
  corner: lane 2's ``ring_out_data[3]`` reads 0.157 ns against 0.25 ns, and
  ``scan_out[1]`` of lanes 0 and 1 read 0.187 and 0.248 ns against 0.27 ns.
  Both ends of these paths are lane ports, and both took the same flat
  hold margin. Flat hold passes. The ports are recorded, not derived again
  (``runs/port-budgets.rst``).
* On the lane-to-lane ring links the two max delays of one link sum to
  less than the ring period, as the 40% budgets of release 1.0 did, so the
  lane's budgets alone do not guarantee those links. Flat timing closes
  them with +29.595 ns at the slow corner.
* The lane still places a delay cell on each of its 60 link inputs, since
  its repair keeps 0.1 ns of hold margin above the new minimums.
* The lane's outline is 1:2.23, not about 1:1.2 (pending row
  ``lane_outline``, ``runs/lane-outline.rst``).
* The H-tree's channel rows get their rails from the tree script, not the
  grid script.
* The lane's insertion is 1.75 ns at the slow corner, where about 1 ns would
  serve its size.


5 Release 1.0
=============

Release 1.0 is commit ``0f64afa`` and stays buildable from it.


5.1 Release Commit and Build
----------------------------

The databases were built by ``make -j2 signoff`` in a clean clone of commit
``89c0f1f``, the last commit that changes the flow. That run built both
levels, passed the lane's sign-off run and stopped in ``make handoff``,
before the top's sign-off run, because the folder for the top's timing
views was not made. Commit ``0f64afa`` makes the folder and adds the report
generators; it changes no input of a flow stage, so every stamp stayed
unchanged. The same clone was brought to ``0f64afa``, and
``make -j2 signoff -o signoff_lane`` wrote the hand-off views, ran the
top's sign-off run and the own checks on the unchanged databases, taking
the lane's sign-off run of the first pass as it stood.

A whole ``make -j2 signoff`` from a clean checkout of commit ``1b91d43``,
the commit before the H-tree's channel rows, ended SIGNOFF PASS at both
levels (runs lane-s11 and top-s8). It rebuilt top-f10 exactly (repaired
setup +0.315 ns and hold +0.070 ns, the same as top-f10).


5.2 Sign-Off Runs
-----------------

The runs that sign the release off are given in the following table. The
release runs were made with ``signoff run --release`` on the same databases
and files, in their own output folders.

=========  =========  ======================================  ===============================
Run        Level      Command                                 Verdict
=========  =========  ======================================  ===============================
lane-s12   harq_lane  ``make -j2 signoff`` on 89c0f1f         SIGNOFF PASS, 30 passed
top-s9     harq       ``make -j2 signoff -o signoff_lane``    SIGNOFF PASS, 32 passed
                      on 0f64afa
lane-r1    harq_lane  ``signoff run --release``               SIGNOFF PASS, 30 passed
top-r1     harq       ``signoff run --release``               SIGNOFF PASS, 32 passed
=========  =========  ======================================  ===============================

Neither release run leaves anything open. At the top, frozen and faults have
nothing to judge (the configuration freezes nothing and plants no fault).
The release runs' DRC did not run the kit's extra rules, which sign-off
leaves out of a release of over 10,000 cells, and did not check density. The
decks of run top-s9 ran the extra rules too and found nothing (8,813 s), as
on the layouts of runs top-x3 (9,981 s) and top-f11 (top-s8, 10,560 s). The
figures of top-s9 and top-r1 are equal. Sign-off's mutation check passes at
both levels. Its survivors were read one by one, each with the reason that
no port-level test reaches it (``runs/bench-mutants.rst``, section 4).

The main figures of the released block are given in the following table.

===================================  ======================  ===========
Figure                               Value                   Run
===================================  ======================  ===========
setup slack, slow corner             +0.166 ns               top-r1
hold slack, fast corner              +0.089 ns               top-r1
lane setup and hold                  +0.151 ns, +0.111 ns    lane-s12
flat setup and hold, both modes      +0.159 ns, +0.089 ns    top-f12
skew through the hierarchy           0.493 ns slow           top-f12
insertion delay, flat                2.540 ns slow           top-f12
tap spread (four lanes, all five)    0 ps, 55 ps slow        top-f12
power on the workload                92.24 mW                top-r1
static IR drop, top and lane         0.44%, 0.043%           top-r1,
                                                             lane-s12
placed cells and utilization         36,625 at 85.7%         top-r1
===================================  ======================  ===========

Every own check passes on top-f12 and lane-f12 in the release's
``make -j2 signoff``: the four-state reset check, scan shift of the 2 lane
and 8 block chains, hold cells (lane 2.12%, top 0.27%), TM2.bR, the clock
checks at both corners and modes, flat timing, floorplan and scan targets,
and the landing on the lane clock pins.


5.3 Hand-Off Views
------------------

``make handoff`` writes the views under ``build/handoff/`` and its manifest,
which names every view with its size, checksum and generator and the commit
it came from. The manifest of the release is committed as
``views/manifest.txt`` (source commit ``0f64afa``). The lane's abstract and
timing views that the top reads are committed under ``views/harq_lane/``,
and sign-off holds them equal to the rebuilt ones (rebuilt, 4 of 4 in runs
top-s9 and top-r1). The hand-off notes are ``doc/handoff.rst``, the clock
report ``doc/clock.rst`` and the top-level timing report
``doc/timing.rst``.


5.4 Open Items
--------------

The following items are open in this release, each with its figure.

* The lane's outline is 1:2.23, not about 1:1.2 (pending row
  ``lane_outline``, ``runs/lane-outline.rst``).
* The H-tree's channel rows get their rails from the tree script, not the
  grid script.
* The lane's insertion is 1.75 ns at the slow corner, where about 1 ns would
  serve its size.
* The lane's port budgets were not derived again from flat timing: ``rs_*``
  sees 124% of its budget, ``scan_in[0]`` 146% and ``scan_out[1]`` 106%, and
  ``xb_*`` and ``scan_out[0]`` see up to 36 ps below their 0 ns minimum, while
  every flat path passes (``doc/timing.rst``, section 5).
* The lane's clock report names its database by path, so the top's stages
  read a different stamp in each clone; a clean checkout is not affected.
