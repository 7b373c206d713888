# ============================================================================
# harq_lane.func.sdc : combiner lane, functional mode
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
# The budgets follow flat timing of the block, one figure for each port group,
# and lie in a generated file beside this one. ORFS reads a copy of this file
# from its results folder, hence the second place.
source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set port_budget_mode func
set port_budgets [file join [file dirname [file normalize [info script]]] harq_lane.budgets.sdc]
if {![file exists $port_budgets] && [info exists ::env(HARQ_ROOT)]} {
  set port_budgets [file join $::env(HARQ_ROOT) constraints harq_lane.budgets.sdc]
}
source $port_budgets

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The ring stop reaches core registers only through two-flop synchronizers
# on a request and acknowledge handshake with its data held, so a crossing
# needs only to settle within one core period.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The same bound holds for the acknowledge and read data going back.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks have no phase relation, so no hold check between them means anything.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# As above, in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
