# ============================================================================
# clock.tcl : top clock tree follow-up
# ============================================================================

# The port budgets count from the registers' mean clock arrival, which only
# exists once the tree is built, so the constraints are read again here and
# timing is repaired against them (the flow's own repair after the tree is
# skipped). SDC_FILE is gone by this stage; HARQ_SDC carries the path.
set ::clock_tree_built 1
read_sdc $::env(HARQ_SDC)
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement
