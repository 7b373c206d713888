# ============================================================================
# clock_repair.tcl : band tree balance and timing repair
# ============================================================================
source $::env(HARQ_ROOT)/flow/harq/htree_loads.tcl
source $::env(HARQ_ROOT)/flow/lib/rebuffer_chains.tcl
check_clock_pins

# The port budgets count from the registers' mean clock arrival, which only
# exists once the tree is built, so the constraints are read again here and
# timing is repaired against them (the flow's own repair after the tree is
# skipped). SDC_FILE is gone by this stage; HARQ_SDC carries the path.
set ::clock_tree_built 1
read_sdc $::env(HARQ_SDC)
set_htree_loads
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------
# Liberty's fanout limit of 8 holds for the tree's buffers too. With its
# buffers 200 um apart, the tree builder drove the 16 to 32 registers of
# some small gated nets from one buffer (u_desc_table.u_engine.clk_work at
# 32, run top-f5). Such a buffer's loads are split by position into equal
# groups of at most 8, each behind a new buffer at its centre, so that
# every register of the net keeps the same number of levels.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
    set count [llength $loads]
    if {$count <= $limit} {
      continue
    }
    set groups [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $groups - 1) / $groups}]
    set loads [lsort -real -index 0 $loads]
    for {set first 0} {$first < $count} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach load $group {
        lassign $load x y load_inst pin
        lappend pins [get_pins [$load_inst getName]/$pin]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set n [llength $group]
      insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $pins \
        -location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]] \
        -buffer_name clksplit_$added -net_name clksplit_net_$added
      incr added
    }
  }
  utl::info FLW 9515 "$added buffers split clock nets over $limit loads."
}
split_clock_fanout 8
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Band balance
# ----------------------------------------------------------------------------
# A lane register sees the lane pin's arrival plus the lane's own latency,
# whose mean over the registers at the slow corner the lane's clock report
# gives (flow/lib/sink_spread.tcl on the finished lane). In each band region
# the tree's register branch is delayed to the registers behind the gate
# clones, and each region root then to the later of the latest region and
# the lanes.
source $::env(HARQ_ROOT)/flow/lib/clock_balance.tcl

proc lane_latency {report} {
  set total 0.0
  set count 0
  foreach line [split [read [open $report]] "\n"] {
    if {[regexp {^(register|gated_register)\s+(\d+)\s+\S+\s+([0-9.]+)} $line -> class number mean]} {
      set total [expr {$total + $number * $mean}]
      incr count $number
    }
  }
  if {!$count} {
    utl::error FLW 9511 "No register latency in $report."
  }
  return [expr {$total / $count}]
}

set block [ord::get_db_block]
set region_insts {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend region_insts [band_region [expr {$x / 1000.0}]] $inst
}

set plan {}
set target 0.0
for {set index 0} {$index < $::band_regions} {incr index} {
  lassign [register_clock_pins [dict get $region_insts $index]] gated free
  set register_branch ""
  foreach iterm [[$block findNet clk_band_region_${index}_net] getITerms] {
    if {[string match clkbuf_regs_* [[$iterm getInst] getName]]} {
      set register_branch [[$iterm getInst] getName]/A
    }
  }
  set gated_mean [expr {[llength $gated] ? [mean_clock_arrival $gated] : 0.0}]
  set free_mean [expr {[llength $free] ? [mean_clock_arrival $free] : 0.0}]
  set count 0
  if {$register_branch ne "" && [llength $gated] && [llength $free]} {
    set count [delay_count [expr {$gated_mean - $free_mean}]]
    set free_mean [expr {$free_mean + $count * $::delay_unit}]
  }
  set mean [expr {([llength $gated] * $gated_mean + [llength $free] * $free_mean) / ([llength $gated] + [llength $free])}]
  dict set plan $index [list $register_branch $count $mean]
  set target [expr {max($target, $mean)}]
  utl::info FLW 9516 [format "Band region %d: gated registers at %.3f ns, free at %.3f ns with %d buffers." \
    $index $gated_mean $free_mean $count]
}

set insertion [lane_latency $::env(LANE_VIEWS)/harq_lane_clock.rpt]
set lane [expr {[mean_clock_arrival [get_pins {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk}]] + $insertion}]
utl::info FLW 9512 [format "Band regions up to %.3f ns, lane registers at %.3f ns (lane latency %.3f ns)." \
  $target $lane $insertion]
if {$target - $lane > $::delay_unit / 2.0} {
  utl::warn FLW 9513 [format "Band registers come %.3f ns after the lane registers." [expr {$target - $lane}]]
}
set target [expr {max($target, $lane)}]
dict for {index entry} $plan {
  lassign $entry register_branch count mean
  if {$count} {
    delay_branch $register_branch $count clk_band_regs_delay_$index
  }
  set count [delay_count [expr {$target - $mean}]]
  delay_branch clk_band_region_$index/A $count clk_band_delay_$index
  utl::info FLW 9514 [format "Band region %d: registers at %.3f ns, %d buffers at the root for %.3f ns." \
    $index $mean $count $target]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
repair_timing_helper -setup
if {[remove_rebuffer_chains]} {
  repair_timing_helper -setup
}
repair_timing_helper -hold

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# H-tree buffers
# ----------------------------------------------------------------------------
# The placement checker passes over fixed cells, so the tree's buffers are
# checked as placed cells and fixed again.
set tree_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match htree_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    lappend tree_buffers $inst
  }
}
if {[llength $tree_buffers] != 6} {
  utl::error FLW 9517 "Found [llength $tree_buffers] fixed H-tree buffers, not 6."
}
foreach inst $tree_buffers {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $tree_buffers {
  $inst setPlacementStatus FIRM
}
utl::info FLW 9518 "H-tree buffers on legal sites: [join [lmap inst $tree_buffers {$inst getName}] {, }]."

