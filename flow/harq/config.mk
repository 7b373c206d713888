# ============================================================================
# config.mk : flow settings for the top level
# ============================================================================
export HARQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PDK_ROOT ?= /opt/pdk
LANE_VIEWS ?= $(HARQ_ROOT)/build/harq_lane/views

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = harq
export DESIGN_NICKNAME = harq
export NUM_CORES      ?= 4

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The lane enters synthesis as its Liberty cell, so its own file stays out.
export VERILOG_FILES ?= $(filter-out %/harq_lane.sv,$(sort $(wildcard $(HARQ_ROOT)/rtl/*.sv)))
export SDC_FILE       = $(HARQ_ROOT)/constraints/harq.func.sdc
export FLOW_TEST_PINS_FREE = 1

# The lane is a hardened block: its abstract and timing views stand in for
# its RTL. Synthesis also reads the SRAM's view, only so that the lane's
# RTL, which it does not build, elaborates.
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_LEFS      = $(LANE_VIEWS)/harq_lane.lef
export ADDITIONAL_LIBS      = $(LANE_VIEWS)/harq_lane_typ.lib $(SRAM_LIB)
export ADDITIONAL_TYP_LIBS  = $(LANE_VIEWS)/harq_lane_typ.lib $(SRAM_LIB)
export ADDITIONAL_SLOW_LIBS = $(LANE_VIEWS)/harq_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(LANE_VIEWS)/harq_lane_fast.lib

export CORNERS            = slow fast
export HOLD_SLACK_MARGIN  = 0.1
# The first routed run read 0.1 ns worse at the slow corner than global
# routing had, so setup repair aims that far past zero.
export SETUP_SLACK_MARGIN = 0.1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
# Arrays of registers stay registers; only the SRAM macros hold memory.
export SYNTH_SLANG_ARGS       = --no-implicit-memories
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export ABC_CLOCK_PERIOD_IN_PS = 8138

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 7125 sites by 605 rows, inside a die of 3440 x 2300 um.
export DIE_AREA  = 0 0 3440.0 2300.0
export CORE_AREA = 9.6 11.34 3429.6 2298.24

export MAKE_TRACKS        = $(HARQ_ROOT)/flow/lib/tracks.tcl
export FASTROUTE_TCL      = $(HARQ_ROOT)/flow/lib/fastroute.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = TopMetal1
export POST_FLOORPLAN_TCL = $(HARQ_ROOT)/flow/harq/floorplan.tcl
export IO_CONSTRAINTS     = $(HARQ_ROOT)/flow/harq/pins.tcl
export PDN_TCL            = $(HARQ_ROOT)/flow/harq/pdn.tcl
export POST_PDN_TCL       = $(HARQ_ROOT)/flow/lib/pdn_check.tcl
# The macro placer only checks the fixed row; the keep-outs that placement
# honours are drawn in floorplan.tcl.
export MACRO_PLACE_HALO   = 1 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Timing-driven global placement stays off while the netlist holds scan
# flops, as the kit's scan flow needs.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60
export TNS_END_PERCENT        = 100
export POST_GLOBAL_PLACE_TCL  = $(HARQ_ROOT)/flow/harq/scan.tcl
export PRE_DETAIL_PLACE_TCL   = $(HARQ_ROOT)/flow/lib/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree's leaves as well. The band's
# tree runs up to 1,700 um from its tap: with a buffer every 100 um it took
# 16 levels of buf_16 at 0.12 ns each and put the band's registers 0.7 ns
# after the lanes' (run top-e1 in sign-off), so the buffers stand 200 um
# apart.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 200
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(HARQ_ROOT)/flow/harq/clock.tcl
export POST_CTS_TCL           = $(HARQ_ROOT)/flow/harq/clock_repair.tcl
export HARQ_SDC               = $(SDC_FILE)
export LANE_VIEWS

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(HARQ_ROOT)/flow/harq/global_route.tcl
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2
