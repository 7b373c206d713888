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

The picture is the routed block of run top-f2: the four lanes in blue, the
top-logic cells in green, the pins in red, and the H-tree from the clock pin
at the middle of the south edge to the four lane taps and the band's tap.

**Status: not signed off.** The lane `harq_lane` passes its whole sign-off
run (run lane-s5), and the routed top misses setup at the slow corner and
has had no whole sign-off run, so the block is not signed off. RTL freeze is
declared at commit `6bd243b`: later RTL changes need a reason from a report,
a review or a failing test.

## Targets and results

The table gives each target of the specification against what has been
measured so far, with the run behind each figure. Bench figures come from
commit `6bd243b`. Layout runs are named in `runs/runs.rst`, which gives
their inputs.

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
| Block outline | 1.5:1 | 3,440 x 2,300 um (1.50:1) | top-f2 |
| Partition outline | about 1:1.2 | 820 x 1,833 um (1:2.23), open | lane-p5 |
| Channels between partitions | at most 40 um | 39.7 um | top-f2 |
| Lane setup and hold, routed, every mode and corner | not negative | setup +0.257 ns (slow), hold +0.001 ns (fast), sign-off extraction | lane-f7, lane-s4 |
| Top setup and hold, routed | not negative | after the repair stage on top-f2: setup +0.105 ns (slow), hold +0.099 ns (fast), flow extraction; the top rebuilt against the rebuilt lane (top-f3) reads -0.647 ns before repair, open | top-e1, top-f3 |
| Spread of arrival at the lane taps | at most 80 ps | taps drawn to equal length (2,647.38 um); not measured, open | top-f2 |
| Skew through the hierarchy | at most 0.7 ns | not measured, open | |
| Insertion delay | at most 5.1 ns | 3.349 ns slow (flow report) | top-f3 |
| Hold buffers | under 10% of cell area | 4.96% in the lane (lane-f5); top not measured | lane-f5 |
| Static IR drop, lane / top | 2% / 1% of the supply | lane 0.069% (VDD); top not run | lane-s4 |
| Clock-pin slew at the typical corner | at most 150 ps | lane 145.6 ps; top not run | lane-s4 |
| Line and branch coverage | 90% | 99.2% / 98.6% (top), 99.4% / 97.9% (lane) | CI run on commit `ab6b25a` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30 and 16 of 20 (top), 27 of 30 and 19 of 20 (lane) | CI run on commit `ab6b25a` |

The runs are listed in `runs/runs.rst`, with records of the runs that
decided something. The bench figures are printed by the workload run of
`tb/harq_tb.sv` and read by `signoff`.

## Open items

Open items stand in `signoff/pending`, each with its figure and reason. The
main ones are these.

- The lane outline is about 1:2.23 instead of 1:1.2. Four lanes in one row
  under a 1.5:1 block leave each lane tall and narrow, and a 2x2 arrangement
  would put lanes between the top logic and the decoder edge.
- The routed top misses setup at the slow corner before repair (-0.647 ns
  after the lane rebuild, run top-f3) on weak drivers between the ring stop
  and the descriptor table. The new repair stage on extracted parasitics
  brought the earlier routed top from -0.300 to +0.105 ns (run top-e1), but
  it has not yet run on top-f3, and the top's final GDS has not been
  rebuilt from a repaired database.
- The H-tree is drawn as special nets, so the timer sees it as a lumped load:
  the spread at the lane taps and the skew through the hierarchy are not
  measured yet, and the top has had no whole sign-off run.
- The lane's hold slack at the fast corner is 1 ps. Flat timing reads hold
  inside a block a few picoseconds worse than the block alone, so the lane
  needs more hold margin before flat timing can pass.
- The project's flat timing, scan shift simulation of the top and TopMetal2
  check have not yet run on the final databases.

## Building

The required tools are the installed `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
its slang front end, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` also needs rumur
(Debian package `rumur`).

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks of the design, testbench, coverage, mutants and goals at both levels,
takes the lane through placement, runs the early constraint checks at both
levels and holds the placed lane to its floorplan and scan targets. It took
9 minutes on 15 cores from a clean checkout.

| Target | What it builds or runs |
|---|---|
| `make synth`, `make floorplan`, `make place` | each level under `build/<level>/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | the lane's later stages; the top's are `build/harq/cts.odb` to `build/harq/final.gds` |
| `make lane_reports`, `make top_reports` | routed timing by mode and corner |
| `make own_checks` | the project's own checks (`scripts/checks.mk`) |
| `make views` | the lane's abstract and timing views for the top |
| `make bench` | the testbench runs through `signoff` |
| `make model` | the protocol models (rumur), outside CI |
| `make ci` | the CI checks above |
| `make signoff` | every level to GDS, both sign-off runs and the own checks |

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
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, review table, integration notes, models |
| `runs/` | run table and run records |
