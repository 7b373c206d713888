# ============================================================================
# scan.tcl : scan flop replacement and chain stitching
# ============================================================================

# On this kit scan_replace crashes once the power grid is built, so it runs
# at the end of the floorplan step. Chains are stitched after placement.
proc replace_scan_flops {max_chains} {
  set_dft_config -max_chains $max_chains -clock_mixing no_mix
  scan_replace
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# Port that clocks a sink net, found back through buffers and clock gates.
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc scan_location {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# chains: list of {index clock_port} pairs. Each chain starts at
# scan_in[index], takes every scan flop clocked from clock_port in
# nearest-neighbour order, and ends at scan_out[index]. A flop whose name
# matches one of no_end_patterns never ends a chain. scan_enable names the
# port whose buffered net drives the flops' SCE pins.
proc stitch_scan_chains {chains scan_enable no_end_patterns buffer_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffer [$db findMaster $buffer_master]

  # flops by clock port
  set members {}
  foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set port [expr {$clock_net eq "NULL" ? "" : [scan_clock_port $clock_net]}]
    dict lappend members $port $inst
  }

  # shift enable: the port buffer's output where there is one
  set enable_net [[$block findBTerm $scan_enable] getNet]
  foreach iterm [$enable_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $buffer_master || [string match "input*" [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set enable_net [$output getNet]
        }
      }
      break
    }
  }

  set stitched 0
  foreach chain $chains {
    lassign $chain index port
    if {![dict exists $members $port]} {
      utl::error FLW 9201 "No scan flops are clocked from $port."
    }
    set pending [dict get $members $port]
    dict unset members $port

    # chain input through a port buffer beside the pin
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    lassign [scan_location $in_port] x y
    set in_net [$in_port getNet]
    set in_buffer [odb::dbInst_create $block $buffer "scan_input_buffer_$index"]
    $in_buffer setLocation $x [expr {$y + 4000}]
    $in_buffer setPlacementStatus PLACED
    [$in_buffer findITerm A] connect $in_net
    set net [odb::dbNet_create $block "scan_input_$index"]
    [$in_buffer findITerm X] connect $net

    # nearest neighbour from the pin
    set order {}
    set locations {}
    foreach inst $pending {
      dict set locations $inst [scan_location $inst]
    }
    while {[llength $pending]} {
      set best -1
      set best_distance 0
      set position 0
      foreach inst $pending {
        lassign [dict get $locations $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set inst [lindex $pending $best]
      set pending [lreplace $pending $best $best]
      lappend order $inst
      lassign [dict get $locations $inst] x y
    }

    # A synchronizer's first stage is moved back from the end.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      set name [[lindex $order $last] getName]
      set barred 0
      foreach pattern $no_end_patterns {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        break
      }
    }
    if {$last < 0} {
      utl::error FLW 9202 "Chain $index has no flop that may end it."
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    foreach inst $order {
      [$inst findITerm SCD] connect $net
      [$inst findITerm SCE] connect $enable_net
      set net [[$inst findITerm Q] getNet]
    }

    # chain output: the RTL's tie cell gives way to a buffer beside the pin
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      if {[llength [[$iterm getNet] getITerms]] == 1} {
        odb::dbInst_destroy $tie
      } else {
        $iterm disconnect
      }
    }
    lassign [scan_location $out_port] x y
    set out_buffer [odb::dbInst_create $block $buffer "scan_output_buffer_$index"]
    $out_buffer setLocation $x [expr {$y + 4000}]
    $out_buffer setPlacementStatus PLACED
    [$out_buffer findITerm A] connect $net
    [$out_buffer findITerm X] connect $out_net

    utl::info FLW 9203 "Chain $index: [llength $order] flops clocked from $port, last [[lindex $order end] getName]."
    incr stitched [llength $order]
  }

  dict for {port insts} $members {
    utl::error FLW 9204 "[llength $insts] scan flops clocked from '$port' are on no chain."
  }
  global_connect
  return $stitched
}
