# ============================================================================
# views.tcl : lane abstract and one-corner timing view
# ============================================================================
# Environment: VIEW_ODB, VIEW_SDC, VIEW_LIBS, VIEW_CORNER,
# VIEW_DIR, PLATFORM_DIR. One corner a session: with several loaded, every
# view would take the slow corner's clock-to-output.

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set name [[ord::get_db_block] getName]
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_DIR)/${name}_$corner.lib

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
