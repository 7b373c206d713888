# ============================================================================
# htree_wires.tcl : the drawn H-tree written again as signal wiring
# ============================================================================
# Environment: WIRES_IN, WIRES_OUT, WIRES_REPORT.
#
# clock.tcl draws the H-tree as special nets so that the router leaves it
# alone. Extraction reads only signal wiring, so once routing and repair are
# done, each tree net's shapes are written again, shape for shape, as the
# net's signal wiring: the extraction (the flow's and sign-off's) then gives
# the tree its resistance and capacitance, and the timer the arrival at each
# tap. No shape moves, grows or shrinks: each straight run becomes one or
# more segments of its own width with half a width beyond each end, each via
# stays the same via at the same point, and the script stops if the encoded
# shapes differ from the drawn ones.

read_db $::env(WIRES_IN)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc fail {message} {
  utl::error FLW 9530 "htree_wires: $message"
}

# A width that is not the layer's own gets a non-default rule of that width.
proc layer_rule {layer width} {
  if {$width == [$layer getWidth]} {
    return NULL
  }
  set name "htree_w$width"
  set rule [$::block findNonDefaultRule $name]
  if {$rule eq "NULL"} {
    set rule [odb::dbTechNonDefaultRule_create $::block $name]
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth $width
    $layer_rule setSpacing [$layer getSpacing]
  }
  return $layer_rule
}

proc node_key {layer x y} {
  return "[$layer getName],$x,$y"
}

