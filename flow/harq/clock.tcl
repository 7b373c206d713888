# ============================================================================
# clock.tcl : H-tree from the clock pin to the lane and band taps
# ============================================================================
# The flow sources this file inside a procedure; the procedures below
# share these.
global a_x0 a_x1 a_y block channel_rows m2_taken cell_height cell_width dbu fingers grid lanes master pad_x pad_y row_site row_x row_y site stack_layers stub_width tech tm1_spacing tm1_straps tm1_taken tm2_straps vias wire_width

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# Every coordinate lands on the manufacturing grid: the lengths that match
# the leaves are not round numbers, and a shape off the grid breaks the
# kit's rules.
set grid [$tech getManufacturingGrid]
if {$grid <= 0} {
  set grid 1
}
proc to_dbu {value} {
  return [expr {$::grid * round($value * $::dbu / $::grid)}]
}

proc to_um {value} {
  return [expr {$value / $::dbu}]
}

# ----------------------------------------------------------------------------
# Wire sizes
# ----------------------------------------------------------------------------
# Every H-tree wire is 2 um wide, TopMetal2's minimum. That is well under
# the 5 um at which the wide TopMetal2 spacing (TM2.bR) starts, and two
# such lines fit in a 21 um gap of the grid's TopMetal2 straps with 5.7 um
# on every side, so the branches keep the wide-line spacing even against
# the straps. The narrow pads also let a branch buffer's two vias stand
# 4.85 um apart. At 0.0145 ohm per square a 2.65 mm leaf has about 19 ohm,
# which costs a few ps.
set wire_width   2.0
set stub_width   2.0
set tm1_spacing  1.70
set tree_master  sg13g2_buf_16

# Via stack pads: Metal2 to Metal4 meet the 0.144 um2 minimum area, Metal5
# holds TopVia1's enclosure and TopMetal1 its 0.42 um one.
set stack_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set via_sizes {
  Via1    {0.21 0.29} 0.19 {0.48 0.48}
  Via2    {0.48 0.48} 0.19 {0.48 0.48}
  Via3    {0.48 0.48} 0.19 {0.48 0.48}
  Via4    {0.48 0.48} 0.19 {0.80 0.80}
  TopVia1 {0.80 0.80} 0.42 {1.64 1.64}
  TopVia2 {2.00 2.00} 0.90 {2.00 2.00}
}
set vias {}
set level 0
foreach {cut bottom size top} $via_sizes {
  set via [odb::dbVia_create $block htree_[string tolower $cut]]
  foreach layer [list [lindex $stack_layers $level] $cut [lindex $stack_layers [expr {$level + 1}]]] \
          box [list $bottom [list $size $size] $top] {
    lassign $box width height
    odb::dbBox_create $via [$tech findLayer $layer] [to_dbu [expr {-$width / 2}]] [to_dbu [expr {-$height / 2}]] \
      [to_dbu [expr {$width / 2}]] [to_dbu [expr {$height / 2}]]
  }
  lappend vias $via
  incr level
}

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
# TopMetal1 shapes already taken: grid straps, lane outlines (kept for the
# lanes' own straps) and the tree's own wires as drawn. New shapes keep
# 1.70 um from them, a little over the 1.64 um rule.
set tm1_taken {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend tm1_taken [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
      }
    }
  }
}
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "harq_lane"} {
    set box [$inst getBBox]
    lappend tm1_taken [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set lanes $index $inst
  }
}

proc tm1_free {x0 y0 x1 y1} {
  set space $::tm1_spacing
  foreach box $::tm1_taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 + $space && $x1 > $bx0 - $space && $y0 < $by1 + $space && $y1 > $by0 - $space} {
      return 0
    }
  }
  return 1
}

