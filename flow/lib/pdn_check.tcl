# ============================================================================
# pdn_check.tcl : stop the floorplan on an unconnected supply
# ============================================================================

# The flow's own check after the grid is switched off, so a supply pin that
# the grid misses (an SRAM's VDD!, a lane's strap) would only show at sign-off.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
