# ============================================================================
# clock_checks.tcl : clock slew, insertion, tap spread and crossing skew
# ============================================================================
# One mode and corner a session. A level runs in openroad from its database
# (CLOCK_ODB, CLOCK_SPEF), the flat block in sta from netlists
# (CLOCK_NETLISTS, CLOCK_TOP, CLOCK_SPEF, CLOCK_INSTANCE_SPEF as pairs of
# instance and file). Both need CLOCK_MODE, CLOCK_CORNER, CLOCK_SDC and
# CLOCK_LIBS.

set insertion_limit_ns 5.1
set tap_spread_limit_ps 80.0
set skew_limit_ns 0.7

set failures 0
proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}
proc env_value {name} {
  return [expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}]
}
proc need_file {name path} {
  if {$path eq "" || ![file readable $path]} {
    puts "FAIL  $name: '$path' is missing"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {CLOCK_MODE CLOCK_CORNER CLOCK_SDC CLOCK_LIBS} {
  if {[env_value $name] eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set mode [env_value CLOCK_MODE]
set corner [env_value CLOCK_CORNER]
set sdc [env_value CLOCK_SDC]
need_file CLOCK_SDC $sdc
foreach lib [env_value CLOCK_LIBS] {
  need_file CLOCK_LIBS $lib
}
set flat [expr {[env_value CLOCK_ODB] eq ""}]
set spef [env_value CLOCK_SPEF]
if {$spef ne ""} {
  need_file CLOCK_SPEF $spef
}
set instance_spefs [env_value CLOCK_INSTANCE_SPEF]
foreach {instance file} $instance_spefs {
  need_file "CLOCK_INSTANCE_SPEF ($instance)" $file
}

foreach lib [env_value CLOCK_LIBS] {
  read_liberty $lib
}
if {$flat} {
  set top [env_value CLOCK_TOP]
  if {$top eq "" || [env_value CLOCK_NETLISTS] eq ""} {
    puts "FAIL  neither CLOCK_ODB nor CLOCK_NETLISTS and CLOCK_TOP are set"
    exit 1
  }
  foreach netlist [env_value CLOCK_NETLISTS] {
    need_file CLOCK_NETLISTS $netlist
    read_verilog $netlist
  }
  link_design $top
  set label "flat $top"
} else {
  need_file CLOCK_ODB [env_value CLOCK_ODB]
  read_db [env_value CLOCK_ODB]
  set top [[ord::get_db_block] getName]
  set label $top
}
set ::clock_tree_built 1
read_sdc $sdc

# Without extracted parasitics the figures are estimates, and the session
# fails after printing them, so that it never passes on them.
if {$spef ne ""} {
  read_spef $spef
} elseif {!$flat} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
foreach {instance file} $instance_spefs {
  read_spef -path $instance $file
}
set parasitics [expr {$spef eq "" ? "no extracted parasitics" : $spef}]
if {[llength $instance_spefs]} {
  append parasitics ", lanes from [lindex $instance_spefs 1]"
}
puts "$label, $mode, $corner: $parasitics"

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# Sinks are the clock pins of cells that pass no clock on: registers, SRAMs
# and, at the top, the lanes' clk pins. Antenna diodes and the tree's dummy
# loads (buffers and inverters with nothing on their output) are no sinks.
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
set sinks {}
foreach pin $clock_pins {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set library_cell [get_lib_cells -quiet -of_objects $cell]
  if {![llength $outputs] || ([llength $library_cell]
      && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]))} {
    continue
  }
  set passes 0
  foreach output $outputs {
    if {[sta::is_clock $output]} {
      set passes 1
    }
  }
  if {!$passes} {
    lappend sinks $pin
  }
}
if {![llength $sinks]} {
  fail "clock network: no clock sinks found"
  exit 1
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# The clock-path limit is taken from the SDC text and the files that it
# sources, since the timer does not report which set_max_transition carried
# -clock_path.
proc clock_slew_limit {file} {
  set limit ""
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced] && [file readable $sourced]} {
      set found [clock_slew_limit $sourced]
      if {$found ne ""} {
        set limit $found
      }
    } elseif {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
      foreach word [lrange $line 1 end] {
        if {[string is double -strict $word]} {
          set limit $word
          break
        }
      }
    }
  }
  close $handle
  return $limit
}
set slew_limit [clock_slew_limit $sdc]

