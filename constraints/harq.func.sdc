# ============================================================================
# harq.func.sdc : dematcher and combiner top, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 8.138  [get_ports clk]
create_clock -name ring_clk -period 32.552 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The flow sets FLOW_TEST_PINS_FREE so that repair also sees the shift paths.
if {![info exists ::env(FLOW_TEST_PINS_FREE)]} {
  # Functional mode: shift and test mode are off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the reset synchronizers are in use.
  set_case_analysis 0 [get_ports scan_mode]
}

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Demapper
set demapper_inputs [get_ports {dm_valid dm_llr* dm_tag* dm_first dm_last}]
set_input_delay  {*}$core -max 3.7 $demapper_inputs
set_input_delay  {*}$core -min 0.0 $demapper_inputs
set_output_delay {*}$core -max 4.1 [get_ports dm_ready]
set_output_delay {*}$core -min 0.0 [get_ports dm_ready]

# Decoder read port and done strobe
set request_inputs [get_ports {rd_req_valid rd_req_addr*}]
set_input_delay  {*}$core -max 3.3 $request_inputs
set_input_delay  {*}$core -min 0.0 $request_inputs
set core_outputs [get_ports {rd_req_ready rd_resp_* done_*}]
set_output_delay {*}$core -max 4.1 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Core reset
set_input_delay  {*}$core -max 3.7 [get_ports rst_n]
set_input_delay  {*}$core -min 0.0 [get_ports rst_n]

# Test pins: 40% of the core period. Chain 4 is the ring chain, the others
# are core chains.
set core_test_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                 scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 3.3 $core_test_inputs
set_input_delay  {*}$core -min 0.0 $core_test_inputs
set_output_delay {*}$core -max 3.3 $core_test_outputs
set_output_delay {*}$core -min 0.0 $core_test_outputs

# Ring ports and the ring scan chain (chain 4): 40% of the ring period.
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_* scan_in[4]}]
set ring_outputs [get_ports {ring_out_* scan_out[4]}]
set_input_delay  {*}$ring -max 13.021 $ring_inputs
set_input_delay  {*}$ring -min 0.0    $ring_inputs
set_output_delay {*}$ring -max 13.021 $ring_outputs
set_output_delay {*}$ring -min 0.0    $ring_outputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# Ring accesses reach core registers only through two-flop synchronizers on
# a request and acknowledge handshake with the data held, so a crossing
# needs only to settle within one core period.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The same bound holds for the acknowledge and read data going back.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks have no phase relation, so no hold check between them means anything.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# As above, in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
