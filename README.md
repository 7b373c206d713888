# Dessau-HARQ

Dessau-HARQ is the turbo symbol dematcher and HARQ soft combiner of a
1xEV-DO/cdma2000 modem, in IHP SG13G2 at 122.88 MHz. It takes four 6-bit LLRs
per cycle from the demapper, deinterleaves them into the rate-1/5 mother
codeword with pruning, repetition and puncturing, and adds them with
saturation into a soft buffer of 32,768 8-bit sums held in 16 two-port
SRAMs. The turbo decoder reads the buffer in 128-bit words of 16 LLRs. The
top level `harq` holds the top logic and places the hardened partition
`harq_lane` four times.

![Routed block: four lanes in one row over the top-logic band, with the H-tree](runs/images/harq_routed.png)

The picture is the repaired block of run top-f22: the four lanes in blue,
the top-logic cells in green, the pins in red, and the H-tree in orange, on
TopMetal1 and TopMetal2 from the clock pin at the middle of the south edge
to the four lane clock pins and the band's tap. The routed lane of run
lane-f18 is in `runs/images/harq_lane_routed.png`.

**Status: release 1.4. Its layout was built from the RTL of commit
`fcdfcdd`: the lane in run lane-f18 and the top in run top-f22, whose last
stages come from the flow of commit `02f33aa`; the later commits change the
documents, the records and the testbench only. The lane's sign-off run lane-s18 and its release
run lane-r6 end SIGNOFF PASS harq_lane. The top's run top-s20 recorded the
figures of every check that gives one, and the top's release run top-r6
repeats every check, with the kit's main DRC deck, and ends SIGNOFF PASS harq
(31 passed, its record check holding the committed figures).
The top's DRC with the kit's extra rules, about four hours at this size, was
not run (open items). The project's own flat timing of both levels fails by
0.028 ns in functional mode on a scan input path (open items). The block is
therefore not signed off: flat timing, the lane budget checks and the
short-subpacket rate stay open.** Release 1.4
mends two faults of release 1.3: a first beat that waits for its clear while
its tag is committed again with first = 1 now gets both clears, and a core
reset no longer changes `rd_resp_data` or `done_tag` without a strobe. The
last beat of a subpacket now carries its fence, so short subpackets back to
back in an idle block run at 4 LLRs per cycle, but short subpackets behind a
long one still run below 3 (`tests/rates/run.sh` fails, pending row
`short_rates`), after three attempts given in `runs/repairs-1.3.rst`. The
top logic counts 22,439 cells at the size check against 22,500. The block
takes 64.93 mW on the workload. `make timing_report`, and so `make reports`,
fails its checks of the lane budgets and of the links between lanes, since
the budgets were not derived again (open items, `signoff/pending`).
Release 1.3 is commit `2f89c37`, release 1.2 `a155dbd`, release 1.1
`7714f2a` and release 1.0 `0f64afa`. The release note is `doc/release.rst`,
the clock report `doc/clock.rst`, the top-level timing report
`doc/timing.rst` and the hand-off notes `doc/handoff.rst`. RTL freeze is
declared at commit `6bd243b`: later RTL changes need a reason from a report,
a review or a failing test, and release 1.4's come from the failing tests,
the size check and the short-subpacket rate given in
`runs/repairs-1.3.rst`.

## Targets and results

