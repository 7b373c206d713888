==========================
Dessau-HARQ Hand-Off Notes
==========================

Dessau-HARQ is the turbo symbol dematcher and HARQ soft combiner of the
modem, a hard block of 3,440 x 2,300 um in IHP SG13G2 that runs at
122.88 MHz. It sits between the demapper and the turbo decoder, and the chip
has one instance of it. The top level ``harq`` holds the top logic in a band
along the south edge (35,041 placed cells, top-s20) and four instances of
the hardened partition ``harq_lane`` in a row along the north edge, each
with four two-port SRAMs. Its ports, registers and protocols are specified in the
Interface, and its structure and budgets in the Specification.

Release 1.4 is built as runs lane-f18 and top-f22 from the RTL of commit
``fcdfcdd``, the top's last stages from the flow of commit ``02f33aa``, and
most figures here name those runs (Release Notes, section 1). The lane's
sign-off run lane-s18 and its release run lane-r6 end SIGNOFF PASS
harq_lane. The top's run top-s20 recorded the figures of the checks that
give them, and the release run top-r6 repeats every check on the same
databases (section 11). Release 1.3 is commit ``2f89c37`` (runs lane-f17
and top-f19). Release 1.2 is commit ``a155dbd`` (runs lane-f16 and top-f18), and release 1.1 is commit
``7714f2a`` (runs top-f15 and lane-f14), whose flat timing set the lane's
port budgets (section 10). Figures in this document name the run they come
from. The tables of pins, supply pins and IR drop are generated from the
databases by ``make handoff_tables`` (section 12).


1 Instantiation and Pins
========================

The block is instantiated as module ``harq`` with no parameters to set. The
lanes are not seen at the chip level. The block is placed in R0 with its
south edge against the decoder, because every wide interface is on that
edge. Signals are routed on Metal2 to TopMetal1, and the power grid and the
H-tree take TopMetal2 over the whole block, so chip-level wiring goes around
it. The block's own TopMetal2 lines are all narrower than 5 um (straps 4 um,
tree 2 um). A chip-level TopMetal2 line wider than 5 um that runs beside
them for more than 50 um keeps 5 um from them (the kit's TM2.bR).

.. include:: handoff_tables.rst
   :start-after: .. begin pin tables
   :end-before: .. end pin tables

The ``rd_resp_data`` bits come in four groups of 32 (four LLRs each), group
p under lane p, with LLR 0 westmost. The ``clk`` pin is the only TopMetal1
pin, and the lanes' pins are reached only from the top.


2 Clocks
========

2.1 Clocks and Modes
--------------------

The clocks are given in the following table. Every clock has 0.25 ns of
setup and 0.05 ns of hold uncertainty, and cells and wires are derated by
5% early and late.

============  =====================  =====================  ===================
Clock         Functional mode        Shift mode             Relation
============  =====================  =====================  ===================
``clk``       122.88 MHz (8.138 ns)  25 MHz (40 ns)         chip rate x 100
``ring_clk``  30.72 MHz (32.552 ns)  25 MHz (40 ns)         asynchronous to
                                                            ``clk``
============  =====================  =====================  ===================

2.2 Clock Pin
-------------

``clk`` is the TopMetal1 pin in the middle of the south edge (section 1).
The constraints set no input transition. Every input is driven by an
``sg13g2_buf_4`` with no transition of its own, as the sign-off limits
require, so the slew at the pin follows from that driver and the pin's load.
The sign-off timing reports of run top-s7 give the values in the following
table. The clock pin, its wire and the root buffer are the same in the
released block (run top-f15).

========  ===============  ==============  ====================  ===================
Corner    ``clk`` load     ``clk`` slew    ``ring_clk`` load     ``ring_clk`` slew
========  ===============  ==============  ====================  ===================
slow      17.9 fF          53 ps           48.4 fF               98 ps
typical   18.8 fF          34 ps           46.0 fF               60 ps
fast      19.9 fF          23 ps           43.9 fF               39 ps
========  ===============  ==============  ====================  ===================

The block was signed off with these slews. A slower edge at the pin
lengthens the root buffer's delay, which every sink shares, so it moves the
insertion delay and not the skew.

2.3 Clock Tree
--------------

The ``clk`` pin feeds only the H-tree's root buffer ``htree_root``, a
``buf_16`` in the band's first cell row beside the pin. The H-tree is a
scripted equal-length tree of special-wired TopMetal1 and TopMetal2 nets with
via stacks, and every buffer in it is a ``buf_16`` with no delay cell. The
nets run as follows.

#. ``clk``, from the pin to ``htree_root``, 12.2 um.
#. ``htree_trunk``, north on TopMetal1 in the channel between lanes 1 and 2
   to ``htree_trunk_top`` at the height of the lanes' clock pins, 1,343.0 um.
#. ``htree_branch``, on TopMetal2 in a gap of the grid's straps to the branch
   buffers ``htree_branch_west`` and ``htree_branch_east`` in the outer
   channels, 853.1 um. It also feeds ``htree_band_depth`` in the middle
   channel.
#. ``htree_leaf_west`` and ``htree_leaf_east``, each to two lane ``clk``
   pins (lanes 0 and 1, lanes 2 and 3), about 440 um.
#. ``htree_leaf_band`` from ``htree_band_depth`` to ``htree_band_tap`` in
   the band, whose net ``clk_band`` roots the band's own tree.

Every tap is 2,648.20 um of wire from the clock pin (run top-f22, Clock
Report, section 2.3). Once routing is done the tree nets are written again as signal wiring, shape for
shape, so that extraction annotates them. Below the band tap a buffered spine of halves and
quarters reaches eight region roots along x. Each clock gate is split into
clones that drive clusters of at most eight registers through a ``buf_4``
leaf buffer, and the regions are balanced to each other and to the lanes'
register latency. Inside the lane, each of the three channels cut by the
SRAM column has a root of its own (``clk_root_shared``, ``clk_root_south``,
``clk_root_north``), the outer two fed up the routing strip by the
``clk_strip`` buffers.

2.4 Insertion Delay
-------------------

The arrivals at each level of the tree are given in the following table, in
functional mode with each level's sign-off extraction (late arrival at the
clock pins of registers). The figures come from the Clock Report, sections
3.1 to 3.3 and 7 (runs top-f22 and lane-f18, extraction of top-s20 and
lane-s18), and the lane's registers below its pin are the flat arrivals
less the pin's.

