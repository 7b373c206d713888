# ============================================================================
# eco_sizing.tcl : top setup repair by cell sizing after the ECO
# ============================================================================
# Environment: ECO_IN, ECO_SLOW_SPEF and ECO_FAST_SPEF (extracted from ECO_IN
# at each corner's RC), ECO_OUT, ECO_SDC,
# ECO_SLOW_LIBS, ECO_FAST_LIBS, PLATFORM_DIR, HARQ_ROOT, NUM_CORES.
source $::env(HARQ_ROOT)/flow/harq/htree_loads.tcl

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

set ::env(FLOW_TEST_PINS_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_htree_loads
set_max_transition 1.0 [current_design]
set_max_fanout 8 [current_design]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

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
# Sizing
# ----------------------------------------------------------------------------
# The ECO's repair_design buffers nets that have no wires yet, so a fan-out
# tree of buf_1 can come out of it that only the extraction after routing
# shows slow (-1.0 ns into the readout's clock gates on the release 1.1
# candidate). Here every net has its extracted wires, and only sizes change,
# so the netlist and the routes of untouched nets stay as they are.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
utl::info FLW 9550 [format "Before sizing: setup %.3f ns, hold %.3f ns." [sta::worst_slack -max] [sta::worst_slack -min]]

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose

utl::info FLW 9551 [format "After sizing: setup %.3f ns, hold %.3f ns." [sta::worst_slack -max] [sta::worst_slack -min]]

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
