# ============================================================================
# clock.tcl : lane clock tree follow-up
# ============================================================================

# The port budgets count from the registers' mean clock arrival, which only
# exists once the tree is built, so the constraints are read again here and
# timing is repaired against them (the flow's own repair after the tree is
# skipped). SDC_FILE is gone by this stage; HARQ_SDC carries the path.
set ::clock_tree_built 1
read_sdc $::env(HARQ_SDC)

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