=====================================  ========================  ========================
Point                                  Slow, ns                  Fast, ns
=====================================  ========================  ========================
lane ``clk`` pins, all four            0.702                     0.284
band tap buffer input                  0.649                     0.258
lane registers below the lane pin      1.550 to 1.934            0.663 to 0.813
lane registers from ``clk``, flat      2.246 to 2.630            0.939 to 1.089
                                       (mean 2.485)              (mean 1.033)
band registers from ``clk``, flat      2.340 to 2.609            1.004 to 1.105
                                       (mean 2.496)              (mean 1.058)
insertion, latest sink                 2.630                     1.105
=====================================  ========================  ========================

The insertion limit is 5.1 ns. The four lane taps arrive within 0 ps of
each other and all five taps within 53 ps (limit 80 ps), and the skew
through the hierarchy with 5% OCV and reconvergence pessimism removed is
0.617 ns at the slow corner and 0.252 ns at the fast one (limit 0.7 ns).
The lane's registers spread 0.385 ns, over the plan's 0.2 ns (pending row
``lane_sink_spread``).

Port budgets are measured from the mean clock arrival at a level's
registers, which sign-off reads as 2.377 ns (slow), 1.506 ns (typical) and
1.007 ns (fast) for the block in run top-s20, and 1.794, 1.122 and 0.752 ns
for the lane alone in run lane-s18.

In the block the H-tree leaf brings the lane clock pins a slew of about
120 ps at the slow corner and 60 ps at the fast one (the clock report's
sessions on top-f19 with the top-s18 extraction; the H-tree is unchanged in
top-f22). The lane is signed off
alone with its own ``buf_4`` drive on its clock pin, which gave 148 ps and
58 ps there in run lane-s12, so at the fast corner the edge in the block
can be slower than the lane's own run assumes. Flat timing across both levels covers it
(hold +0.075 ns at the fast corner, flat_timing on top-f22).

2.5 Ring Clock
--------------