# Metal2 drawn so far (the via pads), which
# the supply stubs' vias keep clear of.
set m2_taken {}
proc m2_free {x y} {
  set reach [expr {0.24 + 0.25}]
  foreach box $::m2_taken {
    lassign $box bx0 by0 bx1 by1
    if {$x - $reach < $bx1 && $x + $reach > $bx0 && $y - $reach < $by1 && $y + $reach > $by0} {
      return 0
    }
  }
  return 1
}

proc rect {swire layer x0 y0 x1 y1} {
  if {$layer eq "TopMetal1"} {
    lappend ::tm1_taken [list $x0 $y0 $x1 $y1]
  } elseif {$layer eq "Metal2"} {
    lappend ::m2_taken [list $x0 $y0 $x1 $y1]
  }
  odb::dbSBox_create $swire [$::tech findLayer $layer] [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1] NONE
}

# Straight run along x or y, with half a width beyond each end so that
# corners close.
proc run {swire layer x0 y0 x1 y1 {width ""}} {
  if {$width eq ""} {
    set width $::wire_width
  }
  set half [expr {$width / 2.0}]
  rect $swire $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
    [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc stack {swire x y from to} {
  set first [lsearch $::stack_layers $from]
  set last  [lsearch $::stack_layers $to]
  for {set level $first} {$level < $last} {incr level} {
    odb::dbSBox_create $swire [lindex $::vias $level] [to_dbu $x] [to_dbu $y] NONE
  }
  if {$first <= 1 && $last >= 1} {
    lappend ::m2_taken [list [expr {$x - 0.24}] [expr {$y - 0.24}] [expr {$x + 0.24}] [expr {$y + 0.24}]]
  }
  if {$first <= 5 && $last >= 5} {
    set half [expr {$last == 6 ? 1.0 : 0.82}]
    lappend ::tm1_taken [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
}

proc tree_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  $net setSigType CLOCK
  $net setSpecial
  return [odb::dbSWire_create $net ROUTED]
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
# Each tree buffer is a buf_16 in R0 or MY. Its input via sits in the A pin
# and its output via on one of the X pin's six full-height fingers, counted
# from the one nearest A; the finger sets the distance between the two.
set master [[ord::get_db] findMaster $tree_master]
set cell_width  [to_um [$master getWidth]]
set cell_height [to_um [$master getHeight]]
foreach mpin [[$master findMTerm A] getMPins] {
  foreach box [$mpin getGeometry] {
    set a_x0 [to_um [$box xMin]]
    set a_x1 [to_um [$box xMax]]
    set a_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set fingers {}
foreach mpin [[$master findMTerm X] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[$box getDY] > 2.5 * $dbu} {
      lappend fingers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}
set fingers [lsort -real -decreasing $fingers]

# Channel rows
# The channels have no rows of their own. Each tree buffer there gets a row
# exactly its width on the core's row and site grid, so that it stands on a
# legal site and nothing else can be placed beside it. Rows alternate R0 and
# MX upwards from the core's first row, as the core's do.
set channel_rows {}
proc channel_row {pin_y} {
  set best ""
  set base [expr {int(floor(($pin_y - $::row_y) / $::cell_height))}]
  foreach index [list [expr {$base - 1}] $base [expr {$base + 1}]] {
    set y [expr {$::row_y + $index * $::cell_height}]
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    set a [expr {$orient eq "R0" ? $y + $::a_y : $y + $::cell_height - $::a_y}]
    if {$best eq "" || abs($a - $pin_y) < abs([lindex $best 2] - $pin_y)} {
      set best [list $y $orient $a]
    }
  }
  return $best
}

proc snap_site {x} {
  return [expr {$::row_x + round(($x - $::row_x) / $::site) * $::site}]
}

# Places a buffer at a site origin in a channel row of its own. A buffer
# facing west (input east of its output) stands in R0 or MX, one facing
# east in MY or R180.
proc channel_buffer {name facing origin_x row} {
  lassign $row row_y row_orient
  set orient [dict get {R0,west R0 R0,east MY MX,west MX MX,east R180} $row_orient,$facing]
  set inst [odb::dbInst_create $::block $::master $name]
  $inst setOrient $orient
  $inst setLocation [to_dbu $origin_x] [to_dbu $row_y]
  $inst setPlacementStatus FIRM
  $inst setSourceType NETLIST
  set sites [expr {round($::cell_width / $::site)}]
  set row [odb::dbRow_create $::block ROW_$name $::row_site [to_dbu $origin_x] [to_dbu $row_y] $row_orient \
    HORIZONTAL $sites [to_dbu $::site]]
  dict set ::channel_rows $name $row
  return $inst
}

# Input via range of a buffer along x, from its output finger
proc input_reach {finger} {
  set half [expr {0.21 / 2.0}]
  set output [lindex $::fingers $finger]
  return [list [expr {$::a_x0 + $half - $output}] [expr {$::a_x1 - $half - $output}]]
}

# ----------------------------------------------------------------------------
# Geometry from the floorplan
# ----------------------------------------------------------------------------
set pins {}
foreach index {0 1 2 3} {
  set lane [dict get $lanes $index]
  set iterm [$lane findITerm clk]
  set box [$iterm getBBox]
  set pin_layer ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set pin_layer [[$geometry getTechLayer] getName]
    }
  }
  dict set pins $index [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $pin_layer $iterm]
}
# The lane's clock pin is a Metal5 pad narrower than the 1.4 um at which
# Metal5 asks for two cuts, and the leaf lands on it through two TopVia1
# cuts along its length, built from the kit's generate rule.
source $::env(HARQ_ROOT)/flow/harq/landing.tcl
set pin_box [[lindex [dict get $pins 0] 3] getBBox]
set pin_via [landing_via $block $tech [to_um [$pin_box dx]] [to_um [$pin_box dy]]]
foreach box [$pin_via getBoxes] {
  if {[[$box getTechLayer] getName] eq "TopMetal1"} {
    set pad_x [expr {max(abs([to_um [$box xMin]]), [to_um [$box xMax]])}]
    set pad_y [expr {max(abs([to_um [$box yMin]]), [to_um [$box yMax]])}]
  }
}
set lane_y [lindex [dict get $pins 0] 1]
set x_west [expr {([lindex [dict get $pins 0] 0] + [lindex [dict get $pins 1] 0]) / 2.0}]
set x_east [expr {([lindex [dict get $pins 2] 0] + [lindex [dict get $pins 3] 0]) / 2.0}]
set x_centre [expr {($x_west + $x_east) / 2.0}]

# Branches run in the gap between the TopMetal2 straps around the lanes'
# clock pins: the branch line below, the leaf line above, 5 um apart.
set gap_low -1e9
set gap_high 1e9
set tm2_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box getDX] > [$box getDY]} {
        set y0 [to_um [$box yMin]]
        set y1 [to_um [$box yMax]]
        lappend tm2_straps [list $net_name [expr {($y0 + $y1) / 2.0}]]
        if {$y1 <= $lane_y && $y1 > $gap_low} {
          set gap_low $y1
        }
        if {$y0 >= $lane_y && $y0 < $gap_high} {
          set gap_high $y0
        }
      }
    }
  }
}
set space [expr {($gap_high - $gap_low - 2 * $wire_width) / 3.0}]
set band_rows [$block getRows]
set first_row [lindex $band_rows 0]
set row_site [$first_row getSite]
set row_x [to_um [lindex [$first_row getOrigin] 0]]
set row_y [to_um [lindex [$first_row getOrigin] 1]]
set site  [to_um [$row_site getWidth]]

