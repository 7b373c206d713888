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

The picture is the repaired block of the release (run top-f12): the four
lanes in blue, the top-logic cells in green, the pins in red, and the H-tree
in orange, on TopMetal1 and TopMetal2 from the clock pin at the middle of
the south edge to the four lane clock pins and the band's tap. The routed
lane of run lane-f10, which lane-f12 repeats exactly, is in
`runs/images/harq_lane_routed.png`.

**Status: release 1.0 at commit `0f64afa`, signed off at both levels.**
`make -j2 signoff` from a clean checkout of commit `89c0f1f` built both
levels (runs lane-f12 and top-f12) and passed the lane's sign-off run
(lane-s12, SIGNOFF PASS harq_lane, 30 checks passed), then stopped in
`make handoff` at a folder it did not make. Commit `0f64afa` makes it and
changes no input of a flow stage; in the same clone brought to it,
`make -j2 signoff -o signoff_lane` wrote the hand-off views, ran the top's
sign-off run (top-s9, SIGNOFF PASS harq, 32 checks passed, DRC among them in
2 h 27 min) and the own checks, which all pass. Run top-s9's figures equal
those of the release run top-r1 and the table below. The
release bars (`signoff run --release`) pass at both levels on the same
databases (lane-r1, 30 passed; top-r1, 32 passed, DRC among them). A whole
`make -j2 signoff` from a clean checkout of commit `1b91d43`, the commit
before the H-tree's channel rows, passed at both levels (runs lane-s11 and
top-s8). The release note is `doc/release.rst`, the clock report
`doc/clock.rst`, the top-level timing report `doc/timing.rst` and the
hand-off notes `doc/handoff.rst`. RTL freeze is declared at commit
`6bd243b`: later RTL changes need a reason from a report, a review or a
failing test.

## Targets and results

The table gives each target of the specification against what has been
measured, with the run behind each figure. Bench figures come from commit
`6bd243b` and were read again by runs lane-s12 and top-s9. Layout runs are
named in `runs/runs.rst`, which gives their inputs; the own checks on
top-f12 and lane-f12 ran in `make -j2 signoff` on the sign-off extraction of
runs top-s9 and lane-s12.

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
| Block outline | 1.5:1, at most 7,920,000 um2 | 3,440 x 2,300 um (1.50:1), 7,912,000 um2 | top-f12, top-s9 (goal) |
| Partition outline | about 1:1.2, at most 1,505,000 um2 | 820 x 1,833 um (1:2.23), open; 1,503,900 um2 | lane-s12 |
| Channels between partitions | at most 40 um | 39.7 um | top-f12 |
| Lane setup and hold, every mode and corner | not negative | setup +0.151 ns (slow), hold +0.111 ns (fast), sign-off extraction | lane-s12 |
| Top setup and hold, every mode and corner | not negative | sign-off slack passes all 42 items; setup +0.166 ns (slow), hold +0.089 ns (fast) | top-s9 |
| Flat timing, both levels, both modes | not negative | setup +0.159 ns (slow), hold +0.089 ns (fast) | flat_timing on top-f12 |
| Spread of arrival at the lane taps | at most 80 ps | 0 ps at both corners; all five taps within 55 ps slow, 22 ps fast (flat) | clock_checks and clock report on top-f12 |
| Skew through the hierarchy | at most 0.7 ns | 0.493 ns slow, 0.229 ns fast (reconvergence pessimism removed) | clock_checks on top-f12 |
| Insertion delay | at most 5.1 ns | 2.540 ns slow (flat) | clock_checks on top-f12 |
| Hold buffers | under 10% of cell area | lane 2.12%, top 0.27% | hold_share on lane-f12, top-f12 |
| Static IR drop, lane / top | 2% / 1% of the supply | lane 0.043%, top 0.44% | lane-s12, top-s9 |
| Clock-pin slew at the typical corner | at most 150 ps | lane 55.0 ps, top 65.7 ps | lane-s12, top-s9 |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | no violation in either GDS | tm2_spacing on lane-f12, top-f12 |
| Scan chains shift | every chain | lane 2 and top 8 chains shift 1,783 bits | scan_shift on lane-f12, top-f12 |
| Line and branch coverage | 90% | 99.2% / 98.6% (top), 99.4% / 97.9% (lane) | CI run on commit `ab6b25a` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30 and 16 of 20 (top), 27 of 30 and 19 of 20 (lane) | CI run on commit `ab6b25a` |
| Lane sink spread below its pin | 0.2 ns (plan) | registers 1.571 to 1.796 ns slow (0.225 ns), 0.664 to 0.780 ns fast | sink_spread on lane-f10 (equal to lane-f12), sign-off extraction |
| Band to lane register latency, mean | 0.1 ns (clock budget) | band 72 ps after the lanes slow, 42 ps fast | clock report on top-f12 |
| Power on the workload | not limited | lane 14.45 mW (7.28 mW in the clock network), block 92.24 mW | lane-s12, top-s9 |
| Spare cells | about 1% | lane 96 (1.09% of 8,785), band 264 (0.98% of 26,812) | lane-f12, top-f12 |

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
- The lane's port budgets were not derived again from flat timing. Flat
  timing sees the response outputs `rs_*` at 124% of their 4.0 ns budget
  outside lane 3, `scan_in[0]` at 146% and `scan_out[1]` at 106%, and the
  `xb_*` and `scan_out[0]` outputs 1 and 36 ps below their 0 ns minimum;
  every flat path passes (`doc/timing.rst`, section 5).
- Inside the lanes the read path's own stages close with +0.279 ns (request
  registers to the SRAM's port B enable), +0.566 ns and +0.442 ns; the
  band's with at least +0.316 ns (`rd_req_*` inputs), lane 3's response
  with +1.98 ns (`doc/timing.rst`, section 3). The band's cells fill its
  western two thirds (the easternmost region holds 2 of 2,234 clock sinks).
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
| `constraints/` | SDC by level and mode |
| `flow/` | flow library and per-level floorplan, pin, power and clock scripts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `views/harq_lane/` | the lane's abstract and timing views as the top reads them, generated by `make handoff` |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, review table, hand-off notes, clock and timing reports, release note, models |
| `runs/` | run table and run records |