``ring_clk`` is a Metal3 pin at y = 29.82 um on the west edge. It has an
ordinary tree from the flow's clock-tree stage at both levels, and the top's
tree drives each lane's ``ring_clk`` pin (Metal2, x = 36.00 um in lane
coordinates) through ``clknet_1_0_2_ring_clk`` for lanes 0 and 1 and
``clknet_1_1_2_ring_clk`` for lanes 2 and 3. The lane ``ring_clk`` pins are
reached at 0.955 ns with 93 to 103 ps of slew at the slow corner (run
top-f10). Flat on top-f22, the band's 81 ring sinks arrive at 1.682 to
1.716 ns and each lane's 54 at 1.274 to 1.343 ns (0.721 to 0.753 ns and
0.558 to 0.612 ns at the fast corner). The largest skew through the
hierarchy on this clock is 0.510 ns at the slow corner, from the top's ring
reset synchronizer to lane 1's ring reset stage. The largest of all
(0.617 ns) is on ``clk``, from lane 3's readout response register to a band
clock gate clone's enable (Clock Report, section 4).


3 Power
=======

The block has one supply domain with the nets ``VDD`` and ``VSS``, at
1.08 V (slow), 1.20 V (typical) and 1.32 V (fast). The SRAMs' ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins join them inside the lane.

.. include:: handoff_tables.rst
   :start-after: .. begin power tables
   :end-before: .. end power tables

The block's supply pins are its 92 TopMetal2 straps, which run across the
full width of the block with ``VDD`` and ``VSS`` alternating 25 um apart.
The IR analysis feeds every one of them as an ideal supply, so the chip grid
must join every strap. The grids are given in the following table.

=============  =========  =======  ============================================
Level          Layer      Width    Use
=============  =========  =======  ============================================
``harq``       Metal1     0.44 um  rails along the band's cell rows
``harq``       TopMetal1  4.0 um   vertical pairs every 60 um, 26 um apart, in
                                   the band and the channels, with 26 um left
                                   free at x = 1,720 for the clock pin and the
                                   trunk
``harq``       TopMetal2  4.0 um   horizontal every 50 um per net, the supply
                                   pins, joined by TopVia2 to the top's
                                   TopMetal1 and to the lanes' supply pins
``harq_lane``  Metal1     0.44 um  rails along the cell rows
``harq_lane``  Metal5     2.0 um   every 20 um over the SRAMs, across their
                                   Metal4 supply pins and up to TopMetal1
``harq_lane``  TopMetal1  4.0 um   vertical every 60 um per net, 26 um apart,
                                   the lane's supply pins
=============  =========  =======  ============================================

The static IR drop budget is 3% per rail from the supply pins, split
because the levels' drops add: 2% (21.6 mV at 1.08 V) for the lane and 1%
(10.8 mV) for the top. The block's worst point is ``htree_trunk_top``, one
of the H-tree buffers in the channels, whose rows have rails of their own
joined to the grid by a single via stack or stub (section 10).


4 Modes and Constraints
=======================

Each level has a constraint file per mode, as given in the following table.
The case analysis is what separates the modes.

===================================  =====  ==================================  ======================
File                                 Mode   Case analysis                       Clock periods
===================================  =====  ==================================  ======================
``constraints/harq.func.sdc``        func   ``scan_en`` = 0, ``scan_mode`` = 0  ``clk`` 8.138 ns,
                                                                                ``ring_clk`` 32.552 ns
``constraints/harq.shift.sdc``       shift  ``scan_en`` = 1, ``scan_mode`` = 1  both 40 ns
``constraints/harq_lane.func.sdc``   func   ``scan_en`` = 0, ``scan_mode`` = 0  ``clk`` 8.138 ns,
                                                                                ``ring_clk`` 32.552 ns
``constraints/harq_lane.shift.sdc``  shift  ``scan_en`` = 1, ``scan_mode`` = 1  both 40 ns
===================================  =====  ==================================  ======================

In ``func`` both test pins are held low, so the chains are idle, the clock
gates follow their enables and the reset synchronizers are in use. In
``shift`` ``scan_en`` high makes every scan flop take its scan input and
opens every clock gate, and ``scan_mode`` high passes the reset pins straight
through the reset synchronizers. The flow sets ``FLOW_TEST_PINS_FREE`` to
drop the ``func`` case analysis, so that repair also sees the shift paths. A
chip-level analysis must leave it unset.

