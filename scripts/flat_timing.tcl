# ============================================================================
# flat_timing.tcl : flat setup and hold across both levels
# ============================================================================
# sta -no_init -exit scripts/flat_timing.tcl, one mode and corner a session,
# with FLAT_NETLISTS, FLAT_TOP, FLAT_SDC, FLAT_LIBS, FLAT_SPEF (top),
# FLAT_INSTANCE_SPEF (pairs of instance and file), FLAT_MODE and FLAT_CORNER.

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
foreach name {FLAT_NETLISTS FLAT_TOP FLAT_SDC FLAT_LIBS FLAT_MODE FLAT_CORNER} {
  if {[env_value $name] eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set mode [env_value FLAT_MODE]
set corner [env_value FLAT_CORNER]
foreach lib [env_value FLAT_LIBS] {
  need_file FLAT_LIBS $lib
}
foreach netlist [env_value FLAT_NETLISTS] {
  need_file FLAT_NETLISTS $netlist
}
need_file FLAT_SDC [env_value FLAT_SDC]
set missing {}
set spef [env_value FLAT_SPEF]
if {$spef eq ""} {
  lappend missing "top parasitics (FLAT_SPEF)"
} elseif {![file readable $spef]} {
  lappend missing "top parasitics $spef"
}
set instance_spefs [env_value FLAT_INSTANCE_SPEF]
if {![llength $instance_spefs]} {
  lappend missing "lane parasitics (FLAT_INSTANCE_SPEF)"
}
foreach {instance file} $instance_spefs {
  if {![file readable $file]} {
    lappend missing "$instance parasitics $file"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib [env_value FLAT_LIBS] {
  read_liberty $lib
}
foreach netlist [env_value FLAT_NETLISTS] {
  read_verilog $netlist
}
link_design [env_value FLAT_TOP]
set ::clock_tree_built 1
read_sdc [env_value FLAT_SDC]

# A missing parasitics file leaves its nets without wire delay. The figures
# are still printed, and the session fails.
if {$spef ne "" && [file readable $spef]} {
  read_spef $spef
}
foreach {instance file} $instance_spefs {
  if {[file readable $file]} {
    read_spef -path $instance $file
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "      %-6s %-6s %10.3f %10.3f %10.3f %10.3f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

set report [env_value FLAT_REPORT]
if {$report ne ""} {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} -digits 3 > $report
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} -digits 3 >> $report
}

set failed 0
foreach item $missing {
  puts "FAIL  $mode $corner: $item missing"
  set failed 1
}
if {$setup_wns < 0.0 || $hold_wns < 0.0} {
  puts [format "FAIL  %s %s: setup %.3f ns, hold %.3f ns" $mode $corner $setup_wns $hold_wns]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS  flat timing: $mode, $corner"
