# ============================================================================
# outline_study.tcl : lane and block outlines in query mode
# ============================================================================
# openroad -no_init -exit scripts/outline_study.tcl from the repository root,
# with the inputs in the environment (outline_study.mk). OUTLINE_LEVEL is
# harq_lane first, then harq. Macros are placed, standard cells are not.

proc fail {message} {
  puts "FAIL  outline study: $message"
  exit 1
}

proc need_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
  return $path
}

proc need_number {name} {
  set value [need_env $name]
  if {![string is double -strict $value] || $value <= 0} {
    fail "$name is $value, not a positive number"
  }
  return $value
}

proc read_text {path} {
  set handle [open [need_file $path]]
  set text [read $handle]
  close $handle
  return $text
}

# Settings as written in a config.mk, a floorplan script or a limits file
proc config_value {path name} {
  if {![regexp -line "^\\s*export\\s+$name\\s*\[:?\]?=\\s*(.*?)\\s*$" [read_text $path] -> value]} {
    fail "$path sets no $name"
  }
  return $value
}

proc script_value {path name} {
  if {![regexp -line "^\\s*set\\s+$name\\s+(\[0-9.\]+)\\s*$" [read_text $path] -> value]} {
    fail "$path sets no $name"
  }
  return $value
}

proc goal_max {path figure} {
  set pattern "figure\\s*=\\s*\"$figure\"\[^\\\[\]*?max\\s*=\\s*(\[0-9.\]+)"
  if {![regexp $pattern [read_text $path] -> value]} {
    fail "$path holds no goal on $figure"
  }
  return $value
}