set worst_slew 0.0
set worst_slew_pin ""
set over {}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}
set slew_figure [format "worst %.0f ps at %s over %d pins" [expr {$worst_slew * 1000}] $worst_slew_pin [llength $clock_pins]]
if {$slew_limit eq ""} {
  puts "NOTE  clock slew: the SDC sets no clock-path max transition, $slew_figure"
} elseif {[llength $over]} {
  foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    puts [format "      %-60s %6.0f ps" {*}[lreplace $entry 1 1 [expr {[lindex $entry 1] * 1000}]]]
  }
  fail [format "clock slew: %d pins over %.0f ps, %s" [llength $over] [expr {$slew_limit * 1000}] $slew_figure]
} else {
  puts [format "PASS  clock slew: %s (limit %.0f ps)" $slew_figure [expr {$slew_limit * 1000}]]
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
set worst_insertion 0.0
set worst_sink ""
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $worst_insertion} {
    set worst_insertion $arrival
    set worst_sink [get_full_name $pin]
  }
}
set insertion_figure [format "%.3f ns at %s over %d sinks (limit %.1f ns)" \
  $worst_insertion $worst_sink [llength $sinks] $insertion_limit_ns]
if {$worst_insertion > $insertion_limit_ns} {
  fail "insertion: $insertion_figure"
} else {
  puts "PASS  insertion: $insertion_figure"
}

# ----------------------------------------------------------------------------
# Lane taps
# ----------------------------------------------------------------------------
set taps {}
foreach pin $sinks {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "harq_lane" && [string match */clk [get_full_name $pin]]} {
    dict set taps [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
}
if {$top eq "harq" && !$flat} {
  if {[dict size $taps] != 4} {
    fail "tap spread: [dict size $taps] lane clock pins in the clock network, not 4"
  } else {
    set arrivals [dict values $taps]
    set spread [expr {1000.0 * ([tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals])}]
    dict for {tap arrival} $taps {
      puts [format "      %-16s %.3f ns" $tap $arrival]
    }
    set figure [format "%.0f ps at the lane taps (limit %.0f ps)" $spread $tap_spread_limit_ps]
    if {$spread > $tap_spread_limit_ps} {
      fail "tap spread: $figure"
    } else {
      puts "PASS  tap spread: $figure"
    }
  }
}

# ----------------------------------------------------------------------------
# Skew through the hierarchy
# ----------------------------------------------------------------------------
# Paths through a lane's pins, worst per endpoint, setup and hold. The skew
# is the launch clock arrival less the capture one, each with its derate
# (late launch against early capture for setup, the reverse for hold).
# Reconvergence pessimism is not removed, which overstates it by the derate
# on the shared root and trunk.
if {$flat} {
  set lane_pins [get_pins -quiet u_lane*/* -filter "direction != internal"]
  if {![llength $lane_pins]} {
    fail "crossing skew: no lane pins (u_lane*) in $top"
  } else {
    # Pin pairs are collected first: reading arrivals can free the path ends.
    set pairs {}
    foreach delay {max min} {
      foreach end [find_timing_paths -path_delay $delay -through $lane_pins -group_path_count 100000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set launch [[[$end path] start_path] pin]
        set capture_path [$end target_clk_path]
        if {[get_property $launch is_port] || $capture_path eq "NULL" || $capture_path eq ""} {
          continue
        }
        foreach pin [get_pins -of_objects [get_cells -of_objects $launch]] {
          if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
            lappend pairs [list $delay $pin [$capture_path pin]]
          }
        }
      }
    }

    set worst_skew 0.0
    set worst_pair ""
    set crossings [llength $pairs]
    foreach pair $pairs {
      lassign $pair delay start capture
      if {$delay eq "max"} {
        set skew [expr {[get_property $start arrival_max_rise] - [get_property $capture arrival_min_rise]}]
      } else {
        set skew [expr {[get_property $capture arrival_max_rise] - [get_property $start arrival_min_rise]}]
      }
      if {abs($skew) > abs($worst_skew)} {
        set worst_skew $skew
        set worst_pair "[get_full_name $start] to [get_full_name $capture] ($delay)"
      }
    }
    set figure [format "%.3f ns, %s, over %d crossing paths (limit %.1f ns)" \
      $worst_skew $worst_pair $crossings $skew_limit_ns]
    if {!$crossings} {
      fail "crossing skew: no register-to-register path crosses a lane boundary"
    } elseif {abs($worst_skew) > $skew_limit_ns} {
      fail "crossing skew: $figure"
    } else {
      puts "PASS  crossing skew: $figure"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$spef eq ""} {
  fail "$label: no extracted parasitics, so the figures above do not count"
}
if {$flat && ![llength $instance_spefs]} {
  fail "$label: no lane parasitics"
}
if {$failures} {
  exit 1
}
puts "PASS  clock checks: $label, $mode, $corner"
