# ============================================================================
# harq.shift.sdc : dematcher and combiner top, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers pass the reset pins through, and clock gates are open.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
# Timing views are written without the driver, which write_timing_model
# would otherwise count into every arc.
if {![info exists ::env(VIEW_WITHOUT_DRIVER)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The tester takes 40% of the 40 ns shift period on each side. Chain 4 and
# the ring pins belong to ring_clk, everything else to clk.
source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]
set core_inputs [get_ports {rst_n dm_valid dm_llr* dm_tag* dm_first dm_last rd_req_valid rd_req_addr* scan_en scan_mode
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {dm_ready rd_req_ready rd_resp_* done_*
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 16.0 $core_inputs
set_input_delay  {*}$core -min 0.0  $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0  $core_outputs

set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_* scan_in[4]}]
set ring_outputs [get_ports {ring_out_* scan_out[4]}]
set_input_delay  {*}$ring -max 16.0 $ring_inputs
set_input_delay  {*}$ring -min 0.0  $ring_inputs
set_output_delay {*}$ring -max 16.0 $ring_outputs
set_output_delay {*}$ring -min 0.0  $ring_outputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# No chain mixes the clocks, so the only paths between them are the
# functional synchronizer inputs, which need only settle within a core period.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# As above, in the other direction.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The tester runs the two clocks apart, so no hold check between them means anything.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# As above, in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
