# ============================================================================
# extract.tcl : parasitics of a routed database to SPEF
# ============================================================================
# Environment: EXTRACT_ODB, EXTRACT_SPEF, PLATFORM_DIR.

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and the database is never written here.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
