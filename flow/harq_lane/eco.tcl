# ============================================================================
# eco.tcl : lane timing repair on extracted parasitics after routing
# ============================================================================
# Environment: ECO_IN, ECO_SLOW_SPEF and ECO_FAST_SPEF (extracted from ECO_IN
# at each corner's RC), ECO_OUT, ECO_SDC, ECO_SLOW_LIBS, ECO_FAST_LIBS,
# ECO_REPORT, PLATFORM_DIR, HARQ_ROOT, NUM_CORES.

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
source $::env(HARQ_ROOT)/flow/lib/port_hold.tcl
port_hold_margin 0.1 0.03
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The global route's estimate left M3's A_BM hold and M1's B_REN setup
# short by up to 0.26 ns, both inside the SRAM input cones, where hold
# repair had strung delay cells. Repair here sees the extracted wires;
# cells that existed before are held in place while the new ones are
# legalised, and only nets whose pins changed are routed again.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Each corner is read at sign-off's RC (1.12 and 0.88 times the nominal
# capacitance): on the nominal extraction alone a nand3_1 into a strip
# buffer read +0.17 ns and sign-off -0.25 ns (run lane-s8). Setup is
# repaired to 0.25 ns and hold to 0.1 ns, and slew and capacitance keep
# 20% in hand.
remove_fillers
global_route -start_incremental

# The trunks up the strip to the south and north channels came out of
# routing 0.3 ns faster than the tree stage's estimate had them (run
# lane-f8), so the channels are matched again here on the extracted wires.
source $::env(HARQ_ROOT)/flow/lib/clock_balance.tcl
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
set means {}
foreach channel {shared south north} {
  dict set means $channel [mean_clock_arrival [concat {*}[register_clock_pins [dict get $channel_insts $channel]]]]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
dict for {channel mean} $means {
  set count [delay_branch clk_root_$channel/A [delay_count [expr {$target - $mean}]] clk_${channel}_trim]
  utl::info FLW 9314 [format "Channel %s: registers at %.3f ns, %d buffers at the root for %.3f ns." \
    $channel $mean $count $target]
}

repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0.25 -repair_tns 100 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 0.1 -verbose
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_last_gasp -verbose

# A resized cell may overlap its neighbours, so it moves with the new ones.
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
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 9501 "[dict size $touched] nets to route again."
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
detailed_route -verbose 1 \
  -output_drc [file rootname $::env(ECO_OUT)]_drc.rpt

# Rerouted nets can break the antenna rules again (a new hold cell's input
# net on Metal2 read a ratio of 710), so diodes go in and the router runs
# again, as after the flow's own detailed route.
set antenna_round 0
while {[check_antennas] && $antenna_round < 5} {
  repair_antennas
  detailed_route -verbose 1 \
    -output_drc [file rootname $::env(ECO_OUT)]_drc.rpt
  incr antenna_round
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_antennas
write_db $::env(ECO_OUT)

# The database is written, so extraction here can do no harm.
set spef [file rootname $::env(ECO_OUT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
set out [open $::env(ECO_REPORT) w]
puts $out "Timing after the routed repair (generated by flow/harq_lane/eco.tcl)"
puts $out [format "%-16s %8.3f" setup_wns_ns [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "%-16s %8.3f" hold_wns_ns [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "%-16s %8d" rerouted_nets [dict size $touched]]
close $out