Both modes drive every input from an ``sg13g2_buf_4`` and load every output
with 10 fF (the lane's timing views are written without the driver). The
paths between ``clk`` and ``ring_clk`` are bounded by 8.138 ns without clock
latency in both directions, and their hold checks are false paths, because
every crossing goes through a two-flop synchronizer handshake.

The port budgets are external delays from the mean clock arrival at the
level's registers (section 2.4), which the constraints read through the
sign-off tool's ``sdc.tcl`` (``at_mean_arrival``). A chip-level session
without that tool must set them against the same mean arrival. The block's
budgets are given in the following table. The minimum external delays are
0 ns, and the block repairs hold against them.

==========================================  ==================  ==============
Ports                                       Input delay, max    Output delay,
                                                                max
==========================================  ==================  ==============
``dm_*``                                    3.7 ns              4.1 ns
``rst_n``                                   3.7 ns
``rd_req_*``                                3.3 ns              4.1 ns
``rd_resp_*``, ``done_*``                                       4.1 ns
``ring_*``, ring chain (``scan_*[4]``)      13.021 ns (40%)     13.021 ns (40%)
``scan_en``, ``scan_mode``, core chains     3.3 ns              3.3 ns
every port in ``shift``                     16 ns (40%)         16 ns (40%)
==========================================  ==================  ==============

The lane's own port budgets, minimum delays included, are given in
section 10.


5 Resets
========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low, may be asserted asynchronously, and are released through
synchronizers inside the block, so they need no timing relation to any clock.
The core enters reset at the first ``clk`` edge after ``rst_n`` falls (the
second if the sampling stage goes metastable), so the SRAM macros' inputs
change only at ``clk`` edges. ``dm_ready``, ``rd_req_ready``,
``rd_resp_valid`` and ``done_valid`` are low from the fall of ``rst_n``
until the core's release. The ring domain enters reset as ``ring_rst_n``
falls. Each reset must stay low for at least 4 ring cycles (130.2 ns), with
both clocks running. Either can be applied alone, and the two may be
released in either order. A core reset keeps the soft buffer contents and
invalidates every descriptor, so the host programs the descriptors again
after it. The outcome of each reset is given in the Interface, section 11.

In test mode (``scan_mode`` high) both reset pins go straight through to the
flops, so the tester controls them directly.


6 Ring Host
===========

The host reaches the registers through a byte ring on ``ring_clk``, with the
frame format of the Interface, section 9. The host must follow these rules:

* Send one frame at a time and wait for it to return at ``ring_out``. Bytes
  sent while a frame is in the ring are dropped and set ``RING_STATUS[0]``.
* Address the top with hop 0 and lane p with hop p + 1, and send served = 0
  and error = 0.
* Check the returned frame. Served = 0 means no stop matched the hop, and
  error = 1 means the address is not mapped or the core was in reset.
* Wait for the frame rather than a fixed count, because a core register
  access crosses into the core through a synchronized handshake.
* After a ring reset, discard any part of a frame already received.


7 Descriptor Programming
========================

A descriptor is programmed in this order:

#. Write ``DESC_N``, ``DESC_S`` and ``DESC_B`` of tag T, with bit 15 of
   ``DESC_B`` set for a first transmission. Each write makes the entry invalid,
   and a subpacket of T that starts before the commit is dropped.
#. Write 1 to ``DESC_CTRL[0]`` to commit.
#. Read ``DESC_CTRL`` and check that valid ([0]) is set and rejected ([3]) is
   clear. A rejected entry breaks the rules of the Interface, section 3.
#. Send the subpacket. Its first beat waits until the start state is ready and
   the tag's clear is done, so no beat is lost if it comes early.

A subpacket keeps the values that its first beat took, also while that beat
waits, so the next subpacket's descriptor can be written while the current
one waits or runs. For a retransmission only ``DESC_S`` changes, and the
entry is committed again with first = 0.

A descriptor costs no throughput when it is committed early enough. Every
commit needs at most 90 cycles for the start state. A first transmission
needs 5N/48 + 128 cycles for its clear, which covers the start state too. The
lead is counted from the latest of the commit reaching the core, the end of
any earlier clear and the done strobe of the tag's previous subpacket. The
clear starts only when the tag has no subpacket in flight, and clears run one
at a time. Tags whose regions overlap must not have a clear and traffic at the
same time.


8 Readout
=========

The decoder requests words with ``rd_req_valid`` and ``rd_req_addr`` and must
take every response, since ``rd_resp_valid`` has no back-pressure. An
uncontended request is answered 5 cycles after it is accepted, and responses
come in request order.

At most one request per macro index (``rd_req_addr[1:0]``) issues in any four
consecutive cycles. Sequential reads therefore run at one word per cycle
uncontended, while reads with a stride of 2 or 4 words wait and are contended.
A read issued after a subpacket's ``done_valid`` includes every LLR of that
subpacket. A read of a word still being combined returns a partial sum.


9 Scan
======

The block has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, on
Metal3 at the west edge, each through a ``buf_2`` port buffer beside its pin.
The chains are given in the following table, with the lengths that the scan
check traced on top-f22 and lane-f18.

=======  ============  ===================================================  =====
Chain    Clock         Contents                                             Flops
=======  ============  ===================================================  =====
0 to 3   ``clk``       lane p's chain 0 (1,655 flops), then the 64 top      1,719
                       core flops nearest that lane's ``scan_out[0]``       each
4        ``ring_clk``  the top's 81 ring flops, then chain 1 of lanes 0     297
                       to 3 (54 flops each)
5 to 7   ``clk``       the other top core flops, one strip of the band      1,717,
                       each, starting and ending at the west edge           1,717,
                                                                            1,718
=======  ============  ===================================================  =====

A full load takes 1,719 shift cycles, 68.8 us at 25 MHz. The tester drives
both clocks at 25 MHz, holds ``scan_mode`` high throughout test and raises
``scan_en`` to shift. No chain mixes clocks, and no chain ends on a
synchronizer's first stage. The scan check shifted 1,783 bits through every
block chain and 1,719 through each lane chain. The SRAMs have no BIST
connection at the block boundary, since ``harq_sram`` ties the macros' BIST
inputs off.

Each lane has two chains on its pins ``scan_in[1:0]`` and ``scan_out[1:0]``:
chain 0 on ``clk`` with its 1,655 core flops and chain 1 on ``ring_clk``
with its 54 ring flops. The spare cells (96 per lane, 264 in the band)
include scan flops that are in no chain.


10 Lane Integration
===================

The rules in this section hold wherever ``harq_lane`` is placed, and the
top's floorplan, power and clock scripts apply them. The lane abstract
obstructs Metal1 to Metal5 except its pins, and its own routing stops at
Metal5.

* **Placement.** The four lanes stand in one row along the north edge at
  x = 20 + 860p and y = 446.7 um, all in R0 and fixed, so that every lane's
  pins face the band in the same order. The channels between lanes are
  39.68 um, and the west and north margins 20 um. The band's cell rows end
  at y = 423.4 um, and the 20 um strip below the lanes stays free of cells
  for the pins' fan-out.
* **Channels.** The channels have no cell rows but four of one buffer's
  width, on the core's row and site grid, which hold the H-tree's trunk-top,
  branch and depth buffers. Their Metal1 rails are joined to a TopMetal1
  strap or, by a TopMetal1 stub, to a TopMetal2 strap.
* **Clock landing.** Each leaf comes down from TopMetal2 onto TopMetal1 in
  the lane's clock window and lands on the 1.2 x 2.0 um Metal5 ``clk`` pin
  through a two-cut TopVia1 built from the kit's generate rule
  (``flow/harq/landing.tcl``). The window is 20 um wide, inside the 26 um
  gap that the lane's TopMetal1 straps leave around the pin over the lane's
  full height. The pin is narrower than the 1.4 um at which Metal5 asks for
  two cuts, because the router's checker marks every cut on a wider Metal5
  pin.
* **TopMetal1 obstruction.** The top puts a TopMetal1 obstruction over each
  lane's outline, so that its straps and signal routes stay off the lane's
  supply pins and clock window, and the clock script cuts the landing out
  of it. Top signals therefore never cross a lane.
* **Supply.** The lane's TopMetal1 straps are its supply pins (13 ``VDD``,
  14 ``VSS``). The top's TopMetal2 straps cross them and join them with
  TopVia2 vias only.
