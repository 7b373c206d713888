# ============================================================================
# config.mk : flow settings for the combiner lane
# ============================================================================
export HARQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PDK_ROOT ?= /opt/pdk
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM      := RM_IHPSG13_2P_512x32_c2_bm_bist

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = harq_lane
export DESIGN_NICKNAME = harq_lane
export NUM_CORES      ?= 4

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The lane's own files, as designs/harq_lane.json lists them for sign-off.
LANE_RTL := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
              $(HARQ_ROOT)/designs/harq_lane.json)
export VERILOG_FILES ?= $(addprefix $(HARQ_ROOT)/,$(LANE_RTL))
export SDC_FILE       = $(HARQ_ROOT)/constraints/harq_lane.func.sdc
export FLOW_TEST_PINS_FREE = 1

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Repair sees both corners; the kit's SLOW_ and FAST_LIB_FILES take the SRAM views above.
export CORNERS           = slow fast
export HOLD_SLACK_MARGIN = 0.1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND    = slang
# Arrays of registers stay registers; only the SRAM macros hold memory.
export SYNTH_SLANG_ARGS      = --no-implicit-memories
export ABC_AREA              = 1
export REMOVE_ABC_BUFFERS    = 1
export ABC_CLOCK_PERIOD_IN_PS = 8138

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 1705 sites by 483 rows, inside a die of 820.32 x 1833.30 um: 52% of the
# core once the placed cells (about 173,000 um2) join the SRAMs (602,600 um2).
export DIE_AREA  = 0 0 820.32 1833.30
export CORE_AREA = 0.96 3.78 819.36 1829.52

export MAKE_TRACKS        = $(HARQ_ROOT)/flow/lib/tracks.tcl
export FASTROUTE_TCL      = $(HARQ_ROOT)/flow/lib/fastroute.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
export POST_FLOORPLAN_TCL = $(HARQ_ROOT)/flow/harq_lane/floorplan.tcl
export IO_CONSTRAINTS     = $(HARQ_ROOT)/flow/harq_lane/pins.tcl
export PDN_TCL            = $(HARQ_ROOT)/flow/harq_lane/pdn.tcl
export POST_PDN_TCL       = $(HARQ_ROOT)/flow/lib/pdn_check.tcl
# The macro placer only checks the fixed column; the keep-outs that
# placement honours are drawn in floorplan.tcl.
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
export POST_GLOBAL_PLACE_TCL  = $(HARQ_ROOT)/flow/harq_lane/scan.tcl
export PRE_DETAIL_PLACE_TCL   = $(HARQ_ROOT)/flow/lib/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree's leaves as well.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(HARQ_ROOT)/flow/harq_lane/clock_groups.tcl
export POST_CTS_TCL           = $(HARQ_ROOT)/flow/harq_lane/clock.tcl
export HARQ_SDC               = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(HARQ_ROOT)/flow/harq_lane/global_route.tcl
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2
