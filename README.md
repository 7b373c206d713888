# Dessau-HARQ

Dessau-HARQ is the turbo symbol dematcher and HARQ soft combiner of a
1xEV-DO/cdma2000 modem, in IHP SG13G2 at 122.88 MHz. It takes four 6-bit LLRs
per cycle from the demapper, deinterleaves them into the rate-1/5 mother
codeword with pruning, repetition and puncturing, and adds them with
saturation into a soft buffer of 32,768 8-bit sums held in 16 two-port
SRAMs. The turbo decoder reads the buffer in 128-bit words of 16 LLRs. The
top level `harq` holds the top logic and places the hardened partition
`harq_lane` four times.

![Routed block: four lanes in one row over the top-logic band](runs/images/harq_routed.png)

The picture is the final block of run top-f6: the four lanes in blue, the
top-logic cells in green and the pins in red. The H-tree, which runs on
TopMetal1 and TopMetal2 from the clock pin at the middle of the south edge
to the four lane clock pins and the band's tap, is not drawn in it.

**Status: not signed off.** The lane `harq_lane` passes its whole sign-off
run (run lane-s6, SIGNOFF PASS). `make -j2 signoff` has run end to end at
commit `5bc2a33`: every level from the lane's final database to GDS, both
sign-off runs and the project's own checks. The top's sign-off run in it
showed failures only under pending rows that had become stale and was
stopped; it was repeated on the same databases at commit `cf658ae` with the
rows brought up to date (run top-s5), and its state is given below.
Run top-s5 ends SIGNOFF FAIL on one item, record (runs/signoff.csv has no
row for the top yet), with 28 checks passed and two open: routing, under a
row that reads a router-check marker as the tool's, and DRC, where the
kit's deck found 14 contact-spacing errors at one delay cell of the H-tree
and nothing else (2 h 20 min). The top also misses the skew target through the
hierarchy (1.238 ns against 0.7 ns). RTL freeze is declared at commit `6bd243b`: later RTL changes need a
reason from a report, a review or a failing test.

## Targets and results

The table gives each target of the specification against what has been
measured, with the run behind each figure. Bench figures come from commit
`6bd243b` and were read again by runs lane-s6 and top-s5. Layout runs are
named in `runs/runs.rst`, which gives their inputs; the own checks are in
`runs/top-signoff.rst`, section 7.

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
| Block outline | 1.5:1 | 3,440 x 2,300 um (1.50:1) | top-f6 |
| Partition outline | about 1:1.2 | 820 x 1,833 um (1:2.23), open | lane-p5 |
| Channels between partitions | at most 40 um | 39.7 um | top-f6 |
| Lane setup and hold, every mode and corner | not negative | setup +0.257 ns (slow), hold +0.001 ns (fast), sign-off extraction | lane-s6 |
| Top setup and hold, every mode and corner | not negative | sign-off slack passes all 42 items; setup +0.031 ns (slow), hold +0.023 ns (fast) on the extraction scaled to sign-off's corner RC | top-s5, top-f6 |
| Flat timing, both levels, both modes | not negative | setup +0.031 ns (slow), hold +0.023 ns (fast) | flat_timing on top-f6 |
| Spread of arrival at the lane taps | at most 80 ps | 0 ps at both corners (taps at 1.400 and 0.594 ns, extracted tree) | clock_checks on top-f6 |
| Skew through the hierarchy | at most 0.7 ns | 1.238 ns slow, 0.566 ns fast, missed | clock_checks on top-f6 |
| Insertion delay | at most 5.1 ns | 3.414 ns slow (flat) | clock_checks on top-f6 |
| Hold buffers | under 10% of cell area | lane 3.45%, top 1.95% | hold_share on lane-f7, top-f6 |
| Static IR drop, lane / top | 2% / 1% of the supply | lane 0.069%, top 0.41% (VDD) | lane-s6, top-s5 |
| Clock-pin slew at the typical corner | at most 150 ps | lane 145.6 ps; top: sign-off's clocks check passes | lane-s6, top-s5 |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | no violation in either GDS | tm2_spacing on lane-f7, top-f6 |
| Scan chains shift | every chain | lane 2 and top 8 chains shift 1,783 bits | scan_shift on lane-f7, top-f6 |
| Line and branch coverage | 90% | 99.2% / 98.6% (top), 99.4% / 97.9% (lane) | CI run on commit `ab6b25a` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30 and 16 of 20 (top), 27 of 30 and 19 of 20 (lane) | CI run on commit `ab6b25a` |

The runs are listed in `runs/runs.rst`, with records of the runs that
decided something. The bench figures are printed by the workload run of
`tb/harq_tb.sv` and read by `signoff`.

## Open items

Open items stand in `signoff/pending`, each with its figure and reason. The
main ones are these.

- Skew through the hierarchy: 1.238 ns at the slow corner against 0.7 ns.
  The worst path runs from a lane register into one of the band's clock
  gates, which take their clock about 0.6 ns before the registers behind
  them. Balancing the band's gated and ungated branches, or feeding the band
  from more than one tap, is the next step (`runs/top-signoff.rst`,
  section 7).
- Routing (tool row): sign-off's router check marks each cut of the two-cut
  TopVia1 that lands on every lane's 2 um Metal5 clock pin as "Minimum Cut".
  One-, two- and four-cut landings were marked alike, so the marker does not
  follow the cut count. The own check `pin_landing`
  (`scripts/pin_landing.tcl`) stands in and counts two cuts at every pin.
- DRC: the kit's deck found 14 contact-spacing errors (Cnt.b) where the
  H-tree's west delay cell shares its VSS rail with the branch buffer above
  it off the site grid (runs top-s4 and top-s5). The delay cell needs a rail
  of its own or the buffer's site phase. The deck found nothing else on the
  top (2 h 20 min, most of it in the NWell and LU.c tables).
- Record: runs/signoff.csv has no row for the top; the next whole top run
  is to be made with `--record`.
- The lane outline is about 1:2.23 instead of 1:1.2. Four lanes in one row
  under a 1.5:1 block leave each lane tall and narrow, and a 2x2 arrangement
  would put lanes between the top logic and the decoder edge.
- The lane's hold slack at the fast corner is 1 ps, on input ports against
  their budgets; flat timing reads +0.023 ns across the hierarchy.

## Building

The required tools are the installed `signoff` command (the project's
sign-off; only its SIGNOFF PASS signs a level off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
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
| `make -j2 signoff` | every level to GDS, both sign-off runs and the own checks; with `-j2` the lane's sign-off run goes while the top is built |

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
