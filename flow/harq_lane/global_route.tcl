# ============================================================================
# global_route.tcl : lane port diodes and routing capacity
# ============================================================================
source $::env(HARQ_ROOT)/flow/lib/antenna.tcl
source $::env(HARQ_ROOT)/flow/lib/global_route.tcl

add_port_diodes sg13g2_antennanp
