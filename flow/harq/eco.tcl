# ============================================================================
# eco.tcl : top timing repair on extracted parasitics after routing
# ============================================================================
# Environment: ECO_IN, ECO_SLOW_SPEF and ECO_FAST_SPEF (extracted from ECO_IN
# at each corner's RC), ECO_OUT, ECO_SDC,
# ECO_SLOW_LIBS, ECO_FAST_LIBS, PLATFORM_DIR, HARQ_ROOT, NUM_CORES.
source $::env(HARQ_ROOT)/flow/harq/htree_loads.tcl
source $::env(HARQ_ROOT)/flow/lib/rebuffer_chains.tcl

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
set_thread_count $::env(NUM_CORES)

# As in the flow, scan_en and scan_mode stay free so that shift paths are
# repaired too.
set ::env(FLOW_TEST_PINS_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_htree_loads
# A slew bound for this session's repair alone, under Liberty's: weak
# drivers on nets that grew in routing are buffered by repair_design where
# setup repair leaves them (an a221oi_1 at 1.44 ns of slew into 0.071 pF on
# the path from rd_req_addr[1] to u_readout.rd_req_ready, -0.058 ns after
# the first repair of run top-f5).
set_max_transition 1.0 [current_design]
# Liberty's fanout limit, which sign-off holds every net to, set here so that
# repair_design keeps to it after buffers are removed.
set_max_fanout 8 [current_design]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------
# The tree's nets are special wires drawn by hand and its buffers stand on
# the vias, so neither may be resized, buffered or routed again.
set block [ord::get_db_block]
set tree_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] eq "CLOCK"} {
    lappend tree_nets [$net getName]
  }
}
set_dont_touch [get_nets $tree_nets]
set_dont_touch [get_cells htree_*]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The routed top missed setup at the slow corner where weak drivers (nor2_1,
# o21ai_1, buf_1) met nets that grew in routing between the ring controller
# and the descriptor table. Cells that existed before are held in place
# while the new and resized ones are legalised.
set before {}
set before_nets {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before_nets [$inst getName] $nets
}

# Margins as in the flow's own repair: 0.1 ns for setup and for hold.
remove_fillers
# Chains go before the incremental router starts: it has no routes of its
# own on a routed database, and stops (GRT-0703) when a removal asks for
# them. Each net that a removal joined is then reconnected at its driver so
# that the incremental router takes it up.
remove_rebuffer_chains
set rejoined {}
dict for {name nets} $before_nets {
  if {[$block findInst $name] eq "NULL"} {
    foreach net_name $nets {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        dict set rejoined $net_name $net
      }
    }
  }
}
global_route -start_incremental
dict for {name net} $rejoined {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}

# The band's spine and the lanes' strip trunks come out of routing faster
# than the tree stage's estimate had them, so the band's regions are
# matched again to the later of the latest region and the lanes, on the
# extracted wires at the slow corner.
source $::env(HARQ_ROOT)/flow/lib/clock_balance.tcl
set band_x0 1e9
set band_x1 -1e9
foreach row [$block getRows] {
  if {[string match ROW_htree_* [$row getName]]} {
    continue
  }
  set box [$row getBBox]
  set band_x0 [expr {min($band_x0, [$box xMin])}]
  set band_x1 [expr {max($band_x1, [$box xMax])}]
}
set regions 8
set region_insts {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set x [lindex [$inst getLocation] 0]
  set index [expr {max(0, min($regions - 1, int(double($x - $band_x0) / ($band_x1 - $band_x0) * $regions)))}]
  dict lappend region_insts $index $inst
}
set lane_report [file join $::env(LANE_VIEWS) harq_lane_clock.rpt]
set total 0.0
set count 0
foreach line [split [read [open $lane_report]] "\n"] {
  if {[regexp {^(register|gated_register)\s+(\d+)\s+\S+\s+([0-9.]+)} $line -> class number mean]} {
    set total [expr {$total + $number * $mean}]
    incr count $number
  }
}
if {!$count} {
  utl::error FLW 9532 "No register latency in $lane_report."
}
set target [expr {[mean_clock_arrival [get_pins {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk}]] + $total / $count}]
set means {}
for {set index 0} {$index < $regions} {incr index} {
  set mean [mean_clock_arrival [concat {*}[register_clock_pins [dict get $region_insts $index]]]]
  dict set means $index $mean
  set target [expr {max($target, $mean)}]
}
dict for {index mean} $means {
  set added [delay_branch clk_band_region_$index/A [delay_count [expr {$target - $mean}]] clk_band_trim_$index]
  utl::info FLW 9533 [format "Band region %d: registers at %.3f ns, %d buffers at the root for %.3f ns." \
    $index $mean $added $target]
}

# Setup is repaired in functional mode. With the test pins free, paths from
# rst_n through the synchronizers' scan bypass into the port gates read
# -1.2 ns, and the repair stopped on them with real paths still failing
# (rd_req_addr[0] to u_readout.busy[4], -0.056 ns in run top-f20). Hold is
# repaired with the pins free, so that shift paths are held too.
proc functional_mode {on} {
  foreach port {scan_mode scan_en} {
    if {$on} {
      set_case_analysis 0 [get_ports $port]
    } else {
      unset_case_analysis [get_ports $port]
    }
  }
}

repair_design -slew_margin 20 -cap_margin 20 -verbose
functional_mode 1
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp -verbose
functional_mode 0
repair_timing -hold -hold_margin 0.1 -verbose
functional_mode 1
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp -verbose
functional_mode 0

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
# A removed buffer joins its two nets into one, whose wires no longer reach
# its pins: the nets of every removed cell are routed again too.
dict for {name nets} $before_nets {
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched $net_name $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 9531 "[dict size $touched] nets to route again."
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
set route_args [list -verbose 1 -droute_end_iter 64 -output_drc [file rootname $::env(ECO_OUT)]_drc.rpt]
detailed_route {*}$route_args

# Slew repair buffers the lane outputs' long nets, and the new stretch from
# the lane pin to its buffer has none of the boundary diodes, so the
# antenna rule is repaired again as in the flow's routing step.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  if {![repair_antennas]} {
    break
  }
  detailed_route {*}$route_args
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_antennas
write_db $::env(ECO_OUT)
