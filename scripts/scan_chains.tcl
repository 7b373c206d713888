# ============================================================================
# scan_chains.tcl : stitched chain lengths of a database
# ============================================================================
# openroad -no_init -exit scripts/scan_chains.tcl, with SCAN_ODB and
# SCAN_CHAINS_OUT in the environment, and at the top SCAN_LANE_CHAINS (the
# lane's file). Each line written is: chain, flops, inversions.

foreach name {SCAN_ODB SCAN_CHAINS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
if {![file readable $::env(SCAN_ODB)]} {
  puts "FAIL  $::env(SCAN_ODB) is missing"
  exit 1
}
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Lane chains, for chains that run through a lane instance
set lane_chains {}
if {[info exists ::env(SCAN_LANE_CHAINS)] && $::env(SCAN_LANE_CHAINS) ne ""} {
  set handle [open $::env(SCAN_LANE_CHAINS)]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line index flops inversions
    dict set lane_chains $index [list $flops $inversions]
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
# From each scan_in bit, net by net: a flop's SCD leads on from its Q, and
# a lane's scan_in[k] from its scan_out[k]. Buffers, delay cells and
# inverters between them are searched through, since the same net also
# feeds port and functional buffers.
proc next_hop {net end_net} {
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {$net eq $end_net} {
      return [list end $net $inversions]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return [list flop [[$inst findITerm Q] getNet] $inversions]
      }
      if {[[$inst getMaster] getName] eq "harq_lane" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        return [list lane$index [[$inst findITerm "scan_out\[$index\]"] getNet] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"
          && [regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
        set output [[$iterm getInst] findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + ($kind eq "inv")}]]
        }
      }
    }
  }
  return {}
}

set out [open $::env(SCAN_CHAINS_OUT) w]
set failed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set end_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  set hops 0
  set reached 0
  while {$hops < 100000} {
    lassign [next_hop $net $end_net] kind net path_inversions
    incr hops
    if {$kind eq "" || $net eq "NULL"} {
      break
    }
    incr inversions $path_inversions
    if {$kind eq "end"} {
      set reached 1
      break
    } elseif {$kind eq "flop"} {
      incr flops
    } else {
      set lane_index [string range $kind 4 end]
      if {![dict exists $lane_chains $lane_index]} {
        puts "FAIL  chain $index runs through a lane, and no lane chain $lane_index is known"
        exit 1
      }
      lassign [dict get $lane_chains $lane_index] lane_flops lane_inversions
      incr flops $lane_flops
      incr inversions $lane_inversions
    }
  }
  if {!$reached || $flops == 0} {
    puts "FAIL  chain $index breaks after $flops flops"
    set failed 1
    continue
  }
  puts $out "$index $flops [expr {$inversions % 2}]"
  puts "chain $index: $flops flops"
}
close $out
exit $failed