* **Timing.** The lane's ports are registered on both sides except
  ``scan_en``, ``scan_mode`` and the resets. The band's clock regions are
  balanced to the lane's register latency from its clock report
  (``harq_lane_clock.rpt``), so a rebuilt lane needs the top's tree built
  again.

The lane's port budgets come from flat timing of release 1.1, each port
group's worst figure over the four lanes plus 0.30 ns on the max delay and
less 0.07 ns on the min delay, with each link between two lanes split once
at the output pin so that the two ends together cover the period and the
wire with 0.15 ns to spare (Design Plan, section 13.4). They are set in
``constraints/harq_lane.budgets.sdc``, which both lane SDCs source and
``make handoff`` copies beside them, and they differ from the block's own
port budgets, which stay the specification's. A top that places the lane
elsewhere must keep every lane port within them and time the block flat.

.. include:: budget_tables.rst
   :start-after: .. begin func
   :end-before: .. end func

.. include:: budget_tables.rst
   :start-after: .. begin shift
   :end-before: .. end shift


11 Open Items and Deviations
============================

The open items and deviations are given in the following table, from the
README's open items and the sign-off pending list.

==================================  ========================================================
Item                                Figure and state
==================================  ========================================================
top DRC, extra rules                The release run top-r6 judges the kit's main DRC rules;
                                    the kit's extra rules (front-end table, latch-up LU.c
                                    and LU.c1), about four hours at this size, were not run
                                    on top-f22.
