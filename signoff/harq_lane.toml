# ============================================================================
# harq_lane.toml : sign-off configuration of the combiner lane
# ============================================================================
include = "signoff/harq_lane.limits.toml"
design  = "designs/harq_lane.json"

[files]
synth = "build/harq_lane/synth.v"
odb   = "build/harq_lane/final.odb"
gds   = "build/harq_lane/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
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
sdc  = ["constraints/harq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/harq_lane.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every link signal is registered on both sides of the lane edge, and the
# top's flop, driver and wire to the lane pin take about half the core
# period, so the outside keeps 4.0 ns each way. Ring ports and the ring scan
# chain (scan_in[1], scan_out[1]) follow the ring clock.
[[timing.port]]
name       = "ring_*"
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = "scan_in[1]"
modes      = ["func"]
input_pct  = [0.0, 40.0]

[[timing.port]]
name       = "scan_out[1]"
modes      = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The ring stop and the core meet by a four-phase request and acknowledge on
# two-flop synchronizers, with the data held until the acknowledge.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_stop.acknowledge", "u_ring_stop.request"]
reason = "request and acknowledge of the four-phase handshake, each through harq_sync"

[[crossing]]
scheme = "reset"
from   = ["u_ring_stop.core_alive"]
reason = "falls with the core reset and reaches the ring only through harq_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_stop.frame"]
to     = ["u_ring_stop.reg_addr", "u_ring_stop.reg_write"]
reason = "frame fields are held from the request until the acknowledge, and taken when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_stop.response_data", "u_ring_stop.response_hit"]
to     = ["u_ring_stop.frame"]
reason = "response held until the request falls, and taken when the synchronized acknowledge arrives"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops and stitches the chains; the RTL ties scan_out low"