# The branch line moves to the A pins of the nearest channel row, by at
# most half a row.
set branch_row [channel_row [expr {$gap_low + $space + $wire_width / 2.0}]]
set y_branch [lindex $branch_row 2]
set y_leaf   [expr {$gap_low + 2 * $space + 1.5 * $wire_width}]

# ----------------------------------------------------------------------------
# Root and trunk
# ----------------------------------------------------------------------------
# The root stands in the band's first row at the clock pin, in MY so that
# its output finger lies 10 um east of its input. The trunk runs north on
# TopMetal1 from that finger, clear of the VSS strap west of the pin.
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set x_port [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]

set a_mirror [expr {$cell_width - ($a_x0 + $a_x1) / 2.0}]
set origin_x [expr {$row_x + round(($x_port - $a_mirror - $row_x) / $site) * $site}]
set root [odb::dbInst_create $block $master htree_root]
$root setOrient MY
$root setLocation [to_dbu $origin_x] [to_dbu $row_y]
$root setPlacementStatus FIRM
$root setSourceType NETLIST
set root_y [expr {$row_y + $a_y}]
set root_input_x [expr {max($origin_x + $cell_width - $a_x1 + 0.11, min($x_port, $origin_x + $cell_width - $a_x0 - 0.11))}]
set root_x [expr {$origin_x + $cell_width - [lindex $fingers 5]}]

