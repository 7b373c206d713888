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

The picture is the repaired block of the release 1.2 build (run top-f17): the four
lanes in blue, the top-logic cells in green, the pins in red, and the H-tree
in orange, on TopMetal1 and TopMetal2 from the clock pin at the middle of
the south edge to the four lane clock pins and the band's tap. The routed
lane of run lane-f15 is in `runs/images/harq_lane_routed.png`.

**Status: release 1.2 is commit `a155dbd`. Its release runs lane-r3 and
top-r3 end SIGNOFF PASS harq_lane and SIGNOFF PASS harq; the uninterrupted
`make -j2 signoff` from a clean checkout of that commit had passed every
check at both levels but the top's DRC with the kit's extra rules, which
was still running when this was written (open items); the whole top run
top-s16 on equal databases, with those rules, ends SIGNOFF PASS harq.**
Release 1.2 recovers power in the clock network: the block's clock network
takes 22.54 mW on the workload, against 49.35 mW in release 1.1 and a
target of 32 mW (`runs/clock-power.rst`, `runs/clock-breakdown.rst`). The
make built both levels (lane-f16, top-f18) equal to the development builds
lane-f15 and top-f17; its lane run lane-s16 ends SIGNOFF PASS harq_lane
(30 passed, the record check holding the committed figures), its hand-off
manifest reads clean, and every own check passes on its databases. The
release commit's figures in `runs/signoff.csv` come from lane-s15 (a whole
run with `--record`) and top-s15 (`--record` with every check but DRC);
top-r3's record check holds them. `make timing_report`, and so
`make reports`, fails its check of the links between lanes on eight
readings, and the lane's insertion misses the 1.2 ns aimed at (open items,
`signoff/pending`).
Release 1.1 (`7714f2a`) was signed off by `make -j2 signoff
SIGNOFF_FLAGS=--record` from a clean checkout (lane-s14, top-s12) and the
release runs lane-r2 and top-r2; release 1.0 is commit `0f64afa`. The
release note is `doc/release.rst`, the clock report `doc/clock.rst`, the
top-level timing report `doc/timing.rst` and the hand-off notes
`doc/handoff.rst`. RTL freeze is declared at commit `6bd243b`: later RTL
changes need a reason from a report, a review or a failing test; release
1.2 changes none.

## Targets and results

The table gives each target of the specification against what has been
measured, with the run behind each figure, from release 1.2. Bench figures
come from commit `6bd243b` and were read again by runs lane-s15, top-s15,
lane-r3 and top-r3. Layout runs are named in `runs/runs.rst`, which gives
their inputs: lane-f15 (from commit `b0dde6e`) and top-f17 (from `9a0dc27`)
are the development builds, and lane-f16 and top-f18, built from the release
commit `a155dbd` with the same flow inputs, equal them; the sign-off runs
lane-s15, top-s15, lane-s16, lane-r3 and top-r3 read the same figures from
them. The own checks ran on top-f17 and lane-f15 with the extraction of
top-s14 and lane-s15, and again on top-f18 and lane-f16 with that of
top-s17 and lane-s16, with the same results.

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
| Block outline | 1.5:1, at most 7,920,000 um2 | 3,440 x 2,300 um (1.50:1), 7,912,000 um2 | top-f17 |
| Partition outline | about 1:1.2, at most 1,505,000 um2 | 820 x 1,833 um (1:2.23), open; 1,503,900 um2 | lane-s15 |
| Channels between partitions | at most 40 um | 39.7 um | top-f17 |
| Lane setup and hold, every mode and corner | not negative | setup +0.244 ns (slow), hold +0.056 ns (fast), sign-off extraction | lane-s15 |
| Top setup and hold, every mode and corner | not negative | setup +0.360 ns (slow), hold +0.091 ns (fast), sign-off extraction, all 42 slack items | top-s15 |
| Flat timing, both levels, both modes | not negative | setup +0.253 ns (slow), hold +0.091 ns (fast) | flat_timing on top-f17 |
| Lane ports within their budgets (from release 1.2) | every port, max and min; each link between lanes covers period and wire with 0.15 ns | every port; 8 link readings use up to 0.039 ns of the 0.15 ns, open | timing report on top-f17 |
| Spread of arrival at the lane taps | at most 80 ps | 0 ps at both corners; with the band tap 54 ps slow and 22 ps fast flat, 59 and 30 ps through the lane's views | clock_checks on top-f17; Clock Report, section 3.1 (top-f17, top-s15) |
| Skew through the hierarchy | at most 0.7 ns | 0.630 ns slow, 0.256 ns fast (reconvergence pessimism removed; 1.1: 0.489, 0.217) | clock_checks on top-f17 |
| Insertion delay | at most 5.1 ns | 2.608 ns slow (flat) | clock_checks on top-f17 |
| Hold buffers | under 10% of cell area | lane 2.25%, top 0.46% | hold_share on lane-f15, top-f17 |
| Static IR drop, lane / top | 2% / 1% of the supply | lane 0.036%, top 0.44% (4.79 mV) | lane-s15, top-s15 |
| Clock-pin slew at the typical corner | at most 150 ps | lane 87.4 ps, top 114.9 ps (1.1: 53.9 and 69.9 ps) | lane-s15, top-s15 |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | no violation in either GDS | tm2_spacing on lane-f15, top-f17 |
| Scan chains shift | every chain | lane 2 chains shift 1,719 bits and top 8 chains 1,783 bits | scan_shift on lane-f15, top-f17 |
| Line and branch coverage | 90% | 99.2% / 98.6% (top), 99.4% / 97.9% (lane) | top-s15, lane-s15 |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30 and 17 of 20 (top, survivors listed by the run), 27 of 30 and 19 of 20 (lane) | top-s15, lane-s15 |
| Lane sink spread below its pin | 0.2 ns (plan) | registers 1.447 to 1.789 ns slow (0.342 ns; 1.1: 0.226 ns), from the pin without a driving cell | lane clock report of lane-f15 |
| Band to lane register latency, mean | 0.1 ns (clock budget) | band 0.039 ns before the lanes (slow), 0.005 ns after (fast); 1.1: 0.067 and 0.036 ns after | Clock Report, section 7 (top-f17, lane-f15, top-s15, lane-s15) |
| Lane insertion from its first buffer | 1.2 ns, slow (release 1.2 aim) | 1.903 ns (1.1: 1.718 ns), open; band from its tap 1.925 ns (1.1: 1.858 ns) | Clock Report, section 3.2 (same runs) |
| Clock network on the workload, block | at most 32 mW (release 1.2 goal) | 1.1: 49.35 mW; 1.2: 22.54 mW | 1.1: top-s12, lane-s14; 1.2: top-s15, lane-s15 (clock report) |
| Clock network, lane / band and H-tree | 4.5 / 14 mW (goals) | 1.1: 7.29 / 20.20 mW; 1.2: 2.75 / 11.54 mW | 1.1: lane-s14, top-s12; 1.2: lane-s15, top-s15 |
| Power on the workload | not limited | 1.1: lane 14.46 mW, block 92.24 mW; 1.2: lane 9.83 mW, block 65.02 mW | 1.1: lane-s14, top-s12; 1.2: lane-s15, top-s15 |
| Spare cells | about 1% | lane 96, band 264, with their tie cells (1.09% and 0.98% of the cells as counted in lane-f12 and top-f12) | hand-off spare lists of lane-f15 and top-f17 |

