name,figure,value
harq,bench_cycles,39609
harq,bench_loaded_first_llr_per_cycle,3.24
harq,bench_min_llr_per_cycle,3.24
harq,bench_peak_llr_per_cycle,4
harq,bench_read_latency_cycles,5
harq,bench_subpacket_cycles,6770
harq,cell_area_um2,633621
harq,core_area_um2,7.8212e+06
harq,die_area_um2,7.912e+06
harq,excepted_endpoints,180
harq,exceptions,12
harq,hold_slack_ns,0.077532
harq,max_delays_ns,8.138
harq,period_ns,8.138
harq,power_mw,64.9277
harq,setup_slack_ns,0.118158
harq,synth_cells,24615
harq,timed_endpoints,26806
harq,wire_length_um,2.22058e+06
harq_lane,bench_cycles,39609
harq_lane,bench_loaded_first_llr_per_cycle,3.24
harq_lane,bench_min_llr_per_cycle,3.24
harq_lane,bench_peak_llr_per_cycle,4
harq_lane,bench_read_latency_cycles,5
harq_lane,bench_subpacket_cycles,6770
harq_lane,cell_area_um2,208304
harq_lane,core_area_um2,1.49419e+06
harq_lane,die_area_um2,1.50389e+06
harq_lane,excepted_endpoints,116
harq_lane,exceptions,12
harq_lane,hold_slack_ns,0.056726
harq_lane,max_delays_ns,8.138
harq_lane,period_ns,8.138
harq_lane,power_mw,10.011
harq_lane,setup_slack_ns,0.342153
harq_lane,synth_cells,6556
harq_lane,timed_endpoints,8248
harq_lane,wire_length_um,926334
