# ============================================================================
# pdn.tcl : lane power grid
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell rows and lane pins
# ----------------------------------------------------------------------------
# The TopMetal1 straps are the lane's supply pins, which the top joins from
# TopMetal2. The offset centres the 26 um gap between a VDD and a VSS strap
# on the clock pin (x = 409.92), and the gap runs the lane's full height.
# Of it, a clock window 20 um wide must stay clear of TopMetal1: the top's
# leaf lands there from TopMetal2 and runs down to the pin on TopMetal1 at
# double width and spacing (3.28 um each), with a TopVia2 and TopVia1 stack
# onto the pin, and needs room to shift to its own TopMetal1 tracks at
# whatever height its branch crosses the lane.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 33.0 -spacing 26.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAMs' supply pins run upright on Metal4 across the whole macro;
# Metal5 straps at a 20 um pitch cross them, at least two of each net over
# the 47 um periphery (VDD!) at whichever end it lies.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
