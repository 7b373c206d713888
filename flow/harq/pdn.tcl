# ============================================================================
# pdn.tcl : top power grid and lane connections
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# TopMetal1 straps come in pairs every 60 um; the offset leaves 26 um free
# around x = 1720, where the clock pin is and the H-tree's trunk runs north
# between lanes 1 and 2. TopMetal2 straps stay at 4 um, below the width at
# which the kit's wide-line spacing rule (TM2.bR) applies.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 23.0 -spacing 26.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 50.0 -offset 10.0 -spacing 21.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# The lane's abstract leaves TopMetal1 open apart from its supply pins, so
# the core straps would run across the lanes, between the lanes' own straps
# and through the clock window over each lane's clock pin. A TopMetal1
# obstruction over each lane keeps them to the band and the channels; it
# also keeps top signal routes off the lanes' TopMetal1.
set block [ord::get_db_block]
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "harq_lane"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Each lane's TopMetal1 straps are its supply pins; the top's TopMetal2
# straps cross them and join them with vias only.
define_pdn_grid -name lane -macro -cells harq_lane -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}
