# ============================================================================
# clock.tcl : lane clock tree follow-up
# ============================================================================
check_clock_pins

# The port budgets count from the registers' mean clock arrival, which only
# exists once the tree is built, so the constraints are read again here and
# timing is repaired against them (the flow's own repair after the tree is
# skipped). SDC_FILE is gone by this stage; HARQ_SDC carries the path.
set ::clock_tree_built 1
read_sdc $::env(HARQ_SDC)
source $::env(HARQ_ROOT)/flow/lib/port_hold.tcl
port_hold_margin $::env(HOLD_SLACK_MARGIN) 0.03

# The flow's estimates read the SRAM inputs' hold up to 0.29 ns better than
# extraction after routing did (M3 A_BM, -0.19 ns routed), so repair is
# asked for 0.25 ns more at the SRAM clock pins. This stays in the flow's
# constraints only.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    set_clock_uncertainty -hold 0.30 [concat [get_pins "[$inst getName]/A_CLK"] [get_pins "[$inst getName]/B_CLK"]]
  }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# In each channel the registers on the tree come about a gate's delay
# before those behind the gate clones, so the tree's register branch is
# delayed to them. The channels are then matched to the latest one at
# their roots.
source $::env(HARQ_ROOT)/flow/lib/clock_balance.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    set box [$inst getBBox]
    lappend column [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
set column [lsort -real -index 0 $column]
set south_limit [expr {([lindex $column 0 1] + [lindex $column 1 0]) / 2.0}]
set north_limit [expr {([lindex $column 2 1] + [lindex $column 3 0]) / 2.0}]
set channel_insts {}
foreach inst [$block getInsts] {
  set y [expr {[lindex [$inst getLocation] 1] / $dbu}]
  dict lappend channel_insts [expr {$y < $south_limit ? "south" : $y > $north_limit ? "north" : "shared"}] $inst
}

set plan {}
foreach channel {shared south north} {
  lassign [register_clock_pins [dict get $channel_insts $channel]] gated free
  set register_branch ""
  foreach iterm [[$block findNet clk_root_${channel}_net] getITerms] {
    if {[string match clkbuf_regs_* [[$iterm getInst] getName]]} {
      set register_branch [[$iterm getInst] getName]/A
    }
  }
  if {$register_branch eq ""} {
    utl::error FLW 9311 "No register branch under clk_root_${channel}_net."
  }
  set gated_mean [mean_clock_arrival $gated]
  set free_mean [mean_clock_arrival $free]
  set count [delay_count [expr {$gated_mean - $free_mean}]]
  set free_mean [expr {$free_mean + $count * $::delay_unit}]
  set mean [expr {([llength $gated] * $gated_mean + [llength $free] * $free_mean) / ([llength $gated] + [llength $free])}]
  dict set plan $channel [list $register_branch $count $mean]
  utl::info FLW 9312 [format "Channel %s: gated registers at %.3f ns, free at %.3f ns with %d buffers." \
    $channel $gated_mean $free_mean $count]
}
# The band can only be delayed, and its registers sit a gate clone and a
# leaf buffer below its regions' trees, 0.30 ns after the lanes' at the top's
# tree stage (run top-x5). The lane's registers are therefore held to at
# least 1.88 ns below its pin here, where release 1.1 had 1.839 ns.
set target 1.88
dict for {channel entry} $plan {
  set target [expr {max($target, [lindex $entry 2])}]
}
dict for {channel entry} $plan {
  lassign $entry register_branch count mean
  delay_branch $register_branch $count clk_${channel}_regs_delay
  set count [delay_count [expr {$target - $mean}]]
  delay_branch clk_root_$channel/A $count clk_${channel}_delay
  utl::info FLW 9313 [format "Channel %s: registers at %.3f ns, %d buffers at the root for %.3f ns." \
    $channel $mean $count $target]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Rebuffer chains
# ----------------------------------------------------------------------------
# Setup repair in placement leaves strings of rebuffer cells on side paths
# (eleven buf_1 in a row on the link count path, 1.2 ns). They are taken out
# before the repair below, which then closes the path without them. The
# names are listed, since remove_buffers without names strips every buffer.
set rebuffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    lappend rebuffers [$inst getName]
  }
}
if {[llength $rebuffers]} {
  remove_buffers {*}$rebuffers
  estimate_parasitics -placement
}
utl::info FLW 9310 "[llength $rebuffers] rebuffer cells removed."

# ----------------------------------------------------------------------------
# Strip buffers
# ----------------------------------------------------------------------------
source $::env(HARQ_ROOT)/flow/harq_lane/strip.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
# Hold repair takes delay cells where they are the cheapest delay; the SRAM
# inputs need up to 1.38 ns of hold at the slow corner.
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement
