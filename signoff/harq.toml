# ============================================================================
# harq.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/harq.limits.toml"
design  = "designs/harq.json"

[files]
synth = "build/harq/synth.v"
odb   = "build/harq/final.odb"
gds   = "build/harq/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "harq_lane"
lef  = "build/harq_lane/views/harq_lane.lef"
gds  = "build/harq_lane/final.gds"
lib  = { slow = "build/harq_lane/views/harq_lane_slow.lib", typical = "build/harq_lane/views/harq_lane_typ.lib", fast = "build/harq_lane/views/harq_lane_fast.lib" }

# The kit's model returns the old word when one port reads the row that the
# other writes at the same edge; the project's model returns X there.
[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/harq_sram_model.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/harq.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/harq.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops and stitches the chains; the RTL ties scan_out low"
