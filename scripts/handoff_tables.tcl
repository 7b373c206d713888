# ============================================================================
# handoff_tables.tcl : pin and power tables for the hand-off notes
# ============================================================================
# openroad -no_init -exit scripts/handoff_tables.tcl, from the repository
# root, with the inputs and run names in the environment (handoff_tables.mk).

proc fail {message} {
  puts "FAIL  handoff tables: $message"
  if {[info exists ::out_new] && [file exists $::out_new]} {
    file delete $::out_new
  }
  exit 1
}

if {[catch {package require json}]} {
  fail "the Tcl json package (tcllib) is not installed"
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

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set top_odb      [need_file [need_env HANDOFF_TOP_ODB]]
set lane_lef     [need_file [need_env HANDOFF_LANE_LEF]]
set lane_gds     [need_file [need_env HANDOFF_LANE_GDS]]
set top_signoff  [need_env HANDOFF_TOP_SIGNOFF]
set lane_signoff [need_env HANDOFF_LANE_SIGNOFF]
set out          [need_env HANDOFF_TABLES]
set top_run      [need_env TOP_RUN_NAME]
set lane_run     [need_env LANE_RUN_NAME]
set top_signoff_run  [need_env TOP_SIGNOFF_RUN_NAME]
set lane_signoff_run [need_env LANE_SIGNOFF_RUN_NAME]

set reports {}
foreach level {harq harq_lane} folder [list $top_signoff $lane_signoff] {
  set handle [open [need_file $folder/report.json]]
  if {[catch {dict set reports $level [json::json2dict [read $handle]]} message]} {
    fail "$folder/report.json does not parse: $message"
  }
  close $handle
}

# The figures must come from sign-off runs made on exactly these files.
proc file_hash {path} {
  return [lindex [exec sha256sum $path] 0]
}
proc need_input {level path} {
  set inputs [dict get $::reports $level inputs]
  if {[file_hash $path] ni [dict values $inputs]} {
    fail "the sign-off report of $level was not made on $path (no input has its hash)"
  }
}
need_input harq $top_odb
need_input harq $lane_lef
need_input harq $lane_gds
need_input harq_lane $lane_gds

# ----------------------------------------------------------------------------
# Formatting
# ----------------------------------------------------------------------------
proc um {value} {
  return [format %.2f $value]
}

# Simple reST table; the first column must never be empty.
proc table {name header rows} {
  if {[llength $rows] == 0} {
    fail "the $name table is empty"
  }
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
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

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------
# Pins are {name direction layer x y width height} in um, die {x0 y0 x1 y1}.
# Consecutive pins of one bus on an edge form a group while the bit index
# steps by one and the gap stays within 1.5 times the group's widest pitch.
# A wider gap starts a new group, so rd_resp_data splits into its lane groups.
proc pin_edge {pin die} {
  lassign $pin name direction layer x y width height
  lassign $die x0 y0 x1 y1
  set tolerance 0.005
  if {abs($y - $height / 2.0 - $y0) < $tolerance} { return south }
  if {abs($x - $width / 2.0 - $x0) < $tolerance} { return west }
  if {abs($y + $height / 2.0 - $y1) < $tolerance} { return north }
  if {abs($x + $width / 2.0 - $x1) < $tolerance} { return east }
  return inside
}

proc pin_groups {pins die} {
  set rows {}
  foreach edge {south west north east inside} {
    set on_edge {}
    foreach pin $pins {
      if {[pin_edge $pin $die] eq $edge} {
        lappend on_edge $pin
      }
    }
    set along [expr {$edge in {west east} ? 4 : 3}]
    set across [expr {$along == 3 ? 4 : 3}]
    set on_edge [lsort -real -index $along [lsort -real -index $across $on_edge]]

    set groups {}
    set group {}
    set group_step 0
    set group_pitch 0.0
    foreach pin $on_edge {
      lassign $pin name direction layer
      set joins 0
      if {[llength $group] && $edge ne "inside" && [regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        lassign [lindex $group end] last_name last_direction last_layer
        if {[regexp {^(.*)\[(\d+)\]$} $last_name -> last_base last_bit]
            && $last_base eq $base && $last_direction eq $direction && $last_layer eq $layer} {
          set step [expr {$bit - $last_bit}]
          set gap [expr {[lindex $pin $along] - [lindex $group end $along]}]
          if {[llength $group] == 1} {
            set joins [expr {abs($step) == 1}]
          } else {
            set joins [expr {$step == $group_step && $gap <= 1.5 * $group_pitch}]
          }
        }
      }
      if {$joins} {
        lappend group $pin
        set group_step $step
        set group_pitch [expr {max($group_pitch, $gap)}]
      } else {
        if {[llength $group]} {
          lappend groups $group
        }
        set group [list $pin]
        set group_pitch 0.0
      }
    }
    if {[llength $group]} {
      lappend groups $group
    }

    foreach group $groups {
      lassign [lindex $group 0] name direction layer x y width height
      set count [llength $group]
      set axis [expr {$along == 3 ? "x" : "y"}]
      if {$count > 1} {
        set last_name [lindex $group end 0]
        regexp {^(.*)\[(\d+)\]$} $name -> base first_bit
        regexp {\[(\d+)\]$} $last_name -> last_bit
        set label "${base}\[$first_bit:$last_bit\]"
        set first [lindex $group 0 $along]
        set last [lindex $group end $along]
        set place "$axis = [um $first] to [um $last]"
        set pitch [um [expr {($last - $first) / ($count - 1)}]]
      } else {
        set label $name
        set place [expr {$edge eq "inside" ? "([um $x], [um $y])" : "$axis = [um [lindex $group 0 $along]]"}]
        set pitch ""
      }
      lappend rows [list $edge "``$label``" [string tolower $direction] $layer $place \
        "[um $width] x [um $height]" $count $pitch]
    }
  }
  return $rows
}

# Supply straps {net layer x0 y0 x1 y1} grouped by net and layer
proc strap_rows {level straps} {
  set rows {}
  foreach net [lsort -unique [lmap strap $straps {lindex $strap 0}]] {
    foreach layer [lsort -unique [lmap strap $straps {lindex $strap 1}]] {
      set boxes {}
      foreach strap $straps {
        if {[lindex $strap 0] eq $net && [lindex $strap 1] eq $layer} {
          lappend boxes [lrange $strap 2 end]
        }
      }
      if {[llength $boxes] == 0} {
        continue
      }
      lassign [lindex $boxes 0] x0 y0 x1 y1
      set horizontal [expr {$x1 - $x0 > $y1 - $y0}]
      set centres [lsort -real [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        expr {$horizontal ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}
      }]]
      set widths [lsort -real -unique [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        um [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
      }]]
      set starts [lmap box $boxes {lindex $box [expr {$horizontal ? 0 : 1}]}]
      set ends [lmap box $boxes {lindex $box [expr {$horizontal ? 2 : 3}]}]
      set pitches [lsort -real -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {um [expr {$b - $a}]}]]
      set pitch [lindex $pitches 0]
      if {[llength $pitches] > 1} {
        append pitch " to [lindex $pitches end]"
      }
      set across [expr {$horizontal ? "y" : "x"}]
      set along [expr {$horizontal ? "x" : "y"}]
      lappend rows [list $level $net $layer [llength $boxes] [expr {$horizontal ? "horizontal" : "vertical"}] \
        [join $widths ", "] $pitch "$across = [um [lindex $centres 0]] to [um [lindex $centres end]]" \
        "$along = [um [tcl::mathfunc::min {*}$starts]] to [um [tcl::mathfunc::max {*}$ends]]"]
    }
  }
  return $rows
}

# ----------------------------------------------------------------------------
# Lane abstract
# ----------------------------------------------------------------------------
# The top's database already holds a harq_lane master, so the abstract is
# read as text rather than loaded beside it.
set handle [open $lane_lef]
set lines [split [read $handle] \n]
close $handle

set lane_size {}
set lane_pins {}
set lane_straps {}
set pin ""
set layer ""
set shapes {}
foreach line $lines {
  set words [regexp -all -inline {\S+} [string map {; " "} $line]]
  switch -- [lindex $words 0] {
    SIZE {
      set lane_size [list [lindex $words 1] [lindex $words 3]]
    }
    ORIGIN {
      if {[lindex $words 1] != 0 || [lindex $words 2] != 0} {
        fail "$lane_lef: ORIGIN [lrange $words 1 2] is not read"
      }
    }
    PIN {
      set pin [lindex $words 1]
      set direction ""
      set use SIGNAL
      set shapes {}
    }
    DIRECTION { set direction [lindex $words 1] }
    USE       { set use [lindex $words 1] }
    LAYER     { set layer [lindex $words 1] }
    POLYGON {
      if {$pin ne ""} {
        fail "$lane_lef: pin $pin has a polygon, which is not read"
      }
    }
    RECT {
      if {$pin ne ""} {
        lassign [lrange $words 1 4] x0 y0 x1 y1
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
      }
    }
    END {
      if {$pin ne "" && [lindex $words 1] eq $pin} {
        if {[llength $shapes] == 0} {
          fail "$lane_lef: pin $pin has no shape"
        }
        if {$use in {POWER GROUND}} {
          foreach shape $shapes {
            lappend lane_straps [concat [list $pin] $shape]
          }
        } else {
          if {[llength $shapes] != 1} {
            fail "$lane_lef: signal pin $pin has [llength $shapes] shapes"
          }
          lassign [lindex $shapes 0] layer x0 y0 x1 y1
          lappend lane_pins [list $pin $direction $layer [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] \
            [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        }
        set pin ""
      }
    }
  }
}
if {[llength $lane_size] != 2} {
  fail "$lane_lef has no SIZE"
}
set lane_die [list 0 0 {*}$lane_size]

# ----------------------------------------------------------------------------
# Top database
# ----------------------------------------------------------------------------
read_db $top_odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$top_odb holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set top_die [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

set top_pins {}
set top_straps {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  if {[llength $boxes] == 0} {
    fail "port [$bterm getName] has no pin shape"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      lappend top_straps [concat [list [$bterm getName]] $box]
    }
    continue
  }
  if {[llength $boxes] != 1} {
    fail "port [$bterm getName] has [llength $boxes] pin shapes"
  }
  lassign [lindex $boxes 0] layer x0 y0 x1 y1
  lappend top_pins [list [$bterm getName] [$bterm getIoType] $layer [expr {($x0 + $x1) / 2.0}] \
    [expr {($y0 + $y1) / 2.0}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# Lane instances and their clock pins in block coordinates
set lane_rows {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "harq_lane"} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock [$inst findITerm clk]
  set box [$clock getBBox]
  set net [$clock getNet]
  set driver ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "``[[$iterm getInst] getName]``"
      }
    }
  }
  lappend lane_rows [list "``[$inst getName]``" "([um [expr {$x / $dbu}]], [um [expr {$y / $dbu}]])" [$inst getOrient] \
    "([um [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]], [um [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]])" \
    [expr {$net eq "NULL" ? "none" : "``[$net getName]``"}] [expr {$driver eq "" ? "none" : $driver}]]
}

# Loads of the clock port
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  fail "$top_odb has no clk port with a net"
}
set clock_loads {}
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
foreach iterm [[$clock_port getNet] getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set place "outside every cell row"
  foreach row $rows {
    set row_box [$row getBBox]
    if {$y >= [$row_box yMin] && $y < [$row_box yMax]} {
      set place "in [$row getName][expr {$row eq [lindex $rows 0] ? ", the lowest cell row" : ""}]"
      break
    }
  }
  lappend clock_loads "``[$inst getName]/[[$iterm getMTerm] getName]``, an [[$inst getMaster] getName] in\
[$inst getOrient] with its origin at ([um [expr {$x / $dbu}]], [um [expr {$y / $dbu}]]) $place"
}
if {[llength $clock_loads] == 0} {
  fail "the clk port drives nothing"
}
set clock_text [expr {[llength $clock_loads] == 1 ? "only [lindex $clock_loads 0]"
                                                   : "[llength $clock_loads] pins: [join $clock_loads {; }]"}]

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------
set ir_rows {}
set power_text {}
foreach level {harq harq_lane} folder [list $top_signoff $lane_signoff] run [list $top_signoff_run $lane_signoff_run] {
  set report [dict get $reports $level]
  if {![dict exists $report checks ir items]} {
    fail "$folder/report.json has no ir check"
  }
  set rails 0
  foreach item [lsort -command {apply {{a b} {string compare [dict get $a name] [dict get $b name]}}} \
                  [dict get $report checks ir items]] {
    if {![regexp {^drop/(\S+)$} [dict get $item name] -> rail]} {
      continue
    }
    set text [dict get $item text]
    if {![regexp {^([0-9.]+) % \(at most ([0-9.]+)\), [0-9.]+ mV at (.+)$} $text -> percent limit place]} {
      fail "$folder/report.json: ir item '$text' does not parse"
    }
    set log [need_file $folder/ir/$rail.log]
    set handle [open $log]
    set log_text [read $handle]
    close $handle
    foreach {key label} {worst Worstcase average Average} {
      if {![regexp "$label IR drop\\s*:\\s*(\\S+) V" $log_text -> value] || ![string is double -strict $value]} {
        fail "$log has no '$label IR drop' line"
      }
      set $key $value
    }
    lappend ir_rows [list $level $rail [format %.2f [expr {$worst * 1000}]] "$percent %" "$limit %" \
      [format %.3f [expr {$average * 1000}]] $place $run]
    incr rails
  }
  if {$rails == 0} {
    fail "$folder/report.json gives no drop per rail"
  }
  if {![dict exists $report figures power_mw]} {
    fail "$folder/report.json has no power_mw figure"
  }
  lappend power_text "[format %.2f [dict get $report figures power_mw]] mW for $level in run $run\
(verdict [dict get $report verdict])"
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
set pin_header {Edge Pins Dir Layer {Place (um)} {Size (um)} Count {Mean pitch (um)}}
set top_table [table "block pin" $pin_header [pin_groups $top_pins $top_die]]
set lane_table [table "lane pin" $pin_header [pin_groups $lane_pins $lane_die]]
set lane_place_table [table "lane placement" {Instance {Origin (um)} Orient {clk pin centre (um)} {clk net} Driver} $lane_rows]
set strap_table [table "supply pin" {Level Net Layer Straps Direction {Width (um)} {Pitch (um)} Positions Extent} \
  [concat [strap_rows harq $top_straps] [strap_rows harq_lane $lane_straps]]]
set ir_table [table "IR drop" {Level Rail {Worst (mV)} {Of supply} Limit {Mean (mV)} {Worst at} Run} $ir_rows]

set out_new $out.new
set handle [open $out_new w]
puts $handle "..
   ============================================================================
   [file tail $out] : generated pin and power tables
   ============================================================================
   Generated by scripts/handoff_tables.tcl (make handoff_tables); do not edit.
   Inputs: $top_odb (run $top_run), $lane_lef (run $lane_run),
   $top_signoff and $lane_signoff (runs $top_signoff_run and $lane_signoff_run).

.. begin pin tables

The block's signal pins are given in the following table, from the database
of run $top_run ([file tail $top_odb]). Rows run west to east along the south
edge and south to north along the west edge, and a bus's bits are named in
that order, so that ``dm_llr\[0:23\]`` has bit 0 westmost. Places are pin
centres in block coordinates.

$top_table
In run $top_run the ``clk`` port drives $clock_text.

The lane abstract of run $lane_run ([file tail $lane_lef]) has the signal
pins in the following table, in lane coordinates with the origin at the
lane's south-west corner.

$lane_table
The lanes stand in the block as given in the following table (run
$top_run), with each lane's clock pin in block coordinates and the H-tree
net and buffer that drive it.

$lane_place_table
.. end pin tables

.. begin power tables

The supply pins of both levels are given in the following table, the
block's from run $top_run and the lane's from the abstract of run
$lane_run. Positions are strap centres.

$strap_table
The static IR drop of each rail at sign-off is given in the following
table, with ideal supplies at the pins. The load is the power of the
sign-off workload at the slow corner, [join $power_text { and }].

$ir_table
.. end power tables"
close $handle
file rename -force $out_new $out
puts "wrote $out: [llength [split $top_table \n]] + [llength [split $lane_table \n]] pin table lines,\
[llength $ir_rows] rails, runs $top_run, $lane_run, $top_signoff_run, $lane_signoff_run"
