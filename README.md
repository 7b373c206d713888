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

The picture is the repaired block of run top-f19: the four lanes in blue,
the top-logic cells in green, the pins in red, and the H-tree in orange, on
TopMetal1 and TopMetal2 from the clock pin at the middle of the south edge
to the four lane clock pins and the band's tap. The routed lane of run
lane-f17 is in `runs/images/harq_lane_routed.png`.

**Status: release 1.3. Its layout, runs lane-f17 and top-f19, was built
from the RTL and flow of commit `25e2cdf`; the later commits change the
testbench, the lane's committed views and the documents only. The lane's whole sign-off run lane-s17 and its release
run lane-r4 end SIGNOFF PASS harq_lane. The top's run top-s18 left out DRC and
failed only LVS and the check of the levels, because the lane's run had
not ended when it started; the top's release run
top-r5 repeats every check, with the kit's main DRC deck, and ends SIGNOFF
PASS harq (31 passed, its record check holding the committed figures). The
top's DRC with the kit's extra rules, about four hours at this size, was
not run on the rebuilt layout (open items).** Release 1.3 mends three faults of release 1.2: a
first beat that waits for its clear or its start state keeps the entry it
arrived with, a clear is not picked while its tag's subpacket starts, and
the core reset enters the lanes and the top logic at a `clk` edge, so the
SRAM macros' inputs change only at edges. Short subpackets still run below
3 LLRs per cycle (`tests/rates/run.sh` fails, pending row `short_rates`).
The top logic counts 22,023 cells at the size check against 22,500. The
block's clock network takes 21.72 mW on the workload (target 32 mW) and the
block 64.05 mW. `make timing_report`, and so `make reports`, fails its
checks of the lane budgets and of the links between lanes, since the
budgets were not derived again (open items, `signoff/pending`).
Release 1.2 is commit `a155dbd`, release 1.1 `7714f2a` and release 1.0
`0f64afa`. The release note is `doc/release.rst`, the clock report
`doc/clock.rst`, the top-level timing report `doc/timing.rst` and the
hand-off notes `doc/handoff.rst`. RTL freeze is declared at commit
`6bd243b`: later RTL changes need a reason from a report, a review or a
failing test, and release 1.3's come from the failing tests and the size
check given in `runs/repairs.rst`.

## Targets and results