set report {}
set converted 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set name [$net getName]

  # --------------------------------------------------------------------------
  # Drawn shapes: straight runs and vias
  # --------------------------------------------------------------------------
  set runs {}
  set vias {}
  set drawn_rects 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          fail "$name: a tech via in the drawn tree"
        }
        lassign [$box getViaXY] x y
        lappend vias [list $via $x $y]
        continue
      }
      set layer [$box getTechLayer]
      set dx [$box getDX]
      set dy [$box getDY]
      incr drawn_rects
      if {$dx == $dy} {
        fail "$name: a square shape on [$layer getName] at ([$box xMin], [$box yMin])"
      }
      if {$dx > $dy} {
        if {$dy % 2} {
          fail "$name: odd width $dy"
        }
        set half [expr {$dy / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend runs [list $layer $dy H [expr {[$box xMin] + $half}] $y [expr {[$box xMax] - $half}] $y]
      } else {
        if {$dx % 2} {
          fail "$name: odd width $dx"
        }
        set half [expr {$dx / 2}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend runs [list $layer $dx V $x [expr {[$box yMin] + $half}] $x [expr {[$box yMax] - $half}]]
      }
    }
  }

  # --------------------------------------------------------------------------
  # Graph: nodes on a layer at a point; edges are runs split at every node
  # that lies on them, and vias between their two layers
  # --------------------------------------------------------------------------
  set nodes [dict create]
  foreach run $runs {
    lassign $run layer width dir x0 y0 x1 y1
    dict set nodes [node_key $layer $x0 $y0] [list $layer $x0 $y0]
    dict set nodes [node_key $layer $x1 $y1] [list $layer $x1 $y1]
  }
  set edges {}
  foreach item $vias {
    lassign $item via x y
    set bottom [$via getBottomLayer]
    set top    [$via getTopLayer]
    dict set nodes [node_key $bottom $x $y] [list $bottom $x $y]
    dict set nodes [node_key $top $x $y] [list $top $x $y]
    lappend edges [list via $via [node_key $bottom $x $y] [node_key $top $x $y]]
  }
  foreach run $runs {
    lassign $run layer width dir x0 y0 x1 y1
    set points {}
    dict for {key node} $nodes {
      lassign $node node_layer x y
      if {$node_layer ne $layer} {
        continue
      }
      if {$dir eq "H" && $y == $y0 && $x >= $x0 && $x <= $x1} {
        lappend points $x
      } elseif {$dir eq "V" && $x == $x0 && $y >= $y0 && $y <= $y1} {
        lappend points $y
      }
    }
    set points [lsort -integer -unique $points]
    for {set i 0} {$i + 1 < [llength $points]} {incr i} {
      set a [lindex $points $i]
      set b [lindex $points [expr {$i + 1}]]
      if {$dir eq "H"} {
        lappend edges [list wire $layer $width [node_key $layer $a $y0] [node_key $layer $b $y0] $b $y0]
      } else {
        lappend edges [list wire $layer $width [node_key $layer $x0 $a] [node_key $layer $x0 $b] $x0 $b]
      }
    }
  }
  set adjacent [dict create]
  set index 0
  foreach edge $edges {
    lassign $edge kind
    if {$kind eq "via"} {
      lassign $edge kind via a b
    } else {
      lassign $edge kind layer width a b
    }
    dict lappend adjacent $a $index
    dict lappend adjacent $b $index
    incr index
  }

  # --------------------------------------------------------------------------
  # Terminals: the node on a pin layer inside each pin
  # --------------------------------------------------------------------------
  set terminals {}
  set driver ""
  foreach iterm [$net getITerms] {
    set pin_layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    set bbox [$iterm getBBox]
    set found ""
    dict for {key node} $nodes {
      lassign $node layer x y
      if {[lsearch $pin_layers [$layer getName]] >= 0 && $x >= [$bbox xMin] && $x <= [$bbox xMax] \
            && $y >= [$bbox yMin] && $y <= [$bbox yMax]} {
        set found $key
        break
      }
    }
    if {$found eq ""} {
      fail "$name: no drawn shape lands on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend terminals [list $found iterm $iterm]
    if {[$iterm isOutputSignal]} {
      set driver $found
    }
  }
  foreach bterm [$net getBTerms] {
    set found ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict for {key node} $nodes {
          lassign $node layer x y
          if {$layer eq [$box getTechLayer] && $x >= [$box xMin] && $x <= [$box xMax] \
                && $y >= [$box yMin] && $y <= [$box yMax]} {
            set found $key
          }
        }
      }
    }
    if {$found eq ""} {
      fail "$name: no drawn shape lands on port [$bterm getName]"
    }
    lappend terminals [list $found bterm $bterm]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $found
    }
  }
  if {$driver eq ""} {
    fail "$name: no driver"
  }

  # --------------------------------------------------------------------------
  # Encoding: from the driver, every edge a path of its own that starts at
  # the junction where the walk reached its first node
  # --------------------------------------------------------------------------
  $net destroySWires
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire

  proc attach {encoder terminals key} {
    foreach terminal $terminals {
      lassign $terminal node kind term
      if {$node eq $key} {
        if {$kind eq "iterm"} {
          $encoder addITerm $term
        } else {
          $encoder addBTerm $term
        }
      }
    }
  }

  lassign [dict get $nodes $driver] layer x y
  $encoder newPath $layer ROUTED
  set junction [dict create $driver [$encoder addPoint $x $y]]
  attach $encoder $terminals $driver
  set used [dict create]
  set stack [list $driver]
  while {[llength $stack]} {
    set key [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach index [dict get $adjacent $key] {
      if {[dict exists $used $index]} {
        continue
      }
      dict set used $index 1
      set edge [lindex $edges $index]
      lassign $edge kind
      if {$kind eq "via"} {
        lassign $edge kind via a b
        set far [expr {$a eq $key ? $b : $a}]
        if {[dict exists $junction $far]} {
          fail "$name: the drawn tree has a loop at $far"
        }
        $encoder newPath [dict get $junction $key] ROUTED
        dict set junction $far [$encoder addVia $via]
      } else {
        lassign $edge kind layer width a b
        set far [expr {$a eq $key ? $b : $a}]
        if {[dict exists $junction $far]} {
          fail "$name: the drawn tree has a loop at $far"
        }
        lassign [dict get $nodes $far] far_layer fx fy
        set rule [layer_rule $layer $width]
        if {$rule eq "NULL"} {
          $encoder newPath [dict get $junction $key] ROUTED
        } else {
          $encoder newPath [dict get $junction $key] ROUTED $rule
        }
        dict set junction $far [$encoder addPoint $fx $fy]
      }
      attach $encoder $terminals $far
      lappend stack $far
    }
  }
  $encoder end
  if {[dict size $used] != [llength $edges]} {
    fail "$name: [expr {[llength $edges] - [dict size $used]}] drawn shapes are not joined to the driver"
  }
  foreach terminal $terminals {
    if {![dict exists $junction [lindex $terminal 0]]} {
      fail "$name: a pin is not reached from the driver"
    }
  }
  $net clearSpecial
  $net setWireOrdered 1
  # A net may not share its name with a cell in a Verilog netlist: a delay
  # cell's output net is drawn under the cell's name.
  if {[$block findInst $name] ne "NULL"} {
    set name "${name}_out"
    $net rename $name
  }

  # --------------------------------------------------------------------------
  # Check: every encoded shape lies inside a drawn one on its layer, and
  # every drawn via is encoded once
  # --------------------------------------------------------------------------
  set encoded_vias 0
  set encoded_wires 0
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set s [odb::dbWirePathShape_shape_get $shape]
      if {[$s isVia]} {
        incr encoded_vias
        continue
      }
      incr encoded_wires
      set box [$s getBox]
      set layer [$s getTechLayer]
      set inside 0
      foreach run $runs {
        lassign $run run_layer width dir x0 y0 x1 y1
        set half [expr {$width / 2}]
        if {$run_layer eq $layer && [$box xMin] >= min($x0, $x1) - $half && [$box xMax] <= max($x0, $x1) + $half \
              && [$box yMin] >= min($y0, $y1) - $half && [$box yMax] <= max($y0, $y1) + $half} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        fail "$name: encoded shape [$box xMin] [$box yMin] [$box xMax] [$box yMax] on [$layer getName] lies outside the drawing"
      }
    }
  }
  if {$encoded_vias != [llength $vias]} {
    fail "$name: [llength $vias] vias drawn, $encoded_vias encoded"
  }
  set length 0
  foreach run $runs {
    lassign $run layer width dir x0 y0 x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  lappend report [format "%-22s %3d runs %4d segments %3d vias %2d pins %9.2f um centreline" $name \
    $drawn_rects $encoded_wires $encoded_vias [llength $terminals] [expr {double($length) / $dbu}]]
  incr converted
}
if {$converted == 0} {
  fail "no drawn H-tree net found"
}

set out [open $::env(WIRES_REPORT) w]
puts $out "H-tree nets written as signal wiring (generated by flow/harq/htree_wires.tcl)"
puts $out "database $::env(WIRES_IN)"
puts $out [join $report "\n"]
close $out
puts [join $report "\n"]
write_db $::env(WIRES_OUT)