The table gives each target of the specification against what has been
measured, with the run behind each figure, from release 1.4. Bench figures
come from commit `02f33aa` and were read by runs lane-s18 (commit
`fcdfcdd`), top-s20, lane-r6 and top-r6. Layout runs are named in
`runs/runs.rst`, which gives their inputs: lane-f18 and top-f22 are the
builds, and the sign-off runs lane-s18, top-s20, lane-r6 and top-r6 read
them. The own checks ran on top-f22 and lane-f18 with the extraction of
top-s20 and lane-s18.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 25,600-LLR subpacket, first beat to done | at most 8,700 cycles | 6,770 | bench workload |
| Rate averaged over any subpacket | at least 3.0 LLRs/cycle | long subpackets: 3.193 lowest on the RTL of release 1.2 (N = 5,120, s = 17,136, L = 7,680, full-rate sequential reads of another region, lead met), 3.24 for the workload's loaded first transmission; short subpackets behind a long one miss: 1.33 for a one-beat subpacket with full-rate reads, 2.00 for a three-beat one without reads; short subpackets back to back in an idle block 4.00; open after three attempts | long: RTL sweep of every supported size at offsets 0, 5N - 4 and random, lengths 3N/2 to 5N, run outside the repository's tests and not repeated on this RTL; workload: bench; short: `tests/rates/run.sh 1 2 3 4` (Specification, section 14; pending row `short_rates`; `runs/repairs-1.3.rst`) |
| Rate over every supported size and offset, full-rate reads | at least 3.0 LLRs/cycle | 3.31 lowest (throughput model's estimate, above the RTL's 3.193) | throughput model sweep |
| Peak rate | 4.0 LLRs/cycle | 4.00 | bench workload |
| Read latency, uncontended | at most 7 cycles | 5 | bench workload, readout |
| Same-word accumulate on the next cycle | allowed | passes | bench rmw_hazards |
| Unique cells (top + one lane) | about 29,000; size check at most 22,500 top and 21,000 lane | first synthesis 28,516 at FIFO depth 16; sign-off count 28,588 (top 22,439, lane 6,149, buffers and ties aside; 24,615 and 6,556 with them) | synth-depth-16; size check of top-s20 and lane-s18 |
| Lane starting utilization | 52% | 52.1% | check_floorplan on the placed lane |
| Block outline | 1.5:1, at most 7,920,000 um2 | 3,440 x 2,300 um (1.50:1), 7,912,000 um2 | top-f22 |
| Partition outline | about 1:1.2, at most 1,505,000 um2 | 820 x 1,833 um (1:2.23), open; 1,503,900 um2 | lane-s18 |
| Channels between partitions | at most 40 um | 39.7 um | top-f22 |
| Lane setup and hold, every mode and corner | not negative | setup +0.342 ns (slow), hold +0.057 ns (fast), sign-off extraction | lane-s18 |
| Top setup and hold, every mode and corner | not negative | setup +0.118 ns (slow), hold +0.078 ns (fast), sign-off extraction, all 42 slack items | top-s20 |
| Flat timing, both levels, both modes | not negative | func: setup -0.028 ns (slow, `scan_in[3]` to a scan data pin in lane 3), open; hold +0.075 ns (fast); shift: setup +5.671 ns, hold +0.075 ns | flat_timing on top-f22 (pending row `flat_timing`) |
| Lane ports within their budgets (from release 1.2) | every port, max and min; each link between lanes covers period and wire with 0.15 ns | 14 of 1,920 readings outside (rst_n of lanes 2 and 3, five fast min readings), 9 link sums short by up to 0.101 ns, open | timing report on top-f19 |
| Spread of arrival at the lane taps | at most 80 ps | 0 ps at both corners; with the band tap 47 ps slow and 18 ps fast flat, 53 and 26 ps through the lane's views | clock_checks on top-f22; Clock Report, section 3.1 (top-f22, top-s20) |
| Skew through the hierarchy | at most 0.7 ns | 0.617 ns slow, 0.252 ns fast (reconvergence pessimism removed; 1.3: 0.676, 0.288) | clock_checks on top-f22 |
| Insertion delay | at most 5.1 ns | 2.630 ns slow (flat) | clock_checks on top-f22 |
| Hold buffers | under 10% of cell area | lane 2.32%, top 0.28% | hold_share on lane-f18, top-f22 |
| Static IR drop, lane / top | 2% / 1% of the supply | lane 0.034%, top 0.44% (4.79 mV) | lane-s18, top-r6 |
| Clock-pin slew at the typical corner | at most 150 ps | lane 100.3 ps, top 110.6 ps | lane-s18, top-s20 |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | no violation in either GDS | tm2_spacing on lane-f18, top-f22 |
| Scan chains shift | every chain | lane 2 chains shift 1,719 bits and top 8 chains 1,783 bits | scan_shift on lane-f18, top-f22 |
| Line and branch coverage | 90% | 99.0% / 98.4% (top), 99.4% / 98.0% (lane) | top-r6, lane-s18 |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30 and 17 of 20 (top), 27 of 30 and 19 of 20 (lane); survivors listed by the runs and in `runs/repairs-1.3.rst` | top-r6, lane-s18 |
| Lane sink spread below its pin | 0.2 ns (plan) | registers 2.246 to 2.630 ns from the block pin, slow (0.385 ns; 1.3: 0.157 ns), open | Clock Report, section 3.3 (top-f22, lane-f18; pending row `lane_sink_spread`) |
| Band to lane register latency, mean | 0.1 ns (clock budget) | band 0.011 ns after the lanes (slow), 0.024 ns after (fast) | Clock Report, section 7 (top-f22, lane-f18, top-s20, lane-s18) |
| Lane insertion from its first buffer | 1.2 ns, slow (release 1.2 aim) | 1.934 ns (1.1: 1.718 ns, 1.3: 1.863 ns), open; band from its tap 1.959 ns | Clock Report, section 3.2 (same runs) |
| Clock network on the workload, block | at most 32 mW (release 1.2 goal) | 22.43 mW (1.1: 49.35 mW) | top-s20, lane-s18 (clock report) |
| Clock network, lane / band and H-tree | 4.5 / 14 mW (goals) | 2.91 / 10.78 mW | lane-s18, top-s20 |
| Power on the workload | not limited | lane 10.01 mW, block 64.93 mW | lane-s18, top-s20 |
| Spare cells | about 1% | lane 96, band 264, with their tie cells (1.09% and 0.98% of the cells as counted in lane-f12 and top-f12) | hand-off spare lists of lane-f18 and top-f22 |