The table gives each target of the specification against what has been
measured, with the run behind each figure, from release 1.3. Bench figures
come from commit `deff732` and were read by runs lane-s17, top-s18, lane-r4
and top-r5. Layout runs are named in `runs/runs.rst`, which gives their
inputs: lane-f17 and top-f19 are the builds, and the sign-off runs lane-s17,
top-s18, top-s19 (power alone, after the lane's run), lane-r4 and top-r5 read
them. The own checks ran on top-f19 and lane-f17 with the extraction of
top-s18 and lane-s17.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 25,600-LLR subpacket, first beat to done | at most 8,700 cycles | 6,770 | bench workload |
| Rate averaged over any subpacket | at least 3.0 LLRs/cycle | long subpackets: 3.193 lowest (N = 5,120, s = 17,136, L = 7,680, full-rate sequential reads of another region, lead met), 3.215 for the workload's loaded first transmission in such a run; short subpackets miss: 1.00 for a one-beat subpacket behind a long one with full-rate reads, 2.00 and 2.67 for one- and two-beat subpackets back to back in an idle block, open | long: RTL sweep of every supported size at offsets 0, 5N - 4 and random, lengths 3N/2 to 5N, run outside the repository's tests; short: `tests/rates/run.sh 1 2 3 4` (Specification, section 14; pending row `short_rates`) |
| Rate over every supported size and offset, full-rate reads | at least 3.0 LLRs/cycle | 3.31 lowest (throughput model's estimate, above the RTL's 3.193) | throughput model sweep |
| Peak rate | 4.0 LLRs/cycle | 4.00 | bench workload |
| Read latency, uncontended | at most 7 cycles | 5 | bench workload, readout |
| Same-word accumulate on the next cycle | allowed | passes | bench rmw_hazards |
| Unique cells (top + one lane) | about 29,000; size check at most 22,500 top and 21,000 lane | first synthesis 28,516 at FIFO depth 16; sign-off count 28,109 (top 22,023, lane 6,086, buffers and ties aside; 24,195 and 6,508 with them) | synth-depth-16; size check on top-f19 and lane-f17 |
| Lane starting utilization | 52% | 52.1% | check_floorplan on the placed lane |
| Block outline | 1.5:1, at most 7,920,000 um2 | 3,440 x 2,300 um (1.50:1), 7,912,000 um2 | top-f19 |
| Partition outline | about 1:1.2, at most 1,505,000 um2 | 820 x 1,833 um (1:2.23), open; 1,503,900 um2 | lane-s17 |
| Channels between partitions | at most 40 um | 39.7 um | top-f19 |
| Lane setup and hold, every mode and corner | not negative | setup +0.230 ns (slow), hold +0.048 ns (fast), sign-off extraction | lane-s17 |
| Top setup and hold, every mode and corner | not negative | setup +0.171 ns (slow), hold +0.091 ns (fast), sign-off extraction, all 42 slack items | top-s18 |
| Flat timing, both levels, both modes | not negative | setup +0.171 ns (slow), hold +0.091 ns (fast) | flat_timing on top-f19 |
| Lane ports within their budgets (from release 1.2) | every port, max and min; each link between lanes covers period and wire with 0.15 ns | 14 of 1,920 readings outside (rst_n of lanes 2 and 3, five fast min readings), 9 link sums short by up to 0.101 ns, open | timing report on top-f19 |
| Spread of arrival at the lane taps | at most 80 ps | 0 ps at both corners; with the band tap 52 ps slow and 21 ps fast flat, 56 and 28 ps through the lane's views | clock_checks on top-f19; Clock Report, section 3.1 (top-f19, top-s18) |
| Skew through the hierarchy | at most 0.7 ns | 0.676 ns slow, 0.288 ns fast (reconvergence pessimism removed; 1.2: 0.630, 0.256) | clock_checks on top-f19 |
| Insertion delay | at most 5.1 ns | 2.642 ns slow (flat) | clock_checks on top-f19 |
| Hold buffers | under 10% of cell area | lane 2.32%, top 0.28% | hold_share on lane-f17, top-f19 |
| Static IR drop, lane / top | 2% / 1% of the supply | lane 0.044%, top 0.44% (4.79 mV) | lane-s17, top-s18 |
| Clock-pin slew at the typical corner | at most 150 ps | lane 81.9 ps, top 116.5 ps | lane-s17, top-s18 |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | no violation in either GDS | tm2_spacing on lane-f17, top-f19 |
| Scan chains shift | every chain | lane 2 chains shift 1,719 bits and top 8 chains 1,783 bits | scan_shift on lane-f17, top-f19 |
| Line and branch coverage | 90% | 99.2% / 98.7% (top), 99.4% / 98.0% (lane) | top-s18, lane-s17 |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30 and 17 of 20 (top), 27 of 30 and 19 of 20 (lane); survivors listed by the runs | top-s18, lane-s17 |
| Lane sink spread below its pin | 0.2 ns (plan) | registers 2.407 to 2.565 ns from the block pin, slow (0.157 ns; 1.2: 0.342 ns) | Clock Report, section 5 (top-f19, lane-f17) |
| Band to lane register latency, mean | 0.1 ns (clock budget) | band 0.024 ns before the lanes (slow), 0.006 ns after (fast) | Clock Report, section 7 (top-f19, lane-f17, top-s18, lane-s17) |
| Lane insertion from its first buffer | 1.2 ns, slow (release 1.2 aim) | 1.863 ns (1.1: 1.718 ns), open; band from its tap 1.993 ns | Clock Report, section 3.2 (same runs) |
| Clock network on the workload, block | at most 32 mW (release 1.2 goal) | 21.72 mW (1.1: 49.35 mW) | top-s18, lane-s17 (clock report) |
| Clock network, lane / band and H-tree | 4.5 / 14 mW (goals) | 2.78 / 10.60 mW | lane-s17, top-s18 |
| Power on the workload | not limited | lane 9.91 mW, block 64.05 mW | lane-s17, top-s19 |
| Spare cells | about 1% | lane 96, band 264, with their tie cells (1.09% and 0.98% of the cells as counted in lane-f12 and top-f12) | hand-off spare lists of lane-f17 and top-f19 |

The runs are listed in `runs/runs.rst`, with records of the runs that
decided something. The bench figures are printed by the workload run of
`tb/harq_tb.sv` and read by `signoff`.

## Open items

Open items stand in `signoff/pending`, each with its figure and reason. The
main ones are these.

- Short subpackets run below 3 LLRs per cycle (pending row `short_rates`):
  with full-rate reads a one-beat subpacket behind a long one runs at 1.00,
  and one- and two-beat subpackets back to back in an idle block at 2.00
  and 2.67 (Specification, section 14). Each last beat is followed by a
  fence that takes a generator cycle and a FIFO entry, and behind a long
  subpacket the FIFOs drain below 4 LLRs per cycle while reads take port B.
  `tests/rates/run.sh` fails on it and stays outside CI. Carrying the fence
  on the last beat lifted the cases without reads in simulation but not
  those with reads, and is kept unapplied as
  `runs/patches/fence-on-last-beat.patch` (`runs/repairs.rst`).
- The top's DRC with the kit's extra rules (a front-end table and the
  latch-up rules LU.c and LU.c1, single-thread KLayout runs over the flat
  top, 14,216 s on release 1.2) was not run on the rebuilt layout; the
  release run top-r5 judges the kit's main deck.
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
- The lane's insertion from its first buffer is 1.863 ns at the slow
  corner, not the 1.2 ns aimed at (pending row `lane_insertion`): the
  lane's registers are held to at least 1.88 ns below its pin so that the
  band's registers, which can only be delayed, stay within the clock
  budget's 0.1 ns of them (Design Plan, section 10.1). The skew through the
  hierarchy is 0.676 ns slow, close to its 0.7 ns limit.
- The test `waiting_start` has a first beat wait about 24 cycles for its
  start state, by a delay estimated from the start engine's timing; a field
  write during that wait cannot be sent over the ring, whose writes land
  about 170 cycles apart, so the exact-values path for it has no test.
- Mutant survivors of the top's draw in the new logic: the clear request's
  running term of `clear_busy` (`rtl/harq_done.sv`) and the start engine's
  common low-bit compare (`rtl/harq_start_engine.sv`) have no test that
  catches their mutants; the bars are met (26 of 30, 17 of 20).
- The bench's twelve runs take about 42 s of simulation, over the 40 s that
  keeps gate-level and mutant runs short.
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
layout that CI does not build. The CI run of the last landing took
833 s (14 minutes) on 15 cores from a clean checkout.

| Target | What it builds or runs |
|---|---|
| `make synth`, `make floorplan`, `make place` | each level under `build/<level>/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | the lane's later stages; the top's are `build/harq/cts.odb` to `build/harq/final.gds` |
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
