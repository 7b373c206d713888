# ============================================================================
# blockage.tcl : placement blockages in microns
# ============================================================================

proc add_placement_blockage {x1 y1 x2 y2 {soft 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
  return $blockage
}
