# ============================================================================
# clock_groups.tcl : gate clones, channel roots and tree options
# ============================================================================
source $::env(HARQ_ROOT)/flow/lib/clone_gates.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Clusters of 60 um gave 440 clones for 1,144 registers, 2.6 a clone, and
# every clone clocks its latch each cycle. Within 250 um a buf_4 leaf still
# drives eight registers at under 90 ps (typical corner, tree stage).
clone_clock_gates sg13g2_slgcp_1 $::env(CTS_CLUSTER_SIZE) 250.0

# ----------------------------------------------------------------------------
# Channel roots
# ----------------------------------------------------------------------------
# The SRAM column splits the lane into three channels that only the strip
# east of it joins. A single tree hangs branches into the far channels
# that need strip buffers of their own, so its registers spread over more
# than a nanosecond. Each channel therefore gets a root of its own: the
# shared channel's beside the clock pin, and the south and north ones fed
# up the strip. The tree builder makes one tree a channel, and clock.tcl
# balances the three after it.
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    set box [$inst getBBox]
    lappend column [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    set column_east [expr {[$box xMax] / $dbu}]
  }
}
set column [lsort -real -index 0 $column]
set south_limit [expr {([lindex $column 0 1] + [lindex $column 1 0]) / 2.0}]
set north_limit [expr {([lindex $column 2 1] + [lindex $column 3 0]) / 2.0}]
set strip_x [expr {($column_east + [[$block getDieArea] xMax] / $dbu) / 2.0}]

set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  set y [expr {$y / $dbu}]
  set channel [expr {$y < $south_limit ? "south" : $y > $north_limit ? "north" : "shared"}]
  dict lappend sinks $channel [list $iterm [expr {$x / $dbu}] $y]
}

proc centre {loads} {
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    set sx [expr {$sx + [lindex $load 1]}]
    set sy [expr {$sy + [lindex $load 2]}]
  }
  return [list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
}

# Buffers by odb, so that their names stay as given. A net named as an
# instance reads in SPEF as that instance's pins, so nets take a suffix.
proc clock_buffer {name x y input_net loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType NETLIST
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

set pin_box [[$block findBTerm clk] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set south_mouth [expr {[lindex $column 0 0] - 6.0}]
set north_mouth [expr {[lindex $column 3 1] + 6.0}]

dict for {channel loads} $sinks {
  set iterms {}
  foreach load $loads {
    lappend iterms [lindex $load 0]
  }
  dict set sink_pins $channel $iterms
}
clock_buffer clk_root_shared {*}[centre [dict get $sinks shared]] $clock_net [dict get $sink_pins shared]
set strip [clock_buffer clk_strip $strip_x $pin_y $clock_net {}]
foreach channel {south north} mouth [list $south_mouth $north_mouth] {
  set trunk [clock_buffer clk_strip_$channel $strip_x $mouth $strip {}]
  clock_buffer clk_root_$channel {*}[centre [dict get $sinks $channel]] $trunk [dict get $sink_pins $channel]
}
dict for {channel loads} $sinks {
  utl::info FLW 9302 "Channel $channel: [llength $loads] clock sinks."
}
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Tree options
# ----------------------------------------------------------------------------
# The builder's own choice was buf_16 at every level, 3.5 mW of the lane's
# 7.3 mW clock network in its leaves alone (release 1.1). Each net drives at
# most eight loads whatever the buffer, so the leaves get buf_4 and the
# levels above buf_8.
# The channel roots' nets and the ring clock are listed, so that the
# builder leaves the trunk and the clones' own nets as they are. CTS_ARGS
# replaces the flow's own options, which are repeated here.
set clock_nets [list clk_root_shared_net clk_root_south_net clk_root_north_net [[[$block findBTerm ring_clk] getNet] getName]]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -clk_nets [join $clock_nets " "]]
utl::info FLW 9303 "Tree over [join $clock_nets {, }]."