The runs are listed in `runs/runs.rst`, with records of the runs that
decided something. The bench figures are printed by the workload run of
`tb/harq_tb.sv` and read by `signoff`.

## Open items

Open items stand in `signoff/pending`, each with its figure and reason. The
main ones are these.

- Short subpackets behind a long one run below 3 LLRs per cycle (pending
  row `short_rates`): with full-rate reads a one-beat subpacket runs at
  1.33, and without reads a three-beat one at 2.00 (Specification, section
  14). Each crossbar lane link carries one entry per cycle, exactly the peak
  input rate, so a long subpacket leaves the crossbar FIFOs full, and with
  full-rate reads a lane drains 3 entries in 4 cycles when its entries all
  go to the macro that the read takes. Three attempts missed
  (`runs/repairs-1.3.rst`): the fence on the last beat, in this build; an
  input reserve for a new subpacket, which lifted every case without reads
  to 3.0 but not those with reads, and costs about 217 cells that the size
  limit does not leave (`runs/patches/input-reserve.patch`); and taking a
  beat when each lane FIFO has room for its own entries, which changed no
  lowest figure (`runs/patches/exact-room.patch`). Both patches apply to
  commit `fcdfcdd` and later, outside the build and CI. The first attempt
  is also kept as it was tried on release 1.3,
  `runs/patches/fence-on-last-beat.patch`, which applies to commit
  `8bb743c`; its change is in the RTL from commit `546d1ea`.
  `tests/rates/run.sh` fails on the miss and stays outside CI.
- Flat timing of both levels fails by 0.028 ns in functional mode at the
  slow corner (pending row `flat_timing`), from `scan_in[3]` to the scan
  data pin of lane 3's core reset register, which ignores that pin while
  `scan_en` is low. Two `buf_1` wire buffers that the top's ECO added drive
  the net at 1.54 and 1.44 ns of slew, and the lane's view gives its part of
  the path less delay than that slew brings, so sign-off's top timing holds
  it (+0.118 ns). An ECO that sizes the two buffers was not run.
- The top's DRC with the kit's extra rules (a front-end table and the
  latch-up rules LU.c and LU.c1, single-thread KLayout runs over the flat
  top, 14,216 s on release 1.2) was not run on the rebuilt layout; the
  release run top-r6 judges the kit's main deck.
- `make timing_report`, and so `make reports`, fails two checks (pending
  rows `port_budgets` and `port_links`): 14 of 1,920 port readings lie
  outside the lane's budgets, among them `rst_n` of lanes 2 and 3 at 2.234
  and 2.308 ns against 1.85 ns, since the lane's core reset now samples it at
  a D pin, and 9 sums of the links between lanes fall short by up to
  0.101 ns. Flat timing holds every such path (setup +0.171 ns, hold
  +0.091 ns); the budgets were not derived again, which needs a rebuild of
  both levels (`doc/timing.rst`, section 5).
- The lane outline is about 1:2.23 instead of 1:1.2 (pending row
  `lane_outline`). A 1:1.2 lane at 52% is 1,115 x 1,338 um; four of them
  make a 2.72:1 block in the built row, 14.23 mm2 in a row held to 1.5:1,
  or a 1:1.47 block two by two that meets the figures only turned on its
  side, with lanes 2 and 3 1,398 um from the band (`runs/lane-outline.rst`).
- The lane's registers spread 0.385 ns below the block's clock pin at the
  slow corner, over the plan's 0.2 ns (pending row `lane_sink_spread`). The
  lane of release 1.3 spread 0.157 ns; the rebuilt lane's tree, from the
  same flow and settings, came out wider and was not balanced again.
