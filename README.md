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

The picture is the repaired block of release 1.1 (run top-f15): the four
lanes in blue, the top-logic cells in green, the pins in red, and the H-tree
in orange, on TopMetal1 and TopMetal2 from the clock pin at the middle of
the south edge to the four lane clock pins and the band's tap. The routed
lane of run lane-f14 is in `runs/images/harq_lane_routed.png`.

**Status: release 1.1 at commit `7714f2a`, signed off at both levels.**
`make -j2 signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
`7714f2a`, with an empty home folder, built both levels (runs lane-f14 and
top-f15), ended SIGNOFF PASS harq_lane (lane-s14, 29 checks passed and the
record written) and SIGNOFF PASS harq (top-s12, 31 checks passed, DRC with the kit's extra rules among them in 9,260 s), passed every
own check and exited with status 0 (4 h 7 min on 15 cores). The release bars
(`signoff run --release`) pass at both levels on the same databases
(lane-r2, 30 passed; top-r2, 32 passed). Release 1.1 takes the lane's port
budgets from flat timing of release 1.0 (`doc/timing.rst`, section 5, and
`runs/port-budgets.rst`) and adds a sizing pass to the top's ECO stage. Commit
`6fe4393`, after the release commit, adds two testbench cases; `make ci` on
it passes. Release 1.0 is commit `0f64afa`. The release note is
`doc/release.rst`, the clock report `doc/clock.rst`, the top-level timing
report `doc/timing.rst` and the hand-off notes `doc/handoff.rst`. RTL freeze
is declared at commit `6bd243b`: later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

The table gives each target of the specification against what has been
measured, with the run behind each figure. Bench figures come from commit
`6bd243b` and were read again by runs lane-s14 and top-s12. Layout runs are
named in `runs/runs.rst`, which gives their inputs; the own checks on
top-f15 and lane-f14 ran in the release's `make -j2 signoff` on the sign-off
extraction of runs top-s12 and lane-s14.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 25,600-LLR subpacket, first beat to done | at most 8,700 cycles | 6,770 | bench workload |
| Rate averaged over any subpacket | at least 3.0 LLRs/cycle | 3.23 (loaded first transmission with full-rate reads) | bench workload |
| Rate over every supported size and offset, full-rate reads | at least 3.0 LLRs/cycle | 3.31 worst (estimate) | throughput model sweep |
| Peak rate | 4.0 LLRs/cycle | 4.00 | bench workload |
| Read latency, uncontended | at most 7 cycles | 5 | bench workload, readout |
| Same-word accumulate on the next cycle | allowed | passes | bench rmw_hazards |
| Unique cells (top + one lane) | about 29,000 | 28,516 at FIFO depth 16 | synth-depth-16 |
| Lane starting utilization | 52% | 52.1% | check_floorplan on the placed lane |
| Block outline | 1.5:1, at most 7,920,000 um2 | 3,440 x 2,300 um (1.50:1), 7,912,000 um2 | top-f15, top-s12 (goal) |
| Partition outline | about 1:1.2, at most 1,505,000 um2 | 820 x 1,833 um (1:2.23), open; 1,503,900 um2 | lane-s14 |
| Channels between partitions | at most 40 um | 39.7 um | top-f15 |
| Lane setup and hold, every mode and corner | not negative | setup +0.291 ns (slow), hold +0.081 ns (fast), sign-off extraction | lane-s14 |
| Top setup and hold, every mode and corner | not negative | sign-off slack passes all 42 items; setup +0.126 ns (slow), hold +0.091 ns (fast) | top-s12 |
| Flat timing, both levels, both modes | not negative | setup +0.153 ns (slow), hold +0.091 ns (fast) | flat_timing on top-f15 |
| Lane ports within their budgets (from release 1.1) | every port, max and min | every max; 3 ring outputs below their min by up to 0.093 ns, open | timing report on top-f15 |
| Spread of arrival at the lane taps | at most 80 ps | 0 ps at both corners; all five taps within 53 ps slow, 21 ps fast (flat) | clock_checks on top-f15, clock report on top-f14 (equal) |
| Skew through the hierarchy | at most 0.7 ns | 0.489 ns slow, 0.217 ns fast (reconvergence pessimism removed) | clock_checks on top-f15 |
| Insertion delay | at most 5.1 ns | 2.510 ns slow (flat) | clock report on top-f14 (equal to top-f15) |
| Hold buffers | under 10% of cell area | lane 2.03%, top 0.30% | hold_share on lane-f14, top-f15 |
| Static IR drop, lane / top | 2% / 1% of the supply | lane 0.043%, top 0.44% | lane-s14, top-s12 |
| Clock-pin slew at the typical corner | at most 150 ps | lane 53.9 ps, top 69.9 ps | lane-s14, top-s12 |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | no violation in either GDS | tm2_spacing on lane-f14, top-f15 |
| Scan chains shift | every chain | lane 2 and top 8 chains shift 1,783 bits | scan_shift on lane-f14, top-f15 |
| Line and branch coverage | 90% | 99.2% / 98.6% (top), 99.4% / 97.9% (lane) | CI run on commit `6fe4393` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30 and 17 of 20 (top), 27 of 30 and 19 of 20 (lane) | CI run on commit `6fe4393` |
| Lane sink spread below its pin | 0.2 ns (plan) | registers 1.390 to 1.616 ns slow (0.226 ns), from the pin without a driving cell | lane clock report of lane-f14 |
| Band to lane register latency, mean | 0.1 ns (clock budget) | band 67 ps after the lanes slow, 36 ps fast | clock report on top-f14 (equal to top-f15) |
| Power on the workload | not limited | lane 14.46 mW (7.29 mW in the clock network), block 92.24 mW | lane-s14, top-s12 |
| Spare cells | about 1% | lane 96, band 264, as counted in lane-f12 (1.09% of 8,785) and top-f12 (0.98% of 26,812) | lane-f14, top-f15 |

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
- The lane's insertion is 1.75 ns at the slow corner, where about 1 ns would
  serve its size: the tree stage's estimate of the strip trunk asked for
  root buffers that routing did not need, and the repair stage can only add
  delay.
- Three lane-to-lane ring outputs miss their new minimum delay at the fast
  corner: lane 2's `ring_out_data[3]` reads 0.157 ns against 0.25 ns, and
  `scan_out[1]` of lanes 0 and 1 read 0.187 and 0.248 ns against 0.27 ns.
  Both ends of these paths are lane ports and took the same flat hold
  margin. Flat hold passes; the ports are recorded, not derived again
  (`runs/port-budgets.rst`). `make timing_report` fails its budget check on
  them.
- On the lane-to-lane ring links the two max delays of one link sum to less
  than the ring period, as in release 1.0, so the lane's budgets alone do
  not guarantee those links; flat timing does (+29.6 ns).
- Each lane keeps a delay cell on each of its 60 link inputs: its repair
  holds 0.1 ns of hold margin above the new minimums of 0.06 to 0.09 ns,
  and flat timing would hold those paths without them by about 0.12 ns.
- Inside the lanes the read path's own stages close with +0.544 ns (request
  registers to the SRAM's port B enable), +0.455 ns and +0.430 ns; the
  band's with at least +0.153 ns (`rd_req_*` inputs into a readout clock
  gate), lane 3's response with +1.87 ns (`doc/timing.rst`, section 3). The
  band's cells fill its western two thirds.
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
layout that CI does not build. It took 9 minutes on 15 cores from a clean
checkout.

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
| `make reports` | the clock report, the top-level timing report with its check of every lane port against its budget, and the hand-off notes' tables, from the final databases and the sign-off runs |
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
