# ============================================================================
# pins.tcl : port bits and pin rows along an edge
# ============================================================================

# Bits of each named port in index order, lowest first.
proc port_bits {ports} {
  set block [ord::get_db_block]
  set bits {}
  foreach port $ports {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $port} {
        lappend found [list 0 $name]
      } elseif {[regexp {^(\w+)\[(\d+)\]$} $name -> base index] && $base eq $port} {
        lappend found [list $index $name]
      }
    }
    if {![llength $found]} {
      utl::error FLW 9101 "Port $port is not in the netlist."
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# Pins at an even pitch from x0 to x1 along the south edge, centred on
# tracks of the layer, first bit westmost.
proc place_south_row {bits layer x0 x1 {track 0.48}} {
  set count [llength $bits]
  set pitch [expr {$count > 1 ? ($x1 - $x0) / ($count - 1) : 0.0}]
  set index 0
  foreach bit $bits {
    set x [expr {round(($x0 + $index * $pitch) / $track) * $track}]
    place_pin -pin_name $bit -layer $layer -location [list $x 0.0] -force_to_die_boundary
    incr index
  }
}

# The same along the west edge from y0 to y1, first bit southmost.
proc place_west_row {bits layer y0 y1 {track 0.42}} {
  set count [llength $bits]
  set pitch [expr {$count > 1 ? ($y1 - $y0) / ($count - 1) : 0.0}]
  set index 0
  foreach bit $bits {
    set y [expr {round(($y0 + $index * $pitch) / $track) * $track}]
    place_pin -pin_name $bit -layer $layer -location [list 0.0 $y] -force_to_die_boundary
    incr index
  }
}
