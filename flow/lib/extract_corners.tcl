# ============================================================================
# extract_corners.tcl : parasitics of a routed database, one SPEF a corner
# ============================================================================
# Environment: EXTRACT_ODB, EXTRACT_SLOW_SPEF, EXTRACT_FAST_SPEF,
# PLATFORM_DIR.
#
# The kit's extraction rules are nominal. Sign-off takes maximum RC at the
# slow corner and minimum at the fast one as the nominal capacitance times
# 1.12 and 0.88, so the repair stages read the same: one extraction, scaled
# for each corner (adjust_rc scales the extracted values, not the last
# scaled ones). Extraction drops the router's patches from the database
# in memory, so it runs in a session of its own and the database is never
# written here.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(EXTRACT_SLOW_SPEF)
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(EXTRACT_FAST_SPEF)