set swire [tree_net [[$clock_port getNet] getName]]
rect $swire TopMetal1 [expr {min([to_um [$port_box xMin]], $root_input_x - 0.82)}] [to_um [$port_box yMin]] \
  [expr {max([to_um [$port_box xMax]], $root_input_x + 0.82)}] [expr {$root_y + 0.82}]
stack $swire $root_input_x $root_y Metal1 TopMetal1
set y_port [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set length(port) [expr {abs($root_input_x - $x_port) + $root_y - $y_port}]

# Trunk top: the output finger lands within half a site of x_centre; the
# branch buffers' input vias make up the difference.
set top_origin [snap_site [expr {$x_centre - [lindex $fingers 5]}]]
set top_x [expr {$top_origin + [lindex $fingers 5]}]
set top_y $y_branch
set x_trunk [expr {$top_origin + ($a_x0 + $a_x1) / 2.0}]
set swire [tree_net htree_trunk]
stack $swire $root_x $root_y Metal1 TopMetal1
set length(trunk) [run $swire TopMetal1 $root_x $root_y $x_trunk $root_y]
set length(trunk) [expr {$length(trunk) + [run $swire TopMetal1 $x_trunk $root_y $x_trunk $y_branch]}]
set trunk_top [channel_buffer htree_trunk_top west $top_origin $branch_row]
stack $swire $x_trunk $y_branch Metal1 TopMetal1

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# The branch buffers face each other so that both inputs lie the same
# distance from the trunk top. Their output vias stand off the branch point,
# towards the trunk, by the least number of sites (and output finger) that
# keeps all four vias clear of the TopMetal1 straps in their channels. Each
# path's length from the trunk top to its split point is then the split
# distance less the via's reach from output to input, so the inputs shift
# by the trunk top's offset from x_centre, in opposite directions.
proc pad_free {x y} {
  return [tm1_free [expr {$x - 1.0}] [expr {$y - 1.0}] [expr {$x + 1.0}] [expr {$y + 1.0}]]
}
set offset [expr {$top_x - $x_centre}]
set branch_finger ""
foreach finger {0 1 2 3 4 5} {
  lassign [input_reach $finger] reach_min reach_max
  set reach [expr {($reach_min + $reach_max) / 2.0}]
  set reach_west [expr {$reach + $offset}]
  set reach_east [expr {$reach - $offset}]
  if {min($reach_west, $reach_east) < $reach_min || max($reach_west, $reach_east) > $reach_max} {
    continue
  }
  set output [lindex $fingers $finger]
  set west_start [expr {$row_x + ceil(($x_west - $output - $row_x) / $site - 1e-6) * $site}]
  set east_start [expr {$row_x + floor(($x_east - ($cell_width - $output) - $row_x) / $site + 1e-6) * $site}]
  for {set step 0} {$step < 40} {incr step} {
    set west_origin [expr {$west_start + $step * $site}]
    set east_origin [expr {$east_start - $step * $site}]
    set west_x [expr {$west_origin + $output}]
    set east_x [expr {$east_origin + $cell_width - $output}]
    set west_input [expr {$west_x + $reach_west}]
    set east_input [expr {$east_x - $reach_east}]
    if {[pad_free $west_x $y_branch] && [pad_free $west_input $y_branch]
        && [pad_free $east_x $y_branch] && [pad_free $east_input $y_branch]} {
      set branch_finger $finger
      break
    }
  }
  if {$branch_finger ne ""} {
    break
  }
}
if {$branch_finger eq ""} {
  utl::error FLW 9507 "No room for the branch buffers' vias."
}
set west_y $y_branch
set east_y $y_branch
set branch [tree_net htree_branch]
stack $branch $top_x $top_y Metal1 TopMetal2

set west [channel_buffer htree_branch_west west $west_origin $branch_row]
set east [channel_buffer htree_branch_east east $east_origin $branch_row]
set length(branch_west) [run $branch TopMetal2 $top_x $y_branch $west_input $y_branch]
set length(branch_east) [run $branch TopMetal2 $top_x $y_branch $east_input $y_branch]

foreach input_x [list $west_input $east_input] buffer [list $west $east] {
  stack $branch $input_x $y_branch Metal1 TopMetal2
  [$buffer findITerm A] connect [$branch getNet]
}

# ----------------------------------------------------------------------------
# Lane leaves
# ----------------------------------------------------------------------------
# The grid's TopMetal1 obstruction over each lane keeps the top's straps and
# routes off the lane. The leaf's own landing is cut out of it: its drop,
# the TopVia2 pad above and the pin via below, with TopMetal1's 1.64 um
# spacing around them.
proc open_clock_window {index pin_x pin_y y_leaf} {
  set lane [dict get $::lanes $index]
  set lane_box [$lane getBBox]
  set half_x [expr {max($::pad_x, 1.0)}]
  set x0 [to_dbu [expr {$pin_x - $half_x - 1.64}]]
  set x1 [to_dbu [expr {$pin_x + $half_x + 1.64}]]
  set y0 [to_dbu [expr {min($pin_y - $::pad_y, $y_leaf - 1.0) - 1.64}]]
  set y1 [to_dbu [expr {max($pin_y + $::pad_y, $y_leaf + 1.0) + 1.64}]]
  set layer [$::tech findLayer TopMetal1]
  set cut 0
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer || [$box xMin] > $x0 || [$box xMax] < $x1 || [$box yMin] > $y0 || [$box yMax] < $y1} {
      continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
    odb::dbObstruction_destroy $obstruction
    foreach piece [list [list $bx0 $by0 $bx1 $y0] [list $bx0 $y1 $bx1 $by1] [list $bx0 $y0 $x0 $y1] [list $x1 $y0 $bx1 $y1]] {
      lassign $piece px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} {
        odb::dbObstruction_create $::block $layer $px0 $py0 $px1 $py1
      }
    }
    incr cut
  }
  if {$cut != 1} {
    utl::error FLW 9507 "Lane $index: $cut TopMetal1 obstructions cover the clock landing, not 1."
  }
}

