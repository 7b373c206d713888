# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
# openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_LEVEL
# (harq_lane or harq) and CHECK_ODB (a placed database) in the environment.
# CHECK_STAGE=final holds a finished database to the same targets, with the
# lane's starting utilization reported rather than judged.

set failures 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

proc pass {message} {
  puts "PASS  $message"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {CHECK_LEVEL CHECK_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set level $::env(CHECK_LEVEL)
set config [file join [file dirname [info script]] .. flow $level config.mk]
foreach file [list $::env(CHECK_ODB) $config] {
  if {![file readable $file]} {
    puts "FAIL  $file is missing"
    exit 1
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "FAIL  $::env(CHECK_ODB) holds no block named $level"
  exit 1
}

# Flow settings, as written in the level's config.mk
set settings {}
set handle [open $config]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle

set die     [$block getDieArea]
set core    [$block getCoreArea]
set die_x0  [um [$die xMin]]
set die_x1  [um [$die xMax]]
set die_y0  [um [$die yMin]]
set die_y1  [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Bits of the given ports in order, lowest index first
proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $port} {
        lappend found [list 0 $bterm]
      } elseif {[regexp {^(\w+)\[(\d+)\]$} $name -> base index] && $base eq $port} {
        lappend found [list $index $bterm]
      }
    }
    if {![llength $found]} {
      fail "port $port is missing"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# Centre and layer of a pin's first shape
proc pin_shape {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      return [list $x $y [[$box getTechLayer] getName]]
    }
  }
  return {}
}

# Die edge that a pin's shapes touch: south, north, west, east or inside
proc pin_edge {bterm} {
  set edge unplaced
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge inside
      if {[um [$box yMin]] <= $::die_y0} { return south }
      if {[um [$box yMax]] >= $::die_y1} { return north }
      if {[um [$box xMin]] <= $::die_x0} { return west }
      if {[um [$box xMax]] >= $::die_x1} { return east }
    }
  }
  return $edge
}

# Bits on one edge, in the given order along it
proc check_row {label bits edge} {
  set previous ""
  set ok 1
  foreach bterm $bits {
    if {[pin_edge $bterm] ne $edge} {
      fail "$label: [$bterm getName] is not on the $edge edge"
      set ok 0
      continue
    }
    lassign [pin_shape $bterm] x y
    set position [expr {$edge in {south north} ? $x : $y}]
    if {$previous ne "" && $position <= $previous} {
      fail "$label: [$bterm getName] is out of order"
      set ok 0
    }
    set previous $position
  }
  if {$ok} {
    pass "$label: [llength $bits] pins on the $edge edge in order"
  }
}

# ----------------------------------------------------------------------------
# Utilization and scan flops (both levels)
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set flops      0
set plain      {}
set scan       0
set stitched   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match sg13g2_sdf* $name]} {
    incr flops
    incr scan
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
      incr stitched
    }
  } elseif {[string match sg13g2_df* $name]} {
    incr flops
    lappend plain [$inst getName]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

if {[llength $plain]} {
  fail "scan: [llength $plain] of $flops flops are not scan flops (first: [lindex $plain 0])"
} elseif {$flops == 0} {
  fail "scan: no flops found"
} else {
  pass "scan: all $flops flops are scan flops"
}

# Nets reached from a net through buffers and hold delay cells, the net
# itself first
proc buffered_nets {net} {
  set reached [list $net]
  for {set index 0} {$index < [llength $reached]} {incr index} {
    foreach iterm [[lindex $reached $index] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])
          && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $reached} {
          lappend reached $output
        }
      }
    }
  }
  return $reached
}

# Clock port of a flop, back through buffers and clock gates
proc clock_port {inst} {
  return [net_port [[$inst findITerm CLK] getNet]]
}

# Port that drives a clock net, back through buffers and clock gates
proc net_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Chains are traced once stitched: from each scan_in bit through SCD pins to
# the scan_out bit of the same index, through buffers. A chain holds one
# clock domain and never ends on a synchronizer's first stage.
if {$stitched == 0} {
  puts "NOTE  scan: chains are not stitched in this database"
} else {
  foreach bterm [port_bits scan_in] {
    regexp {\[(\d+)\]} [$bterm getName] -> index
    set out [$block findBTerm "scan_out\[$index\]"]
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    set reached_out 0
    set lanes {}
    while {$net ne "NULL" && $length <= $flops} {
      set next ""
      set lane_in ""
      foreach branch [buffered_nets $net] {
        if {$out ne "NULL" && [$out getNet] eq $branch} {
          set reached_out 1
        }
        foreach iterm [$branch getITerms] {
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            set next [$iterm getInst]
          } elseif {[[[$iterm getInst] getMaster] getName] eq "harq_lane"
                    && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> lane_chain]} {
            set lane_in $iterm
          }
        }
      }
      # A lane's chain 0 shifts on clk and chain 1 on ring_clk; the lane's
      # own check traces its inside.
      if {$next eq "" && $lane_in ne ""} {
        set lane [$lane_in getInst]
        lappend lanes "[$lane getName]/$lane_chain"
        set lane_clock [$lane findITerm [expr {$lane_chain == 0 ? "clk" : "ring_clk"}]]
        dict set clocks [net_port [$lane_clock getNet]] 1
        set net [[$lane findITerm "scan_out\[$lane_chain\]"] getNet]
        continue
      }
      if {$next eq ""} {
        break
      }
      incr length
      set last $next
      dict set clocks [clock_port $next] 1
      set net [[$next findITerm Q] getNet]
    }
    set through [expr {[llength $lanes] ? " and lane chains [join $lanes {, }]" : ""}]
    if {($length == 0 && ![llength $lanes]) || !$reached_out} {
      fail "scan: chain $index does not reach scan_out\[$index\] ($length flops$through traced)"
    } elseif {[dict size $clocks] != 1} {
      fail "scan: chain $index mixes clocks ([dict keys $clocks])"
    } elseif {[string match *_sync.stage1* [$last getName]] || [string match *_reset.stage* [$last getName]]} {
      fail "scan: chain $index ends on the synchronizer flop [$last getName]"
    } else {
      pass "scan: chain $index holds $length flops$through on [dict keys $clocks]"
    }
  }
}