The runs are listed in `runs/runs.rst`, with records of the runs that
decided something. The bench figures are printed by the workload run of
`tb/harq_tb.sv` and read by `signoff`.

## Open items

Open items stand in `signoff/pending`, each with its figure and reason. The
main ones are these.

- The lane outline is about 1:2.23 instead of 1:1.2 (pending row
  `lane_outline`). A 1:1.2 lane at 52% is 1,115 x 1,338 um; four of them
  make a 2.72:1 block in the built row, 14.23 mm2 in a row held to 1.5:1,
  or a 1:1.47 block two by two that meets the figures only turned on its
  side, with lanes 2 and 3 1,398 um from the band (`runs/lane-outline.rst`).
- The uninterrupted `make -j2 signoff` of the release commit had not
  ended when this was written: its top run top-s17 had passed every check
  but DRC and was still in the kit's extra rules (a front-end table and the
  latch-up rules LU.c and LU.c1, single-thread KLayout runs over the flat
  top) at 02:22 on 12-27, three hours into the DRC, so its verdict and the make's own-check step
  are not recorded; the own checks ran on its databases separately and
  pass. The whole run top-s16 with `--record` on the equal development
  databases ends SIGNOFF PASS harq (31 passed, its DRC with the extra rules
  14,216 s), and the release runs, whose DRC leaves out the extra rules at
  this size, pass (`doc/release.rst`, section 1.3).
- `make timing_report`, and so `make reports`, fails its link check: on
  eight readings (four links between lanes, both modes) the two ends of a
  link use up to 0.039 ns of the 0.15 ns allowed for the neighbouring
  lanes' ring-clock offset and OCV, because the rebuilt block's wires are
  up to 0.039 ns longer than those of release 1.1, from which the split was
  derived. Every port is within its budget, each sum covers the period and
  the wire, and flat timing holds the links; the budgets were not derived
  again (`doc/timing.rst`, section 5; pending row `port_links`).
- The lane's insertion from its first buffer is 1.903 ns at the slow
  corner (1.718 ns in release 1.1), not the 1.2 ns aimed at (pending row
  `lane_insertion`): the band's registers, which can only be delayed, came
  0.30 ns after the lanes' at the top's tree stage, so the lane is held to
  at least 1.88 ns below its pin (Design Plan, section 10.1). The band's
  mean register then lies 0.039 ns before the lanes' (slow) and 0.005 ns
  after (fast), within the clock budget's 0.1 ns.
- The skew through the hierarchy rose from 0.489 to 0.630 ns at the slow
  corner (limit 0.7 ns), and the lane's registers spread over 0.342 ns
  below its pin against the plan's 0.2 ns (pending row `lane_sink_spread`).
- The lanes keep 54 delay cells each on their band-to-lane link paths (60
  in release 1.1); flat timing would hold those paths without them by
  about 0.058 ns (estimate).
- Inside the lanes the read path's own stages close with +0.297 ns
  (request registers to the SRAM's port B enable), +0.531 ns and +0.253 ns;
  the band's with at least +0.255 ns (`rd_req_*` inputs), lane 3's response
  with +2.07 ns (`doc/timing.rst`, section 3). The band's cells fill its
  western two thirds.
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