# Each leaf climbs to the leaf line, runs to its lane's pin, drops onto
# TopMetal1 in the lane's clock window and, for a Metal5 pin, on through
# TopVia1.
foreach side {west east} buffer_x [list $west_x $east_x] split_x [list $x_west $x_east] lane_pair {{0 1} {2 3}} {
  set swire [tree_net htree_leaf_$side]
  stack $swire $buffer_x $y_branch Metal1 TopMetal2
  set shared [run $swire TopMetal2 $buffer_x $y_branch $split_x $y_branch]
  set shared [expr {$shared + [run $swire TopMetal2 $split_x $y_branch $split_x $y_leaf]}]
  foreach index $lane_pair {
    lassign [dict get $pins $index] pin_x pin_y pin_layer iterm
    set leaf [run $swire TopMetal2 $split_x $y_leaf $pin_x $y_leaf]
    stack $swire $pin_x $y_leaf TopMetal1 TopMetal2
    set leaf [expr {$leaf + [run $swire TopMetal1 $pin_x $y_leaf $pin_x $pin_y]}]
    if {$pin_layer eq "Metal5"} {
      odb::dbSBox_create $swire $pin_via [to_dbu $pin_x] [to_dbu $pin_y] NONE
      lappend tm1_taken [list [expr {$pin_x - $pad_x}] [expr {$pin_y - $pad_y}] [expr {$pin_x + $pad_x}] [expr {$pin_y + $pad_y}]]
    } elseif {$pin_layer ne "TopMetal1"} {
      stack $swire $pin_x $pin_y $pin_layer TopMetal1
    }
    open_clock_window $index $pin_x $pin_y $y_leaf
    set length(leaf_$index) [expr {$shared + $leaf}]
    $iterm disconnect
    $iterm connect [$swire getNet]
  }
  [[set $side] findITerm X] connect [$swire getNet]
}
[$trunk_top findITerm A] connect [$block findNet htree_trunk]
[$trunk_top findITerm X] connect [$branch getNet]
[$root findITerm A] connect [$clock_port getNet]
[$root findITerm X] connect [$block findNet htree_trunk]