flat timing (pending row            Flat timing of both levels reads -0.028 ns in ``func``
``flat_timing``)                    at the slow corner from ``scan_in[3]`` to the scan data
                                    pin of lane 3's core reset register, which ignores it
                                    while ``scan_en`` is low. Two ``buf_1`` wire buffers of
                                    the top's ECO drive that net at 1.54 and 1.44 ns of
                                    slew, and the lane's view gives its part of the path
                                    less delay than that slew brings, so the top's sign-off
                                    timing holds it (+0.118 ns, top-s20). Hold (+0.075 ns)
                                    and ``shift`` pass. An ECO that sizes the two buffers
                                    was not run.
lane sink spread (pending row       The lane's registers spread 0.385 ns below the block's
``lane_sink_spread``)               clock pin at the slow corner (2.246 to 2.630 ns, top-f22
                                    and lane-f18), over the plan's 0.2 ns. Release 1.3's
                                    lane spread 0.157 ns.
lane outline (pending row           820.32 x 1,833.30 um, 1:2.23 against about 1:1.2, with
``lane_outline``)                   1,503,893 um2 within the 1,505,000 um2 limit. A 1:1.2
                                    lane at 52% is 1,115 x 1,338 um, and four of them make a
                                    2.72:1 block in the built row, or meet 1.5:1 two by two
                                    only with the block on its side
                                    (``runs/lane-outline.rst``).
H-tree channel rows                 The four channel buffers stand on rows of their own
                                    width, but the tree script draws those rows' rails, not
                                    the grid script. The block's worst IR point is one of
                                    them (``htree_trunk_top``, 4.79 mV, 0.44%, top-r6).
lane insertion (pending row         1.934 ns from the lane's first buffer at the slow corner
``lane_insertion``)                 (top-f22 and lane-f18 with top-s20 and lane-s18),
                                    against the 1.2 ns aimed at in release 1.2. The lane is
                                    held to at least 1.88 ns below its pin at the tree stage
                                    so that the band, which can only be delayed, reaches it
                                    (Design Plan, section 10.1). The band's mean register
                                    lies 0.011 ns after the lanes' (slow) and 0.024 ns
                                    after (fast).
read path margins                   The lanes' own read stages close with at least +0.405 ns
                                    (request registers to the SRAM's port B enable), the
                                    band's with +0.116 ns (``rd_req_*`` inputs), and lane
                                    3's response with +2.247 ns (Top-Level Timing, section
                                    3, top-f22). In run top-f12 the band's cells filled its
                                    western two thirds.
lane port links (pending row        The budgets are derived from flat timing of release 1.1
``port_links``)                     with the links between lanes split. On top-f22 (with
                                    top-s20 and lane-s18) two sums of lane-to-lane links,
                                    one in each mode, miss the 0.15 ns allowance for the
                                    neighbouring lanes' ring-clock offset and OCV. The ring
                                    budgets sum to 34.100 ns in ``func``, where lane 0's
                                    link into lane 1 needs 34.135 ns. ``make
                                    timing_report`` fails its link check there. Flat timing
                                    holds every link (Top-Level Timing, section 5).
lane port readings (pending row     On top-f22, 4 of 1,920 port readings lie outside the
``port_budgets``)                   lane's budgets. ``rst_n`` of lanes 2 and 3 arrives at
                                    1.980 and 2.046 ns against the 1.85 ns max budget in
                                    ``func`` (17.852 and 17.917 ns against 17.75 ns in
                                    ``shift``), because the lane samples it at a D pin,
                                    while the release 1.1 timing that set the budget met it
                                    at clear pins. Flat timing holds those paths. The
                                    budgets were not derived again, since new budgets need a
                                    rebuild of both levels (Top-Level Timing, section 5).
