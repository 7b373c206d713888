# ============================================================================
# outline_study.mk : lane and block outlines at the lane's requested aspect
# ============================================================================
# Included by the Makefile. Every input and run name can be given on the make
# command line or in the environment, for the databases of another build.

OUTLINE_LANE_NETLIST   ?= build/harq_lane/synth.v
OUTLINE_LANE_FLOORPLAN ?= build/harq_lane/floorplan.odb
OUTLINE_LANE_PLACED    ?= build/harq_lane/placed.odb
OUTLINE_TOP_NETLIST    ?= build/harq/synth.v
OUTLINE_TOP_FLOORPLAN  ?= build/harq/floorplan.odb
OUTLINE_LANE_LEF       ?= build/harq_lane/views/harq_lane.lef
OUTLINE_LANE_LIB       ?= build/harq_lane/views/harq_lane_typ.lib
OUTLINE_SRAM_LEF       ?= $(SRAM_DIR)/lef/$(SRAM).lef
OUTLINE_SRAM_LIB       ?= $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
OUTLINE_CELL_LIB       ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
OUTLINE_LANE_LIMITS    ?= signoff/harq_lane.limits.toml
OUTLINE_TOP_LIMITS     ?= signoff/harq.limits.toml
OUTLINE_DIR            ?= build/outline_study
OUTLINE_THREADS        ?= 4

LANE_RUN_NAME ?= lane-f10
TOP_RUN_NAME  ?= top-f10

# Requirements: lane height over width, starting utilization (%), channel
# between lanes (um) and the block's long side over its short side
OUTLINE_LANE_ASPECT  ?= 1.2
OUTLINE_UTILIZATION  ?= 52
OUTLINE_CHANNEL      ?= 40
OUTLINE_BLOCK_ASPECT ?= 1.5

outline_env = OUTLINE_DIR=$(OUTLINE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  OUTLINE_LANE_LIMITS=$(OUTLINE_LANE_LIMITS) OUTLINE_TOP_LIMITS=$(OUTLINE_TOP_LIMITS) \
  OUTLINE_LANE_ASPECT=$(OUTLINE_LANE_ASPECT) OUTLINE_UTILIZATION=$(OUTLINE_UTILIZATION) \
  OUTLINE_CHANNEL=$(OUTLINE_CHANNEL) OUTLINE_BLOCK_ASPECT=$(OUTLINE_BLOCK_ASPECT) \
  LANE_RUN_NAME=$(LANE_RUN_NAME) TOP_RUN_NAME=$(TOP_RUN_NAME)

# The lane goes first: the block is laid out around the lane it sizes.
.PHONY: outline_study
outline_study:
	@command -v openroad > /dev/null || { echo "FAIL  outline study: openroad is not installed"; exit 1; }; \
	mkdir -p $(OUTLINE_DIR); \
	rm -f $(OUTLINE_DIR)/lane.txt $(OUTLINE_DIR)/lane.rpt $(OUTLINE_DIR)/top.rpt $(OUTLINE_DIR)/outline_study.rpt; \
	$(outline_env) OUTLINE_LEVEL=harq_lane OUTLINE_NETLIST=$(OUTLINE_LANE_NETLIST) \
	  OUTLINE_FLOORPLAN=$(OUTLINE_LANE_FLOORPLAN) OUTLINE_PLACED=$(OUTLINE_LANE_PLACED) \
	  OUTLINE_LEFS="$(OUTLINE_SRAM_LEF)" OUTLINE_LIBS="$(OUTLINE_CELL_LIB) $(OUTLINE_SRAM_LIB)" \
	  openroad -no_init -exit -threads $(OUTLINE_THREADS) scripts/outline_study.tcl \
	  < /dev/null > $(OUTLINE_DIR)/harq_lane.log 2>&1; \
	code=$$?; \
	grep -E "^(PASS|FAIL|NOTE)" $(OUTLINE_DIR)/harq_lane.log; \
	[ $$code -eq 0 ] && tail -n 1 $(OUTLINE_DIR)/harq_lane.log | grep -q "^PASS" || \
	  { echo "FAIL  outline study: the lane session ended with exit $$code, see $(OUTLINE_DIR)/harq_lane.log"; exit 1; }; \
	$(outline_env) OUTLINE_LEVEL=harq OUTLINE_NETLIST=$(OUTLINE_TOP_NETLIST) \
	  OUTLINE_FLOORPLAN=$(OUTLINE_TOP_FLOORPLAN) \
	  OUTLINE_LEFS="$(OUTLINE_LANE_LEF)" OUTLINE_LIBS="$(OUTLINE_CELL_LIB) $(OUTLINE_LANE_LIB)" \
	  openroad -no_init -exit -threads $(OUTLINE_THREADS) scripts/outline_study.tcl \
	  < /dev/null > $(OUTLINE_DIR)/harq.log 2>&1; \
	code=$$?; \
	grep -E "^(PASS|FAIL|NOTE)" $(OUTLINE_DIR)/harq.log; \
	[ $$code -eq 0 ] && tail -n 1 $(OUTLINE_DIR)/harq.log | grep -q "^PASS" || \
	  { echo "FAIL  outline study: the block session ended with exit $$code, see $(OUTLINE_DIR)/harq.log"; exit 1; }; \
	{ cat $(OUTLINE_DIR)/lane.rpt; echo; cat $(OUTLINE_DIR)/top.rpt; } > $(OUTLINE_DIR)/outline_study.rpt; \
	echo "PASS  outline study: $(OUTLINE_DIR)/outline_study.rpt"