# ----------------------------------------------------------------------------
# Band leaf
# ----------------------------------------------------------------------------
# The fifth leaf leaves the trunk top southwards on TopMetal1 beside the
# trunk. Its buffer stands as far down as the branch buffers stand out, and
# from there the leaf runs as long as a lane leaf, down into the band and
# east along a TopMetal2 gap to the tap buffer, which drives the band's own
# tree.
set depth_row [channel_row [expr {$y_branch - $length(branch_west)}]]
set y_depth [lindex $depth_row 2]
set length(return) [run $branch TopMetal1 $top_x $y_branch $top_x $y_depth]
set depth_origin [snap_site [expr {$top_x - ($cell_width - ($a_x0 + $a_x1) / 2.0)}]]
set depth [channel_buffer htree_band_depth east $depth_origin $depth_row]
set depth_x [expr {$depth_origin + $cell_width - [lindex $fingers 0]}]
set depth_y $y_depth
stack $branch $top_x $y_depth Metal1 TopMetal1
[$depth findITerm A] connect [$branch getNet]

# Tap row: an R0 row whose A pins lie nearest the middle of a TopMetal2 gap
# near the band's mid-height.
set band_top 0
foreach row $band_rows {
  set band_top [expr {max($band_top, [to_um [[$row getBBox] yMax]])}]
}
set target [expr {($row_y + $band_top) / 2.0}]
set gaps {}
foreach strap [lsort -real -index 1 $tm2_straps] {
  lappend gaps [lindex $strap 1]
}
set best_gap ""
foreach low [lrange $gaps 0 end-1] high [lrange $gaps 1 end] {
  set middle [expr {($low + $high) / 2.0}]
  if {$high - $low > 20 && ($best_gap eq "" || abs($middle - $target) < abs($best_gap - $target))} {
    set best_gap $middle
  }
}
set tap_row ""
foreach row $band_rows {
  if {[$row getOrient] ne "R0"} {
    continue
  }
  set y [expr {[to_um [lindex [$row getOrigin] 1]] + $a_y}]
  if {$tap_row eq "" || abs($y - $best_gap) < abs($tap_y - $best_gap)} {
    set tap_row $row
    set tap_y $y
  }
}

