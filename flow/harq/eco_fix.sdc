# ============================================================================
# eco_fix.sdc : functional constraints for the last sizing pass
# ============================================================================
# The ECO's sizing pass runs with the test pins free, where paths from rst_n
# through the synchronizers' scan bypass read about -1.3 ns, and it stopped
# on them. This pass holds both test pins at their functional value, as
# sign-off does.
source $::env(HARQ_ROOT)/constraints/harq.func.sdc
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
