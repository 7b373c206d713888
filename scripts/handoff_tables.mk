# ============================================================================
# handoff_tables.mk : pin and power tables of the hand-off notes
# ============================================================================
# Included by the Makefile. Each input and run name can be given on the make
# command line or in the environment, for the tables of another build.

HANDOFF_TOP_ODB       ?= build/harq/final.odb
HANDOFF_LANE_LEF      ?= build/harq_lane/views/harq_lane.lef
HANDOFF_LANE_GDS      ?= build/harq_lane/final.gds
HANDOFF_TOP_SIGNOFF   ?= build/signoff/harq
HANDOFF_LANE_SIGNOFF  ?= build/signoff/harq_lane
HANDOFF_TABLES        ?= doc/handoff_tables.rst
HANDOFF_THREADS       ?= 4

TOP_RUN_NAME          ?= top-f10
LANE_RUN_NAME         ?= lane-f10
TOP_SIGNOFF_RUN_NAME  ?= top-s7
LANE_SIGNOFF_RUN_NAME ?= lane-s10

.PHONY: handoff_tables
handoff_tables:
	@command -v openroad > /dev/null || { echo "FAIL  handoff tables: openroad is not installed"; exit 1; }; \
	log=$$(mktemp); \
	HANDOFF_TOP_ODB=$(HANDOFF_TOP_ODB) HANDOFF_LANE_LEF=$(HANDOFF_LANE_LEF) HANDOFF_LANE_GDS=$(HANDOFF_LANE_GDS) \
	  HANDOFF_TOP_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) HANDOFF_LANE_SIGNOFF=$(HANDOFF_LANE_SIGNOFF) \
	  HANDOFF_TABLES=$(HANDOFF_TABLES) TOP_RUN_NAME=$(TOP_RUN_NAME) LANE_RUN_NAME=$(LANE_RUN_NAME) \
	  TOP_SIGNOFF_RUN_NAME=$(TOP_SIGNOFF_RUN_NAME) LANE_SIGNOFF_RUN_NAME=$(LANE_SIGNOFF_RUN_NAME) \
	  openroad -no_init -exit -threads $(HANDOFF_THREADS) scripts/handoff_tables.tcl > $$log 2>&1; \
	code=$$?; \
	grep -E "^(wrote|FAIL|Error|\[ERROR)" $$log; \
	last=$$(tail -n 1 $$log); \
	rm -f $$log; \
	[ $$code -eq 0 ] && [ "$${last#wrote }" != "$$last" ] || { echo "FAIL  handoff tables: no tables written (exit $$code)"; exit 1; }