# ----------------------------------------------------------------------------
# Combiner lane
# ----------------------------------------------------------------------------
set final_stage [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"}]
if {$level eq "harq_lane"} {
  if {$final_stage} {
    puts [format "NOTE  utilization %.1f%% at the final stage; the 52%% target is the placed lane's, held in CI" $utilization]
  } elseif {abs($utilization - 52.0) <= 3.0} {
    pass [format "utilization %.1f%% (52%% planned)" $utilization]
  } else {
    fail [format "utilization %.1f%%, not within 3 points of 52%%" $utilization]
  }

  # Macro column: index from the instance name, orientation and place
  set expected {0 R0 1 MX 2 R0 3 MX}
  set column {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
      continue
    }
    if {![regexp {(\d+)\D*$} [regsub {u_mem$} [$inst getName] ""] -> index]} {
      fail "macros: no index in [$inst getName]"
      continue
    }
    dict set column $index $inst
  }
  if {[lsort [dict keys $column]] ne {0 1 2 3}} {
    fail "macros: found indices [lsort [dict keys $column]], not 0 to 3"
  }
  set previous_y ""
  foreach index [lsort -integer [dict keys $column]] {
    set inst [dict get $column $index]
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    set orient [$inst getOrient]
    set want [expr {[dict exists $expected $index] ? [dict get $expected $index] : "none"}]
    if {$orient ne $want} {
      fail "macros: M$index is $orient, not $want"
    } elseif {abs($x - $core_x0) > 1.0} {
      fail "macros: M$index stands at x = $x, not flush with the west edge at $core_x0"
    } elseif {$previous_y ne "" && $y <= $previous_y} {
      fail "macros: M$index is not north of M[expr {$index - 1}]"
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macros: M$index is not fixed"
    } else {
      pass "macros: M$index $orient at ([format %.2f $x], [format %.2f $y])"
    }
    set previous_y $y
  }

  # Keep-outs: no cell within 40 um of a pin edge, in a gap between
  # pinless edges, or west of the column's east side.
  set keep_outs {}
  foreach index [lsort -integer [dict keys $column]] {
    set inst [dict get $column $index]
    set box [$inst getBBox]
    set x1 [expr {[um [$box xMax]] + 10.0}]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    if {[$inst getOrient] eq "R0"} {
      lappend keep_outs [list $core_x0 [expr {$y0 - 40.0}] $x1 $y1]
    } else {
      lappend keep_outs [list $core_x0 $y0 $x1 [expr {$y1 + 40.0}]]
    }
  }
  foreach {lower upper} [list 0 1 2 3] {
    if {[dict exists $column $lower] && [dict exists $column $upper]} {
      set top [um [[[dict get $column $lower] getBBox] yMax]]
      set bottom [um [[[dict get $column $upper] getBBox] yMin]]
      lappend keep_outs [list $core_x0 $top [expr {$core_x0 + 695.0}] $bottom]
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach area $keep_outs {
      lassign $area x0 y0 x1 y1
      if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
        if {$intruders < 3} {
          puts "      [$inst getName] at ([format %.1f $cx], [format %.1f $cy])"
        }
        incr intruders
        break
      }
    }
  }
  if {$intruders} {
    fail "keep-outs: $intruders cells inside the macro keep-outs"
  } else {
    pass "keep-outs: no cell within 40 um of a pin edge or between the pinless edges"
  }

  # Pins: the port order of the lane, clk aside, west to east on the south edge
  set south {
    rst_n ring_clk ring_rst_n scan_en scan_mode scan_in scan_out
    ring_in_valid ring_in_data ring_out_valid ring_out_data
    cl_valid cl_base cl_words cl_last_mask cl_done
    xb_valid xb_row xb_macro xb_byte xb_llr xb_fence xb_credit xb_fence_done
    rq_valid rq_row rq_macro rs_valid rs_data
  }
  set bits [port_bits $south]
  check_row "lane pins" $bits south
  set listed [llength $bits]
  set signal_pins [expr {[llength [$block getBTerms]] - 1}]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      incr signal_pins -1
    }
  }
  if {$listed != $signal_pins} {
    fail "lane pins: $signal_pins signal pins besides clk, $listed in the port order"
  }
  foreach bterm $bits {
    lassign [pin_shape $bterm] x y layer
    if {$layer ni {Metal2 Metal3}} {
      fail "lane pins: [$bterm getName] on $layer"
      break
    }
  }

  # Clock pin on Metal5 near the centre, under a TopMetal1 window 20 um
  # wide over the lane's full height, through which the top's leaf lands.
  set clock [$block findBTerm clk]
  lassign [pin_shape $clock] x y layer
  set centre_x [expr {($die_x0 + $die_x1) / 2}]
  set centre_y [expr {($die_y0 + $die_y1) / 2}]
  if {$layer ne "Metal5"} {
    fail "clock pin: on $layer, not Metal5"
  } elseif {hypot($x - $centre_x, $y - $centre_y) > 50.0} {
    fail "clock pin: at ($x, $y), over 50 um from the centre"
  } else {
    pass "clock pin: Metal5 at ([format %.1f $x], [format %.1f $y])"
  }
  set window 20.0
  set blocked {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal1"
            && [um [$wire xMax]] > $x - $window / 2 && [um [$wire xMin]] < $x + $window / 2} {
          dict set blocked [$net getName] 1
        }
      }
    }
  }
  if {[dict size $blocked]} {
    fail "clock pin: TopMetal1 of [dict keys $blocked] within the [format %.0f $window] um window over the pin"
  } else {
    pass "clock pin: TopMetal1 clear [format %.0f $window] um wide over the pin"
  }

  if {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq "Metal5"} {
    pass "routing: signals up to Metal5"
  } else {
    fail "routing: MAX_ROUTING_LAYER is not Metal5"
  }
}

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
if {$level eq "harq"} {
  pass [format "utilization %.1f%%" $utilization]

  # Lane row at R0, x = 20 + 860p, one row
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "harq_lane" && [regexp {(\d+)\D*$} [$inst getName] -> index]} {
      dict set lanes $index $inst
    }
  }
  if {[lsort [dict keys $lanes]] ne {0 1 2 3}} {
    fail "lanes: found indices [lsort [dict keys $lanes]], not 0 to 3"
  }
  set row_y ""
  dict for {index inst} $lanes {
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    if {$row_y eq ""} {
      set row_y $y
    }
    if {[$inst getOrient] ne "R0"} {
      fail "lanes: lane $index is [$inst getOrient]"
    } elseif {abs($x - (20.0 + 860.0 * $index)) > 0.01} {
      fail "lanes: lane $index at x = $x, not [expr {20 + 860 * $index}]"
    } elseif {abs($y - $row_y) > 0.01} {
      fail "lanes: lane $index out of the row"
    } else {
      pass "lanes: lane $index R0 at ([format %.2f $x], [format %.2f $y])"
    }
  }

  # South edge: demapper west, read data in LLR order, clk in the middle
  set demapper [port_bits {dm_valid dm_ready dm_llr dm_tag dm_first dm_last}]
  set read_data [port_bits rd_resp_data]
  check_row "demapper" $demapper south
  check_row "read data" $read_data south
  set demapper_east [lindex [pin_shape [lindex $demapper end]] 0]
  set data_west [lindex [pin_shape [lindex $read_data 0]] 0]
  if {$demapper_east ne "" && $data_west ne "" && $demapper_east < $data_west} {
    pass "demapper: west of the read data"
  } else {
    fail "demapper: not at the west end of the south edge"
  }

  set clock [$block findBTerm clk]
  lassign [pin_shape $clock] x y layer
  if {[pin_edge $clock] ne "south" || abs($x - ($die_x0 + $die_x1) / 2) > 20.0} {
    fail "clock pin: on the [pin_edge $clock] edge at x = $x, not at the middle of the south edge"
  } else {
    pass "clock pin: south edge at x = [format %.1f $x] on $layer"
  }
  foreach port {rd_req_valid rd_req_ready rd_req_addr rd_resp_valid done_valid done_tag} {
    foreach bterm [port_bits $port] {
      lassign [pin_shape $bterm] px
      if {[pin_edge $bterm] ne "south" || abs($px - $x) > 100.0} {
        fail "clock pin: [$bterm getName] not beside clk"
      }
    }
  }

  # West edge: ring and scan
  foreach bterm [port_bits {ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid
                            ring_out_data scan_en scan_mode scan_in scan_out}] {
    if {[pin_edge $bterm] ne "west"} {
      fail "west pins: [$bterm getName] is on the [pin_edge $bterm] edge"
    }
  }

  if {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq "TopMetal1"} {
    pass "routing: signals up to TopMetal1"
  } else {
    fail "routing: MAX_ROUTING_LAYER is not TopMetal1"
  }
}

if {$failures} {
  puts "FAIL  check_floorplan: $failures failures"
  exit 1
}
puts "PASS  check_floorplan: all passed"
exit 0