# The leaf's horizontal part makes up what the drop leaves of a lane
# leaf's length, and what the depth row's offset took from the return. The
# tap buffer sits on the site grid, and the via moves within its A pin to
# end the run exactly there.
set lane_leaf $length(leaf_0)
set tap_input [expr {$depth_x + $lane_leaf + $length(branch_west) - $length(return) - ($y_depth - $tap_y)}]
set a [expr {($a_x0 + $a_x1) / 2.0}]
set origin_x [expr {$row_x + round(($tap_input - $a - $row_x) / $site) * $site}]
set tap [odb::dbInst_create $block $master htree_band_tap]
$tap setLocation [to_dbu $origin_x] [to_dbu [expr {$tap_y - $a_y}]]
$tap setPlacementStatus FIRM
$tap setSourceType NETLIST

set swire [tree_net htree_leaf_band]
stack $swire $depth_x $depth_y Metal1 TopMetal1
set length(leaf_band) [run $swire TopMetal1 $depth_x $depth_y $depth_x $tap_y]
stack $swire $depth_x $tap_y TopMetal1 TopMetal2
set length(leaf_band) [expr {$length(leaf_band) + [run $swire TopMetal2 $depth_x $tap_y $tap_input $tap_y]}]
stack $swire $tap_input $tap_y Metal1 TopMetal2
[$depth findITerm X] connect [$swire getNet]
[$tap findITerm A] connect [$swire getNet]

# ----------------------------------------------------------------------------
# Channel row rails
# ----------------------------------------------------------------------------
# The grid was built before these rows existed, so each row's Metal1 rails
# are drawn here and joined to the grid: to a TopMetal1 strap of the same
# net where one crosses the rail near the row, otherwise by a TopMetal1 stub
# to the nearest TopMetal2 strap of that net. A rail is drawn on past the
# row's end where the via or stub lies outside it.
set tm1_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
        lappend tm1_straps [list $net_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [to_um [$box yMin]] [to_um [$box yMax]]]
      }
    }
  }
}

proc join_row_rails {row} {
  set box [$row getBBox]
  set x0 [to_um [$box xMin]]
  set x1 [to_um [$box xMax]]
  set y0 [to_um [$box yMin]]
  set nets [expr {[$row getOrient] eq "MX" ? {VDD VSS} : {VSS VDD}}]
  foreach net_name $nets rail_y [list $y0 [expr {$y0 + $::cell_height}]] {
    set swire [odb::dbSWire_create [$::block findNet $net_name] ROUTED]
    set done 0
    foreach strap $::tm1_straps {
      lassign $strap strap_net strap_x strap_y0 strap_y1
      if {$strap_net eq $net_name && $strap_x > $x0 - 8 && $strap_x < $x1 + 8
          && $rail_y > $strap_y0 && $rail_y < $strap_y1 && [m2_free $strap_x $rail_y]} {
        rect $swire Metal1 [expr {min($x0, $strap_x - 0.3)}] [expr {$rail_y - 0.22}] \
          [expr {max($x1, $strap_x + 0.3)}] [expr {$rail_y + 0.22}]
        stack $swire $strap_x $rail_y Metal1 TopMetal1
        set done 1
        break
      }
    }
    if {$done} {
      continue
    }
    set strap_y ""
    foreach strap $::tm2_straps {
      lassign $strap strap_net y
      if {$strap_net eq $net_name && ($strap_y eq "" || abs($y - $rail_y) < abs($strap_y - $rail_y))} {
        set strap_y $y
      }
    }
    set half [expr {$::stub_width / 2.0}]
    set stub_y0 [expr {min($rail_y, $strap_y) - $half}]
    set stub_y1 [expr {max($rail_y, $strap_y) + $half}]
    set centre [expr {($x0 + $x1) / 2.0}]
    for {set step 0} {$step < 120} {incr step} {
      set x [expr {$centre + ($step % 2 ? -1 : 1) * ($step / 2) * 0.24}]
      if {[tm1_free [expr {$x - $half}] $stub_y0 [expr {$x + $half}] $stub_y1] && [m2_free $x $rail_y]} {
        rect $swire Metal1 [expr {min($x0, $x - 0.3)}] [expr {$rail_y - 0.22}] \
          [expr {max($x1, $x + 0.3)}] [expr {$rail_y + 0.22}]
        stack $swire $x $rail_y Metal1 TopMetal1
        run $swire TopMetal1 $x $rail_y $x $strap_y $::stub_width
        stack $swire $x $strap_y TopMetal1 TopMetal2
        set done 1
        break
      }
    }
    if {!$done} {
      utl::error FLW 9501 "No room to join [$row getName] to $net_name."
    }
  }
}

