# ============================================================================
# band_tree.tcl : buffered spine from the band tap to eight regions
# ============================================================================
# Left to itself the tree builder spans the 3.4 mm band from the one tap
# with about sixteen levels, and the band's registers came 0.6 ns after
# the lanes' (run top-x1). The band is cut into eight regions along x
# instead, each with a root at its sinks' centre, reached from the tap by
# a binary spine of halves and quarters. The builder then makes one tree
# a region, and clock_repair.tcl matches the regions to each other and to
# the lanes.
global band_regions band_x0 band_x1
set band_regions 8

# A net named as an instance reads in SPEF as that instance's pins, so
# nets take a suffix.
proc band_buffer {name x y input_net loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType NETLIST
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return [list $inst $x $y]
}

proc band_region {x} {
  set index [expr {int(($x - $::band_x0) / ($::band_x1 - $::band_x0) * $::band_regions)}]
  return [expr {max(0, min($::band_regions - 1, $index))}]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
set band_x0 1e9
set band_x1 -1e9
foreach row [$block getRows] {
  if {[string match ROW_htree_* [$row getName]]} {
    continue
  }
  set box [$row getBBox]
  set band_x0 [expr {min($band_x0, [to_um [$box xMin]])}]
  set band_x1 [expr {max($band_x1, [to_um [$box xMax]])}]
}

set region_sinks {}
foreach iterm [$tap_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  dict lappend region_sinks [band_region [to_um $x]] [list $iterm [to_um $x] [to_um $y]]
}
if {[dict size $region_sinks] != $band_regions} {
  utl::error FLW 9560 "Band sinks fall in [dict size $region_sinks] of $band_regions regions."
}

# ----------------------------------------------------------------------------
# Roots and spine
# ----------------------------------------------------------------------------
set level {}
for {set index 0} {$index < $band_regions} {incr index} {
  set sinks [dict get $region_sinks $index]
  set sx 0.0
  set sy 0.0
  set iterms {}
  foreach sink $sinks {
    lassign $sink iterm x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend iterms $iterm
  }
  set count [llength $sinks]
  lappend level [band_buffer clk_band_region_$index [expr {$sx / $count}] [expr {$sy / $count}] $tap_net $iterms]
  utl::info FLW 9561 "Band region $index: $count clock sinks."
}

# Each spine buffer stands midway between the two it drives.
foreach name {quarter half} {
  set next {}
  foreach {first second} $level {
    lassign $first first_inst x0 y0
    lassign $second second_inst x1 y1
    set index [llength $next]
    lappend next [band_buffer clk_band_${name}_$index [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] \
      $tap_net [list [$first_inst findITerm A] [$second_inst findITerm A]]]
  }
  set level $next
}