link input hold cells               The lanes keep 232 delay cells on their band-to-lane
                                    paths, 58 a lane (60 in release 1.1). Flat timing would
                                    hold those paths without them by about 0.118 ns
                                    (estimate, top-f22).
lane clock pin width                The router check passes with the 1.2 um pin. On a 2 um
                                    pin it marks both cuts of the landing although they meet
                                    the rule.
short subpacket rate (pending       Short subpackets behind a long one run below 3 LLRs
row ``short_rates``)                per cycle (``tests/rates/run.sh``, seeds 1 to 4, depth
                                    16). With full-rate reads the lowest single rate is
                                    1.33 at 4 LLRs and 3.05 at 256 LLRs, and without reads
                                    2.00 at 12 LLRs and 2.67 at 16. Short subpackets back to
                                    back in an idle block run at 4.00. Each crossbar lane
                                    link carries one entry per cycle, exactly the peak
                                    input rate, so a short subpacket behind a long one is
                                    taken at the rate at which the lanes drain
                                    (Specification, section 14).
==================================  ========================================================


12 Rebuilding and Sign-Off
==========================

The tools are the installed ``signoff`` command, OpenROAD with
OpenROAD-flow-scripts, Yosys with its slang front end, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy and the IHP SG13G2 PDK. From a clean
checkout, ``make -j2 signoff`` builds both levels to GDS and signs them off.
It runs the steps in the following table, and with ``-j2`` the lane's
sign-off runs while the top is built. A failing level still lets the others
run, and the command fails if any of them failed.

====  ==========================================================  ==============
Step  What it runs                                                Time
====  ==========================================================  ==============
1     the lane from synthesis to ``build/harq_lane/final.gds``    about 10 min
      and its routed timing reports                               (4 threads)
2     ``signoff run signoff/harq_lane.toml --out                  about 22 min
      build/signoff/harq_lane``
3     the lane views, then the top from synthesis to              about 55 min
      ``build/harq/final.gds`` and its routed timing reports      (8 threads)
4     ``make handoff``, the hand-off views of both levels         about 3 min
      (section 13)
5     ``signoff run signoff/harq.toml --out build/signoff/harq``  about 2 h 10,
                                                                  DRC about 2 h
6     ``make own_checks`` on the final databases                  about 5 min
====  ==========================================================  ==============

The thread counts are fixed (``NUM_CORES.harq_lane`` = 4, ``NUM_CORES.harq``
= 8), since the runs repeat exactly only at the counts that built the
signed-off databases. Stages depend on the content of their inputs, not on
file dates. A level is signed off only when its run ends SIGNOFF PASS, and
the top's run reads the lane's report. After sign-off,
``make handoff_tables`` writes the tables of sections 1 and 3 again from the
final databases and the two sign-off reports. It fails when a file is
missing, when a sign-off report was not made on exactly these files, or
when a table comes out empty. Its inputs and run names can be set on the
make command line for another build.


13 Hand-Off Views
=================

``make handoff`` writes the views of both levels under ``build/handoff/``,
one folder per level. Its manifest gives every file with its size, checksum
and the script that made it, and the commit that it came from. The views are
listed in the following table.

==============================  ====================  ====================
View                            ``harq``              ``harq_lane``
==============================  ====================  ====================
GDS                             yes, lanes merged in  yes
DEF                             yes                   yes
netlist with physical cells     yes                   yes
netlist without physical cells  yes                   yes
SPEF                            slow, typical, fast   slow, typical, fast
SDC                             ``func``, ``shift``   ``func``, ``shift``
spare cell list                 yes                   yes
LEF abstract                    yes                   yes
Liberty                         slow, typical, fast   slow, typical, fast
==============================  ====================  ====================

The ``harq`` views are the ones for chip integration, and the ``harq_lane``
views are the ones that ``harq`` was built with. The timing views of both
levels are written one corner a session, from the functional constraints
without the driving cell on the inputs, and the top's from its own
extraction with the lane's timing view of the same corner. The parasitics are one
extraction with the kit's nominal rules, scaled to maximum RC at the slow
corner and minimum RC at the fast one, as sign-off takes them. The lane's
abstract and timing views that the top reads are committed under
``views/harq_lane/``, and the top's sign-off holds them equal to the ones
that ``make handoff`` builds. The manifest gives the file names.
