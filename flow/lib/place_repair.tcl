# ============================================================================
# place_repair.tcl : setup repair before detailed placement
# ============================================================================

# Setup only: hold waits for the clock tree, since ideal clocks would buy
# delay cells that the tree's real latencies do not need.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp -verbose
