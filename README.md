# Dessau-HARQ

Dessau-HARQ is the turbo symbol dematcher and HARQ soft combiner of a
1xEV-DO/cdma2000 modem, in IHP SG13G2 at 122.88 MHz. It takes four 6-bit LLRs
per cycle from the demapper, deinterleaves them into the rate-1/5 mother
codeword with pruning, repetition and puncturing, and adds them with
saturation into a soft buffer of 32,768 8-bit sums held in 16 two-port
SRAMs. The turbo decoder reads the buffer in 128-bit words of 16 LLRs. The
top level `harq` holds the top logic and places the hardened partition
`harq_lane` four times.

![Placed block: four lanes in one row over the top-logic band](runs/images/harq_placed.png)

The picture is the placed block of run top-p4 (lanes in blue, top-logic
cells in green, pins in red).

**Status: not signed off.** Both levels are placed on their designed
floorplans with positive slack at the slow corner. Clock trees, routing,
GDS and the full sign-off are the next stage.

## Targets and results

The table gives each target of the specification against what has been
measured so far, with the run behind each figure. Bench figures come from
commit `df4783c`, and placement figures from the runs named in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 25,600-LLR subpacket, first beat to done | at most 8,700 cycles | 6,770 | bench workload |
| Rate averaged over any subpacket | at least 3.0 LLRs/cycle | 3.23 (loaded first transmission with full-rate reads) | bench workload |
| Rate over every supported size and offset, full-rate reads | at least 3.0 LLRs/cycle | 3.31 worst | throughput model sweep |
| Peak rate | 4.0 LLRs/cycle | 4.00 | bench workload |
| Read latency, uncontended | at most 7 cycles | 5 | bench workload, readout |
| Same-word accumulate on the next cycle | allowed | passes | bench rmw_hazards |
| Unique cells (top + one lane) | about 29,000 | 28,516 at FIFO depth 16 | synth-depth-16 |
| Lane starting utilization | 52% | 51.9% | lane-p5 |
| Block outline | 1.5:1 | 3,440 x 2,300 um (1.50:1) | top-p4 |
| Partition outline | about 1:1.2 | 820 x 1,833 um (1:2.23), open | lane-p5 |
| Channels between partitions | at most 40 um | 40 um | top-p4 |
| Placed setup, slow corner, 5% OCV | WNS no worse than -0.41 ns | lane +0.038 ns, top +0.044 ns | lane-p5, top-p4 |
| Spread of arrival at the lane taps | at most 80 ps | not built yet | |
| Skew through the hierarchy | at most 0.7 ns | not built yet | |
| Insertion delay | at most 5.1 ns | not built yet | |
| Hold buffers | under 10% of cell area | not built yet | |
| Static IR drop, lane / top | 2% / 1% of the supply | not run yet | |
| Port budgets (3.7, 3.3, 4.1 ns; ring 40%) | met at sign-off | constrained, not yet timed with a tree | |
| Line and branch coverage | 90% | 99.2% / 98.6% (top), 99.4% / 97.9% (lane) | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30 and 16 of 20 (top), 26 of 30 and 18 of 20 (lane) | signoff mutants, mut-2 |

The runs are listed in `runs/runs.rst`, with records of the runs that
decided something. The bench figures are printed by the workload run of
`tb/harq_tb.sv` and read by `signoff`.

## Open items

Open items stand in `signoff/pending`, each with its figure and reason. The
main ones are these.

- The lane outline is about 1:2.23 instead of 1:1.2. Four lanes in one row
  under a 1.5:1 block leave each lane tall and narrow, and a 2x2 arrangement
  would put lanes between the top logic and the decoder edge.
- Scan chains are replaced but not yet stitched, the clock trees and the
  H-tree are not yet built, and neither level is routed, so every check from
  gate simulation onwards has not run.
- RTL freeze is not yet declared.

## Building

The required tools are the installed `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
its slang front end, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` also needs rumur
(Debian package `rumur`).

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks of the design, testbench, coverage and mutants at both levels, takes
the lane through global placement, runs the early constraint checks at
both levels and holds the placed lane to its floorplan and scan targets.

| Target | What it builds or runs |
|---|---|
| `make synth`, `make floorplan`, `make place` | each level under `build/<level>/` |
| `make views` | the lane's abstract and timing views for the top |
| `make bench` | the testbench runs through `signoff` |
| `make model` | the protocol models (rumur), outside CI |
| `make ci` | the CI checks above |
| `make signoff` | every level and the full sign-off run |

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