proc um {value} {
  return [expr {$value / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc number {value {digits 0}} {
  set text [format "%.${digits}f" $value]
  regexp {^(-?)(\d+)(.*)$} $text -> sign whole rest
  while {[regsub {(\d)(\d{3})(,|$)} $whole {\1,\2\3} whole]} {}
  return "$sign$whole$rest"
}

proc outline {width height} {
  return "[number $width 2] x [number $height 2]"
}

# Width to height, the longer side given against 1
proc aspect {width height} {
  if {$height >= $width} {
    return [format "1:%.2f" [expr {$height / $width}]]
  }
  return [format "%.2f:1" [expr {$width / $height}]]
}

proc verdict {ok} {
  return [expr {$ok ? "meets" : "misses"}]
}

proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {$row eq $header} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return "[join $lines \n]\n"
}

# Standard cells and macros of a block, fillers aside
proc content {block} {
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [dict create cells $cells cell_area $cell_area macro_area $macro_area]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc rows_area {block} {
  set area 0.0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}

proc same {a b} {
  return [expr {abs($a - $b) < 0.0015}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set level [need_env OUTLINE_LEVEL]
if {$level ni {harq_lane harq}} {
  fail "OUTLINE_LEVEL is $level, not harq_lane or harq"
}
set out_dir       [need_env OUTLINE_DIR]
set platform      [need_env PLATFORM_DIR]
set netlist       [need_file [need_env OUTLINE_NETLIST]]
set reference     [need_file [need_env OUTLINE_FLOORPLAN]]
set lane_goal     [goal_max [need_env OUTLINE_LANE_LIMITS] die_area_um2]
set block_goal    [goal_max [need_env OUTLINE_TOP_LIMITS] die_area_um2]
set lane_aspect   [need_number OUTLINE_LANE_ASPECT]
set utilization   [need_number OUTLINE_UTILIZATION]
set channel_limit [need_number OUTLINE_CHANNEL]
set block_aspect  [need_number OUTLINE_BLOCK_ASPECT]
set lane_run      [need_env LANE_RUN_NAME]
set top_run       [need_env TOP_RUN_NAME]

set flow   [file join [file dirname [info script]] .. flow]
set config [need_file [file join $flow $level config.mk]]
set script [need_file [file join $flow $level floorplan.tcl]]
set site_name [config_value [need_file $platform/config.mk] PLACE_SITE]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
read_lef [need_file $platform/lef/sg13g2_tech.lef]
read_lef [need_file $platform/lef/sg13g2_stdcell.lef]
foreach lef [need_env OUTLINE_LEFS] {
  read_lef [need_file $lef]
}
foreach lib [need_env OUTLINE_LIBS] {
  read_liberty [need_file $lib]
}
read_verilog $netlist
link_design $level
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Floorplan stage as built
# ----------------------------------------------------------------------------
# The flow's own steps that change the cell area: dead logic, tie cells,
# synthesis buffers, then the scan flops of the level's floorplan script.
eliminate_dead_logic
initialize_floorplan -die_area [config_value $config DIE_AREA] -core_area [config_value $config CORE_AREA] \
  -site $site_name

foreach name {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
  lassign [config_value $platform/config.mk $name] cell pin
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}
if {[config_value $config REMOVE_ABC_BUFFERS] == 1} {
  remove_buffers
}
source [file join $flow lib scan.tcl]
if {![regexp -line {^\s*replace_scan_flops\s+(\d+)\s*$} [read_text $script] -> chains]} {
  fail "$script replaces no scan flops"
}
replace_scan_flops $chains

set query [content $block]
set cell_area [dict get $query cell_area]
set macro_area [dict get $query macro_area]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set margin_west  [expr {$core_x0 - $die_x0}]
set margin_east  [expr {$die_x1 - $core_x1}]
set margin_south [expr {$core_y0 - $die_y0}]
set margin_north [expr {$die_y1 - $core_y1}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# Built floorplan of the same run
set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $reference
set reference_block [[$reference_db getChip] getBlock]
if {$reference_block eq "NULL" || [$reference_block getName] ne $level} {
  fail "$reference holds no block named $level"
}
# The lanes' size is held by the rebuilt top floorplan further down, so only
# the lane's own SRAMs are compared here.
set built [content $reference_block]
if {[dict get $built cells] != [dict get $query cells] || ![same [dict get $built cell_area] $cell_area]
    || ($level eq "harq_lane" && ![same [dict get $built macro_area] $macro_area])} {
  fail [format "the %s netlist gives %d cells of %.1f um2 and %.1f um2 of macros at the floorplan stage,\
    %s holds %d of %.1f um2 and %.1f um2" $level [dict get $query cells] $cell_area $macro_area $reference \
    [dict get $built cells] [dict get $built cell_area] [dict get $built macro_area]]
}
if {[box_um [$reference_block getDieArea]] ne [box_um [$block getDieArea]]
    || [box_um [$reference_block getCoreArea]] ne [box_um [$block getCoreArea]]} {
  fail "the die or core of $reference differs from DIE_AREA and CORE_AREA in $config"
}
set macro_text [expr {$level eq "harq_lane" ? " and [number $macro_area] um2 of SRAMs" : ""}]
puts "PASS  $level floorplan stage: [number [dict get $query cells]] cells of [number $cell_area] um2$macro_text,\
  as in $reference"

# ============================================================================
# Lane outline
# ============================================================================
if {$level eq "harq_lane"} {
  set sram_name RM_IHPSG13_2P_512x32_c2_bm_bist
  set placed_db [odb::dbDatabase_create]
  odb::read_db $placed_db [need_file [need_env OUTLINE_PLACED]]
  set placed_content [content [[$placed_db getChip] getBlock]]
  set placed_area [expr {[dict get $placed_content cell_area] + [dict get $placed_content macro_area]}]
  set content_area [expr {$cell_area + $macro_area}]

  # Core of whole sites and rows, at least the given area, the die near the
  # given height over width once the core margins of config.mk are added
  proc lane_outline {core_target ratio} {
    upvar margin_west west margin_east east margin_south south margin_north north
    upvar site_width site_width row_height row_height
    set across [expr {$west + $east}]
    set along [expr {$south + $north}]
    set linear [expr {$ratio * $across - $along}]
    set width [expr {(-$linear + sqrt($linear * $linear + 4.0 * $ratio * $core_target)) / (2.0 * $ratio)}]
    set sites [expr {int(ceil($width / $site_width - 1e-6))}]
    set core_width [expr {$sites * $site_width}]
    set rows [expr {int(ceil($core_target / $core_width / $row_height - 1e-6))}]
    set core_height [expr {$rows * $row_height}]
    return [list $sites $rows [expr {$core_width + $across}] [expr {$core_height + $along}]]
  }

  set built_width  [expr {$die_x1 - $die_x0}]
  set built_height [expr {$die_y1 - $die_y0}]
  set built_core   [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set outlines [list \
    [list "built (config.mk)" \
      [expr {round(($core_x1 - $core_x0) / $site_width)}] [expr {round(($core_y1 - $core_y0) / $row_height)}] \
      $built_width $built_height] \
    [concat [list "1:$lane_aspect at $utilization%"] \
      [lane_outline [expr {$content_area / ($utilization / 100.0)}] $lane_aspect]] \
    [concat [list "1:$lane_aspect, built core area"] [lane_outline $built_core $lane_aspect]]]

  set lane_table {}
  foreach entry $outlines {
    lassign $entry name sites rows width height
    set core [expr {$sites * $site_width * $rows * $row_height}]
    set area [expr {$width * $height}]
    # "About" the requested aspect: within 0.05 of it
    set ratio [expr {$height / $width}]
    set fits_aspect [expr {abs($ratio - $lane_aspect) <= 0.05}]
    lappend lane_table [list $name [outline $width $height] [aspect $width $height] [number $area] \
      "$sites x $rows" [format "%.2f%%" [expr {100.0 * $content_area / $core}]] \
      [format "%.2f%%" [expr {100.0 * $placed_area / $core}]] \
      "[verdict $fits_aspect] 1:$lane_aspect" "[verdict [expr {$area <= $lane_goal}]] [number $lane_goal]"]
  }

  # The study lane is built in place of the lane of config.mk.
  set built_frame [list $core_x0 $core_y0 $core_x1 $core_y1 $die_y1]
  lassign [lindex $outlines 1] name sites rows lane_width lane_height
  initialize_floorplan -die_area [list 0 0 $lane_width $lane_height] \
    -core_area [list $margin_west $margin_south [expr {$lane_width - $margin_east}] [expr {$lane_height - $margin_north}]] \
    -site $site_name
  lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set core_width  [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
  if {![same [expr {$die_x1 - $die_x0}] $lane_width] || ![same [expr {$die_y1 - $die_y0}] $lane_height]
      || ![same $core_width [expr {$sites * $site_width}]] || ![same $core_height [expr {$rows * $row_height}]]} {
    fail "initialize_floorplan built [outline $core_width $core_height] um of core, not $sites sites by $rows rows"
  }
  set study_frame [list $core_x0 $core_y0 $core_x1 $core_y1 $die_y1]

  # --------------------------------------------------------------------------
  # SRAMs in the study lane
  # --------------------------------------------------------------------------
  # Keep-outs and channels from the lane's floorplan script, the macro from
  # the kit's LEF. Pins lie on the macro's south edge in R0.
  set sram [[ord::get_db] findMaster $sram_name]
  if {$sram eq "NULL"} {
    fail "$sram_name is not in the LEFs read"
  }
  set sram_width  [um [$sram getWidth]]
  set sram_height [um [$sram getHeight]]
  set port_band      [script_value $script port_band]
  set pinless_gap    [script_value $script pinless_gap]
  set shared_channel [script_value $script shared_channel]
  set halo           [script_value $script halo]
  set east_halo      [script_value $script east_halo]

  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_name
        && [regexp {(\d+)\D*$} [regsub {u_mem$} [$inst getName] ""] -> index]} {
      dict set srams $index $inst
    }
  }
  if {[lsort [dict keys $srams]] ne {0 1 2 3}} {
    fail "found SRAM indices [lsort [dict keys $srams]], not 0 to 3"
  }

  proc snap_up {y} {
    upvar core_y0 y0 row_height height
    return [expr {$y0 + ceil(($y - $y0) / $height - 1e-6) * $height}]
  }
  proc snap_down {y} {
    upvar core_y0 y0 row_height height
    return [expr {$y0 + floor(($y - $y0) / $height + 1e-6) * $height}]
  }

  # Column as floorplan.tcl draws it, up to the keep-out north of M3
  set y0 [snap_up $port_band]
  set y1 [snap_up [expr {$y0 + $sram_height + $pinless_gap}]]
  set y2 [snap_up [expr {$y1 + $sram_height + $shared_channel}]]
  set y3 [snap_up [expr {$y2 + $sram_height + $pinless_gap}]]
  set built_column [list [list 0 R0 $core_x0 $y0] [list 1 MX $core_x0 $y1] [list 2 R0 $core_x0 $y2] [list 3 MX $core_x0 $y3]]
  set built_needs [list [expr {$sram_width + $east_halo}] [expr {$y3 + $sram_height + $halo - $core_y0}]]

  # Column with the keep-outs alone, stacked down from the north edge, so
  # that the port band takes what is left
  set y3 [snap_down [expr {$core_y1 - $halo - $sram_height}]]
  set y2 [snap_down [expr {$y3 - $pinless_gap - $sram_height}]]
  set y1 [snap_down [expr {$y2 - 2 * $halo - $sram_height}]]
  set y0 [snap_down [expr {$y1 - $pinless_gap - $sram_height}]]
  set tight_column [list [list 0 R0 $core_x0 $y0] [list 1 MX $core_x0 $y1] [list 2 R0 $core_x0 $y2] [list 3 MX $core_x0 $y3]]
  set tight_needs [list [expr {$sram_width + $east_halo}] [expr {4 * ($sram_height + $halo) + 2 * $pinless_gap}]]

  # Macros stood upright in one row, pin edges facing in pairs; R90 puts the
  # pins on the east edge and R270 on the west.
  set x0 [expr {$core_x0 + $halo}]
  set x1 [expr {$x0 + $sram_height + $pinless_gap}]
  set x2 [expr {$x1 + $sram_height + 2 * $halo}]
  set x3 [expr {$x2 + $sram_height + $pinless_gap}]
  set row_y [snap_down [expr {$core_y1 - $sram_width}]]
  set turned_row [list [list 0 R270 $x0 $row_y] [list 1 R90 $x1 $row_y] [list 2 R270 $x2 $row_y] [list 3 R90 $x3 $row_y]]
  set turned_needs [list [expr {4 * ($sram_height + $halo) + 2 * $pinless_gap}] $sram_width]

  # Two columns of two, pinless side edges facing
  set right [expr {$core_x0 + $sram_width + $pinless_gap}]
  set y1 [snap_down [expr {$core_y1 - $halo - $sram_height}]]
  set y0 [snap_down [expr {$y1 - $pinless_gap - $sram_height}]]
  set grid [list [list 0 R0 $core_x0 $y0] [list 1 MX $core_x0 $y1] [list 2 R0 $right $y0] [list 3 MX $right $y1]]
  set grid_needs [list [expr {2 * $sram_width + $pinless_gap + $east_halo}] \
    [expr {2 * ($sram_height + $halo) + $pinless_gap}]]

  # A case that fits is placed, and every macro must then lie in the core.
  set sram_table {}
  set placed_cases {}
  foreach {name placement needs} [list \
      "column as built"     $built_column $built_needs \
      "column at keep-outs" $tight_column $tight_needs \
      "turned row"          $turned_row   $turned_needs \
      "two by two"          $grid         $grid_needs] {
    lassign $needs needs_width needs_height
    set fits [expr {$needs_width <= $core_width + 1e-3 && $needs_height <= $core_height + 1e-3}]
    if {$fits} {
      dict for {index inst} $srams {
        $inst setPlacementStatus NONE
      }
      # place_macro checks the core against the instance's previous
      # orientation, so the new one is set first.
      foreach entry $placement {
        lassign $entry index orient x y
        set inst [dict get $srams $index]
        $inst setOrient $orient
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
        if {$bx0 < $core_x0 - 1e-3 || $by0 < $core_y0 - 1e-3 || $bx1 > $core_x1 + 1e-3 || $by1 > $core_y1 + 1e-3} {
          fail "$name: [$inst getName] placed at ([format %.2f $bx0], [format %.2f $by0]) leaves the core"
        }
      }
      lappend placed_cases $name
    }
    lappend sram_table [list $name [outline $needs_width $needs_height] [outline $core_width $core_height] \
      [expr {$fits ? "yes, placed" : "no"}]]
  }

  # Channels of both columns: port band and north channel to the die edge,
  # rows in front of the pin edges beyond their keep-outs
  set channel_table {}
  foreach {name column frame} [list "built lane, as built" $built_column $built_frame \
      "study lane, keep-outs" $tight_column $study_frame] {
    lassign $column first second third fourth
    set south_y [lindex $first 3]
    set shared [expr {[lindex $third 3] - [lindex $second 3] - $sram_height}]
    set top_edge [expr {[lindex $fourth 3] + $sram_height}]
    lassign $frame frame_x0 frame_y0 frame_x1 frame_y1 frame_top
    set front [expr {($south_y - $frame_y0 - $halo) + ($shared - 2 * $halo) + ($frame_y1 - $top_edge - $halo)}]
    lappend channel_table [list $name [format %.2f $south_y] [format %.2f $shared] \
      [format %.2f [expr {$frame_top - $top_edge}]] [format %.2f [expr {$frame_x1 - $frame_x0 - $sram_width}]] \
      [format %.2f $front]]
  }

  # --------------------------------------------------------------------------
  # Lane report
  # --------------------------------------------------------------------------
  set lane_area [expr {$lane_width * $lane_height}]
  set report "Lane outline, netlist and floorplan of run $lane_run\n\n"
  append report [format "Floorplan stage: %s cells, %s um2 of cells and %s um2 of SRAMs (%s um2).\n" \
    [number [dict get $query cells]] [number $cell_area] [number $macro_area] [number $content_area]]
  append report [format "Placed lane of run %s: %s um2 of cells and SRAMs.\n\n" $lane_run [number $placed_area]]
  append report [table {Outline "Die (um)" Aspect "Area (um2)" "Sites x rows" "Util, floorplan" "Util, placed" \
    "Aspect target" "Area goal"} $lane_table]
  append report [format "\nSRAMs in the lane of 1:%s at %s%%, core %s um (%s, %.2f x %.2f um)\n\n" \
    $lane_aspect $utilization [outline $core_width $core_height] $sram_name $sram_width $sram_height]
  append report [table {Placement "Needs (um)" "Core (um)" Fits} $sram_table]
  append report "\nChannels of the macro column\n\n"
  append report [table {Column "Port band (um)" "Shared channel (um)" "North channel (um)" "Strip east (um)" \
    "Rows before pin edges (um)"} $channel_table]

  set handle [open $out_dir/lane.rpt w]
  puts -nonewline $handle $report
  close $handle
  set handle [open $out_dir/lane.txt w]
  puts $handle "lane_run $lane_run"
  puts $handle "lane_width $lane_width"
  puts $handle "lane_height $lane_height"
  close $handle
  puts -nonewline $report

  puts [format "NOTE  lane of 1:%s at %s%%: %s um (%s), %s um2, %s the lane goal of %s um2" \
    $lane_aspect $utilization [outline $lane_width $lane_height] [aspect $lane_width $lane_height] \
    [number $lane_area] [verdict [expr {$lane_area <= $lane_goal}]] [number $lane_goal]]
  puts "NOTE  SRAM placements that fit: [join $placed_cases {, }]"
  puts "PASS  lane outline: run $lane_run, written to $out_dir/lane.txt"
  exit 0
}

# ============================================================================
# Block outline
# ============================================================================
set lane_file [need_file $out_dir/lane.txt]
set study [dict create]
foreach line [split [read_text $lane_file] "\n"] {
  if {[regexp {^(\w+) (\S+)$} $line -> key value]} {
    dict set study $key $value
  } elseif {[string trim $line] ne ""} {
    fail "$lane_file: unparsed line \"$line\""
  }
}
foreach key {lane_run lane_width lane_height} {
  if {![dict exists $study $key]} {
    fail "$lane_file gives no $key"
  }
}
if {[dict get $study lane_run] ne $lane_run} {
  fail "$lane_file comes from run [dict get $study lane_run], not $lane_run"
}

set lane_master [[ord::get_db] findMaster harq_lane]
if {$lane_master eq "NULL"} {
  fail "no LEF read holds the lane harq_lane"
}
set view_width  [um [$lane_master getWidth]]
set view_height [um [$lane_master getHeight]]
set north_margin [script_value $script north_margin]
set lane_x0      [script_value $script lane_x0]
set keep_out     [script_value $script keep_out]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "harq_lane" && [regexp {(\d+)\D*$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
if {[lsort [dict keys $lanes]] ne {0 1 2 3}} {
  fail "found lane indices [lsort [dict keys $lanes]], not 0 to 3"
}

# Band of the built floorplan: the full width up to the keep-out below the
# lanes. Every arrangement keeps its area.
set reference_lanes {}
set lowest ""
foreach inst [$reference_block getInsts] {
  if {[[$inst getMaster] getName] eq "harq_lane"} {
    lassign [box_um [$inst getBBox]] x y
    dict set reference_lanes [$inst getName] [list $x $y]
    set lowest [expr {$lowest eq "" ? $y : min($lowest, $y)}]
  }
}
if {[dict size $reference_lanes] != 4} {
  fail "$reference holds [dict size $reference_lanes] lanes, not 4"
}
lassign [box_um [$reference_block getDieArea]] ref_x0 ref_y0 ref_x1 ref_y1
set band_area [expr {($ref_x1 - $ref_x0) * ($lowest - $keep_out - $ref_y0)}]

# Lanes of the given size in rows of the given number of columns, lane
# pitch the lane width plus the channel limit rounded down to a whole
# micron, block width a whole number of pitches. The height holds the band
# and the lanes, and at least width over the outline limit when asked.
proc arrange {lane_width lane_height columns lane_rows hold_limit} {
  global lane_master lanes block band_area channel_limit block_aspect north_margin lane_x0 keep_out
  global margin_west margin_east margin_south margin_north site_name

  set pitch   [expr {floor($lane_width + $channel_limit + 1e-6)}]
  set channel [expr {$pitch - $lane_width}]
  set width   [expr {$columns * $pitch}]
  set stack   [expr {$lane_rows * $lane_height + ($lane_rows - 1) * $channel}]
  set height  [round_up [expr {$band_area / $width + $keep_out + $stack + $north_margin}] 0.01]
  if {$hold_limit} {
    set height [expr {max($height, [round_up [expr {$width / $block_aspect}] 0.01])}]
  }

  $lane_master setWidth [dbu $lane_width]
  $lane_master setHeight [dbu $lane_height]
  initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin_west $margin_south [expr {$width - $margin_east}] [expr {$height - $margin_north}]] \
    -site $site_name

  # place_macro keeps a macro's size from its first call, so the resized
  # lanes are placed through the database and held to the core here.
  set south_y [expr {$height - $north_margin - $stack}]
  lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  dict for {index inst} $lanes {
    set x [expr {$lane_x0 + ($index % $columns) * $pitch}]
    set y [expr {$south_y + ($index / $columns) * ($lane_height + $channel)}]
    $inst setPlacementStatus NONE
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
    if {$bx0 < $core_x0 - 1e-3 || $by0 < $core_y0 - 1e-3 || $bx1 > $core_x1 + 1e-3 || $by1 > $core_y1 + 1e-3} {
      fail "[$inst getName] at ([format %.2f $bx0], [format %.2f $by0]) leaves the core"
    }
  }

  # Rows above the band go, as in the top's floorplan script.
  set band_top [expr {$south_y - $keep_out}]
  foreach row [$block getRows] {
    if {[um [[$row getBBox] yMax]] > $band_top + 1e-6} {
      odb::dbRow_destroy $row
    }
  }

  # Channels, margins and pin edges as placed
  lassign [box_um [$block getDieArea]] x0 y0 x1 y1
  set boxes [dict map {index inst} $lanes {box_um [$inst getBBox]}]
  set channels {}
  set west $x1
  set east $x0
  set north $y0
  set reach 0.0
  dict for {index box} $boxes {
    lassign $box bx0 by0 bx1 by1
    set west  [expr {min($west, $bx0)}]
    set east  [expr {max($east, $bx1)}]
    set north [expr {max($north, $by1)}]
    set reach [expr {max($reach, $by0 - $band_top)}]
    dict for {other other_box} $boxes {
      lassign $other_box ox0 oy0 ox1 oy1
      if {abs($oy0 - $by0) < 1e-3 && $ox0 > $bx1 && ($ox0 - $bx1) < $pitch} {
        lappend channels [expr {$ox0 - $bx1}]
      }
      if {abs($ox0 - $bx0) < 1e-3 && $oy0 > $by1 && ($oy0 - $by1) < $lane_height} {
        lappend channels [expr {$oy0 - $by1}]
      }
    }
  }
  return [dict create width [expr {$x1 - $x0}] height [expr {$y1 - $y0}] \
    lane_width $lane_width lane_height $lane_height \
    channel [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 0.0}] \
    channel_count [llength $channels] \
    west [expr {$west - $x0}] east [expr {$x1 - $east}] north [expr {$y1 - $north}] \
    band_top $band_top reach $reach rows [llength [$block getRows]] rows_area [rows_area $block]]
}

# ----------------------------------------------------------------------------
# Arrangements
# ----------------------------------------------------------------------------
set study_width  [dict get $study lane_width]
set study_height [dict get $study lane_height]
set arrangements [list \
  reference "built lane and arrangement" $view_width $view_height 4 1 0 \
  a         "one row at the outline limit" $study_width $study_height 4 1 1 \
  b         "two by two" $study_width $study_height 2 2 0 \
  c         "built arrangement" $study_width $study_height 4 1 0]

set results {}
foreach {tag name lane_width lane_height columns lane_rows hold_limit} $arrangements {
  set layout [arrange $lane_width $lane_height $columns $lane_rows $hold_limit]
  dict set layout name $name
  if {[dict get $layout channel_count] == 0} {
    fail "$name: no channel found between the lanes"
  }
  dict set results $tag $layout

  # The reference must rebuild the top's floorplan of the same run.
  if {$tag eq "reference"} {
    set differences {}
    if {![same [dict get $layout width] [expr {$ref_x1 - $ref_x0}]] || ![same [dict get $layout height] [expr {$ref_y1 - $ref_y0}]]} {
      lappend differences "die [outline [dict get $layout width] [dict get $layout height]] um,\
        built [outline [expr {$ref_x1 - $ref_x0}] [expr {$ref_y1 - $ref_y0}]] um"
    }
    dict for {lane origin} $reference_lanes {
      set inst [$block findInst $lane]
      if {$inst eq "NULL"} {
        lappend differences "no instance $lane"
        continue
      }
      lassign [box_um [$inst getBBox]] x y
      if {![same $x [lindex $origin 0]] || ![same $y [lindex $origin 1]]} {
        lappend differences "$lane at ([format %.2f $x], [format %.2f $y]), built at ([format %.2f [lindex $origin 0]],\
          [format %.2f [lindex $origin 1]])"
      }
    }
    set built_rows [llength [$reference_block getRows]]
    if {[dict get $layout rows] != $built_rows || ![same [dict get $layout rows_area] [rows_area $reference_block]]} {
      lappend differences "[dict get $layout rows] band rows, built $built_rows"
    }
    if {[llength $differences]} {
      dict with layout {
        set long_over_short [expr {max($width, $height) / min($width, $height)}]
        puts [format "NOTE  reference: block %s um (%s), %s um2; %s the %s:1 limit, %s the area goal" \
          [outline $width $height] [aspect $width $height] [number [expr {$width * $height}]] \
          [verdict [expr {$long_over_short <= $block_aspect + 1e-6}]] $block_aspect \
          [verdict [expr {$width * $height <= $block_goal}]]]
      }
      fail "the reference does not rebuild $reference: [join $differences {; }]"
    }
    puts [format "PASS  reference rebuilds %s: die %s um, lanes at x = %s + %s p, y = %.2f, %d band rows" \
      $reference [outline [dict get $layout width] [dict get $layout height]] $lane_x0 \
      [script_value $script lane_pitch] [lindex [dict get $reference_lanes u_lane0] 1] $built_rows]
  }
}

# ----------------------------------------------------------------------------
# Block report
# ----------------------------------------------------------------------------
set block_table {}
set lane_table {}
dict for {tag layout} $results {
  dict with layout {
    set area [expr {$width * $height}]
    set long_over_short [expr {max($width, $height) / min($width, $height)}]
    set limit_ok [expr {$long_over_short <= $block_aspect + 1e-6}]
    set area_ok [expr {$area <= $block_goal}]
    set channel_ok [expr {$channel <= $channel_limit + 1e-6}]
    set utilization_band [expr {100.0 * $cell_area / $rows_area}]
    lappend lane_table [list $tag $name [outline $lane_width $lane_height] [aspect $lane_width $lane_height] \
      [number [expr {$lane_width * $lane_height}]]]
    lappend block_table [list $tag [outline $width $height] [aspect $width $height] [number $area] \
      [format "%.2f" $channel] [format "%.2f / %.2f / %.2f" $west $east $north] \
      [format "%.2f" $band_top] [format "%.1f%%" $utilization_band] [format "%.2f" $reach] \
      "[verdict $limit_ok] $block_aspect:1" "[verdict $area_ok] [number $block_goal]" \
      "[verdict $channel_ok] $channel_limit"]
    if {$tag ne "reference"} {
      puts [format "NOTE  (%s) %s: block %s um (%s), %s um2; %s the %s:1 limit, %s the area goal, channels %.2f um" \
        $tag $name [outline $width $height] [aspect $width $height] [number $area] \
        [verdict $limit_ok] $block_aspect [verdict $area_ok] $channel]
    }
  }
}

set report "Block outline, top netlist and floorplan of run $top_run, lane of run $lane_run\n\n"
append report [format "Top cells at the floorplan stage: %s of %s um2. Band held at %s um2.\n\n" \
  [number [dict get $query cells]] [number $cell_area] [number $band_area]]
append report [table {"" Arrangement "Lane (um)" Aspect "Lane area (um2)"} $lane_table]
append report "\n"
append report [table {"" "Block (um)" Aspect "Area (um2)" "Channel (um)" "West / east / north (um)" \
  "Band top (um)" "Band util" "Pin edge to band (um)" "Outline limit" "Area goal" "Channel limit"} $block_table]

set handle [open $out_dir/top.rpt w]
puts -nonewline $handle $report
close $handle
puts -nonewline $report
puts "PASS  block outline: runs $top_run and $lane_run, written to $out_dir/top.rpt"
exit 0