- The lane's insertion from its first buffer is 1.934 ns at the slow
  corner, not the 1.2 ns aimed at (pending row `lane_insertion`): the
  lane's registers are held to at least 1.88 ns below its pin so that the
  band's registers, which can only be delayed, stay within the clock
  budget's 0.1 ns of them (Design Plan, section 10.1). The skew through the
  hierarchy is 0.617 ns slow, against its 0.7 ns limit.
- The test `waiting_start` has a first beat wait about 24 cycles for its
  start state, by a delay estimated from the start engine's timing; a field
  write during that wait cannot be sent over the ring, whose writes land
  about 170 cycles apart, so the exact-values path for it has no test.
- Mutant survivors of the top's draw in the new logic: the re-park of the
  parked clear's tag in the cycle after its earlier clear is picked
  (`rtl/harq_done.sv`), which the ring's commit spacing does not let a test
  reach, and the start engine's common low-bit compare
  (`rtl/harq_start_engine.sv`); the bars are met (26 of 30, 17 of 20).
- The bench's twelve runs took 23.1 s of Verilator wall time together in
  run bench-34 (`runs/bench-mutants.rst`, section 11), under the 40 s that
  keeps gate-level and mutant runs short.
- `clear_renewed` and `reset_response` run at crossbar depth 16 only, and
  the long-subpacket rate sweep (3.193 LLRs per cycle lowest) was not
  repeated on this RTL.
- The router check passes with the 1.2 um lane clock pin. On a 2 um pin it
  marks both cuts of a two-cut landing, which meets the rule;
  `tests/landing` keeps that case.
- The H-tree channel buffers' rows get their rails from the tree script,
  not from the grid script, since the grid is built before the tree's
  places are known.

## Building

The required tools are the installed `signoff` command (the project's
sign-off; only its SIGNOFF PASS signs a level off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
its slang front end, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` also needs rumur
(Debian package `rumur`).

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks of the design, testbench, coverage and mutants at both levels, takes
the lane through placement, runs the early constraint checks at both levels
and holds the placed lane to its floorplan and scan targets. The goals are
left to the whole sign-off runs, since the top's outline goal needs a
layout that CI does not build. The CI run of commit `f43cfae` took
1,541 s (26 minutes) on 15 cores from a clean checkout, beside layout and
sign-off runs.

| Target | What it builds or runs |
|---|---|
| `make synth`, `make floorplan`, `make place` | each level under `build/<level>/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | the lane's later stages; the top's are `build/harq/cts.odb` to `build/harq/final.gds`, with the ECO stage `build/harq/eco.odb` and the fix stage `build/harq/fix.odb` before the last |
| `make lane_reports`, `make top_reports` | routed timing by mode and corner |
| `make own_checks` | the project's own checks (`scripts/checks.mk`) |
| `make views` | the lane's abstract and timing views for the top |
| `make bench` | the testbench runs through `signoff` |
| `make model` | the protocol models (rumur), outside CI |
| `make handoff` | the hand-off views of both levels under `build/handoff/`, with their manifest |
| `make reports` | the clock report with its check of the block's clock network against 32 mW, the clock network by role (`runs/clock-breakdown.rst`), the top-level timing report with its check of every lane port and link against its budget, and the hand-off notes' tables, from the final databases and the sign-off runs |
| `make input_hold_cells` | the hold cells behind each lane input, by port group |
| `make port_budgets` | the lane's budget constraints, the budget entries of its sign-off configuration and the budget tables, from the committed flat figures |
| `make ci` | the CI checks above |
| `make -j2 signoff` | every level to GDS, the hand-off views, both sign-off runs and the own checks; with `-j2` the lane's sign-off run goes while the top is built |
| `tests/rates/run.sh [seed ...]` | the short-subpacket rate test (`+test=short_rates`), outside CI; it fails (open items) |
| `tests/landing/run.sh` | the router check on the lane clock pin's landing, once the lane views are built |

Stages depend on the content of their inputs, not on file dates. `build/`
is a scratch folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the SRAM simulation model |
| `model/` | reference model, throughput model, vector generator, protocol models |
| `tests/cases/` | scenario vectors written by the reference model |
| `constraints/` | SDC by level and mode, the lane's generated port budgets and the flat figures they come from |
| `flow/` | flow library and per-level floorplan, pin, power and clock scripts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `views/harq_lane/` | the lane's abstract and timing views as the top reads them, generated by `make handoff` |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, review table, hand-off notes, clock and timing reports, release note, models |
| `runs/` | run table and run records |