foreach inst [list $trunk_top $west $east $depth] {
  join_row_rails [dict get $channel_rows [$inst getName]]
}


# ----------------------------------------------------------------------------
# Lengths
# ----------------------------------------------------------------------------
# Centre-line lengths from the clock pin to each tap, vias not counted.
set common [expr {$length(port) + $length(trunk)}]
set tap_lengths [dict create \
  lane0 [expr {$common + $length(branch_west) + $length(leaf_0)}] \
  lane1 [expr {$common + $length(branch_west) + $length(leaf_1)}] \
  lane2 [expr {$common + $length(branch_east) + $length(leaf_2)}] \
  lane3 [expr {$common + $length(branch_east) + $length(leaf_3)}] \
  band  [expr {$common + $length(return) + $length(leaf_band)}]]
utl::info FLW 9502 [format "H-tree: pin to root %.2f um, trunk %.2f um, branches %.2f and %.2f um, return %.2f um." \
  $length(port) $length(trunk) $length(branch_west) $length(branch_east) $length(return)]
dict for {name value} $tap_lengths {
  utl::info FLW 9503 [format "H-tree: pin to %-5s tap %.2f um" $name $value]
}
set spread [expr {[tcl::mathfunc::max {*}[dict values $tap_lengths]] - [tcl::mathfunc::min {*}[dict values $tap_lengths]]}]
if {$spread > 0.01} {
  utl::error FLW 9504 [format "H-tree taps differ by %.3f um." $spread]
}

# ----------------------------------------------------------------------------
# Sinks onto the band tap
# ----------------------------------------------------------------------------
set tap_net [odb::dbNet_create $block clk_band]
$tap_net setSigType CLOCK
[$tap findITerm X] connect $tap_net
foreach iterm [[$clock_port getNet] getITerms] {
  if {[$iterm getInst] ne $root} {
    $iterm disconnect
    $iterm connect $tap_net
  }
}

source $::env(HARQ_ROOT)/flow/harq/htree_loads.tcl
set_htree_loads

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Clusters of 120 um gave 1,452 clones for 4,621 registers (release 1.1).
source $::env(HARQ_ROOT)/flow/lib/clone_gates.tcl
clone_clock_gates sg13g2_slgcp_1 $::env(CTS_CLUSTER_SIZE) 250.0
estimate_parasitics -placement
repair_design

source $::env(HARQ_ROOT)/flow/harq/band_tree.tcl

# ----------------------------------------------------------------------------
# Tree options
# ----------------------------------------------------------------------------
# The builder gets the band's region roots and the ring clock, and nothing
# of the H-tree, the band's spine or behind the gate clones, whose clock
# pins are the tree's sinks.
# CTS_ARGS replaces the flow's own options, which are repeated here. The
# leaves get buf_4, since the builder's own buf_16 leaves took 7.8 mW of
# the band's 20.2 mW (release 1.1); buf_8 and buf_16 above them keep the
# band's registers within 0.3 ns of the lanes' at this stage (run top-x5).
set clock_nets {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {![behind_gate [$iterm getNet]]} {
    dict set clock_nets [[$iterm getNet] getName] 1
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4 \
  -clk_nets [join [dict keys $clock_nets] " "]]
utl::info FLW 9506 "Tree below the H-tree over [join [dict keys $clock_nets] {, }]."
