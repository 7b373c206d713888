# ============================================================================
# floorplan.tcl : lane macro column, keep-outs and scan flops
# ============================================================================
source $::env(HARQ_ROOT)/flow/lib/scan.tcl
source $::env(HARQ_ROOT)/flow/lib/blockage.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Chain 0 holds the core flops, chain 1 the ring flops.
replace_scan_flops 2

# ----------------------------------------------------------------------------
# Macro column
# ----------------------------------------------------------------------------
set block      [ord::get_db_block]
set core       [$block getCoreArea]
set dbu        [$block getDbUnitsPerMicron]
set core_x0    [expr {[$core xMin] / double($dbu)}]
set core_y0    [expr {[$core yMin] / double($dbu)}]
set row_height 3.78

set port_band      300.0
set pinless_gap    20.0
set shared_channel 400.0

proc snap_to_row {y} {
  upvar core_y0 y0 row_height h
  return [expr {$y0 + ceil(($y - $y0) / $h - 1e-6) * $h}]
}

# The SRAMs' pins all lie on their bottom edge. M0 faces the port band, M1
# and M2 face the shared channel, M3 faces the channel at the north end.
set sram_height 219.77
set sram_width  685.49
set y0 [snap_to_row [expr {$port_band}]]
set y1 [snap_to_row [expr {$y0 + $sram_height + $pinless_gap}]]
set y2 [snap_to_row [expr {$y1 + $sram_height + $shared_channel}]]
set y3 [snap_to_row [expr {$y2 + $sram_height + $pinless_gap}]]

set column [dict create \
  0 [list R0 $y0] \
  1 [list MX $y1] \
  2 [list R0 $y2] \
  3 [list MX $y3]]

set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(\d+)\D*$} [regsub {u_mem$} $name ""] -> index] || ![dict exists $column $index]} {
    utl::error FLW 9001 "No place in the macro column for $name."
  }
  if {[dict exists $placed $index]} {
    utl::error FLW 9002 "$name and [dict get $placed $index] both take macro index $index."
  }
  lassign [dict get $column $index] orient y
  place_macro -macro_name $name -location [list $core_x0 $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict set placed $index $name
}
if {[dict size $placed] != 4} {
  utl::error FLW 9003 "Found [dict size $placed] of the lane's four SRAMs."
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# 40 um in front of each pin edge keeps the SRAM pins' fan-out free of cells,
# as columns of these SRAMs routed only with that much; the gaps between
# facing pinless edges and 10 um east of the column take no cells at all.
set halo      40.0
set east_halo 10.0
set east      [expr {$core_x0 + $sram_width + $east_halo}]

add_placement_blockage $core_x0 [expr {$y0 - $halo}] $east $y0
add_placement_blockage $core_x0 $y0 $east [expr {$y1 + $sram_height + $halo}]
add_placement_blockage $core_x0 [expr {$y2 - $halo}] $east $y2
add_placement_blockage $core_x0 $y2 $east [expr {$y3 + $sram_height + $halo}]

# The macros block Metal2 and Metal4, so every vertical route between the
# channels runs in the strip east of the column: about 180 nets past M0 and
# M1, 400 past M3. Cells beside the macros took enough of the strip that
# global routing overflowed, so the strip holds no cells there.
set core_x1 [expr {[$core xMax] / double($dbu)}]
add_placement_blockage $east $y0 $core_x1 [expr {$y1 + $sram_height}]
add_placement_blockage $east $y2 $core_x1 [expr {$y3 + $sram_height}]
