# ============================================================================
# floorplan.tcl : lane row, logic band and scan flops
# ============================================================================
source $::env(HARQ_ROOT)/flow/lib/scan.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Chains 0 to 3 and 5 to 7 hold core flops, chain 4 the ring flops.
replace_scan_flops 8

# ----------------------------------------------------------------------------
# Lane row
# ----------------------------------------------------------------------------
# The four lanes stand along the north edge in lane order at x = 20 + 860p,
# all at R0, so that each lane's pins face the band in the same order.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set die          [$block getDieArea]
set die_y1       [expr {[$die yMax] / double($dbu)}]
set north_margin 20.0
set lane_pitch   860.0
set lane_x0      20.0

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "harq_lane"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(\d+)\D*$} $name -> index] || $index > 3} {
    utl::error FLW 9011 "No place in the lane row for $name."
  }
  if {[dict exists $lanes $index]} {
    utl::error FLW 9012 "$name and [dict get $lanes $index] both take lane index $index."
  }
  set lane_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set lane_y [expr {$die_y1 - $north_margin - $lane_height}]
  place_macro -macro_name $name -location [list [expr {$lane_x0 + $lane_pitch * $index}] $lane_y] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
  dict set lanes $index $name
}
if {[dict size $lanes] != 4} {
  utl::error FLW 9013 "Found [dict size $lanes] of the four lanes."
}

# ----------------------------------------------------------------------------
# Logic band
# ----------------------------------------------------------------------------
# The top logic stays in the band along the south edge, next to the decoder.
# Rows above it are removed rather than blocked, so that the power grid
# leaves no Metal1 rails in the channels beside and between the lanes; the
# 20 um below the lanes keeps their pin fan-out free of cells.
set keep_out 20.0
set band_y1  [expr {$lane_y - $keep_out}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] / double($dbu) > $band_y1} {
    odb::dbRow_destroy $row
  }
}
