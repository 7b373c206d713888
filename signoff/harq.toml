# ============================================================================
# harq.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/harq.limits.toml"
design  = "designs/harq.json"
# The top's decks read the four lanes' layouts too: each lane's DRC took
# 15 to 19 minutes alone.
patience = 4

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

# The lane's views as the top reads them are committed; make handoff builds
# them again from the final lane.
[[rebuilt]]
committed = "views/harq_lane/harq_lane.lef"
built     = "build/handoff/harq_lane/harq_lane.lef"

[[rebuilt]]
committed = "views/harq_lane/harq_lane_*.lib"
built     = "build/handoff/harq_lane/harq_lane_*.lib"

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
# Crossings
# ----------------------------------------------------------------------------
# The top's ring stop meets the core as each lane's does: a four-phase
# request and acknowledge on two-flop synchronizers, with the data held until
# the acknowledge.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_ctrl.u_stop.acknowledge", "u_ring_ctrl.u_stop.request"]
reason = "request and acknowledge of the four-phase handshake, each through harq_sync"

[[crossing]]
scheme = "reset"
from   = ["u_ring_ctrl.u_stop.core_alive"]
reason = "falls with the core reset and reaches the ring only through harq_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_ctrl.u_stop.frame"]
to     = ["u_ring_ctrl.u_stop.reg_addr", "u_ring_ctrl.u_stop.reg_wdata", "u_ring_ctrl.u_stop.reg_write"]
reason = "frame fields are held from the request until the acknowledge, and taken when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_ctrl.u_stop.response_data", "u_ring_ctrl.u_stop.response_hit"]
to     = ["u_ring_ctrl.u_stop.frame"]
reason = "response held until the request falls, and taken when the synchronized acknowledge arrives"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The RTL ties each lane's scan inputs low; the flow stitches them into the
# top's chains, where they drive only the lane flops' scan data, which
# scan_en = 0 leaves unused. They are compared at the RTL's value.
[[inserted]]
hold   = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops and stitches the chains through the lanes' scan inputs, which the RTL ties low; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Clock power
# ----------------------------------------------------------------------------
# The block's clock network is held to 32 mW on the workload run, 35% below
# release 1.1's 49.35 mW: 14 mW for the band and H-tree here and 4.5 mW for
# each lane in its own configuration. The clock report checks the sum.
[[goal]]
figure = "clock_power_mw"
max    = 14.0
