# Dessau-HARQ dematcher and combiner, top level: the specification's limits
kind = "block"
kit  = "ihp-sg13g2"
cells = 15000                       # the top logic's planned size

[limits]
ir_drop_pct = 1.0                   # top share of the 3% per rail; the lane holds 2%

[routing]
top_layer        = "TopMetal2"      # signals stop at TopMetal1; the H-tree alone uses TopMetal2
top_supply_layer = "TopMetal2"

[power]
corner = "slow_1p08V_125C"

[timing]
max_delay_ns = 8.138                # core period bounds every crossing and asynchronous input

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.138                   # 122.88 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 32.552                  # 30.72 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                    # 25 MHz on both clocks
uncertainty_ns = [0.05, 0.25]

# Port budgets, functional mode
[[timing.port]]
name = "dm_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "rd_req_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "rd_resp_*"
modes = ["func"]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "done_*"
modes = ["func"]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 10

# Port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput, readout latency
[[goal]]
figure = "bench_subpacket_cycles"   # 25,600-LLR subpacket, first beat to done strobe
max = 8700

[[goal]]
figure = "bench_min_llr_per_cycle"  # lowest average over the workload's subpackets
min = 3.0

[[goal]]
figure = "bench_peak_llr_per_cycle"
min = 4.0

[[goal]]
figure = "bench_read_latency_cycles"  # uncontended request to data
max = 7

# Outline: four lanes at the partition's 52% starting utilization in one row
# with channels of 40 um at most, under the 1.5:1 block outline (3,440 x 2,300 um)
[[goal]]
figure = "die_area_um2"
max = 7920000
