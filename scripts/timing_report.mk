# ============================================================================
# timing_report.mk : flat timing tables of the timing report
# ============================================================================
# Included by the Makefile. Each input and run name can be given on the make
# command line or in the environment, for the report of another build. The
# netlists and parasitics are the ones that the sign-off runs wrote from the
# final databases, and the report fails when they are of other databases.

TIMING_TOP_ODB        ?= build/harq/final.odb
TIMING_LANE_ODB       ?= build/harq_lane/final.odb
TIMING_TOP_SIGNOFF    ?= build/signoff/harq
TIMING_LANE_SIGNOFF   ?= build/signoff/harq_lane
TIMING_NETLISTS       ?= $(TIMING_TOP_SIGNOFF)/layout/final.v $(TIMING_LANE_SIGNOFF)/layout/final.v
TIMING_CONSTRAINTS    ?= constraints
TIMING_EXTRACTION.slow = slow_1p08V_125C
TIMING_EXTRACTION.fast = fast_1p32V_m40C
TIMING_LIBS.slow      ?= $(SLOW_LIBS.harq_lane)
TIMING_LIBS.fast      ?= $(FAST_LIBS.harq_lane)
TIMING_REPORT_DIR     ?= build/reports/timing
TIMING_TABLES         ?= doc/timing_tables.rst
TIMING_THREADS        ?= 2
TIMING_PYTHON         ?= python3

TOP_RUN_NAME          ?= top-f10
LANE_RUN_NAME         ?= lane-f10
TOP_SIGNOFF_RUN_NAME  ?= top-s7
LANE_SIGNOFF_RUN_NAME ?= lane-s10

# The lane's budgets a mode, then the flat sessions of that mode, one a
# corner, two at a time
timing_inputs = REPORT_MODE=$(1) REPORT_LIBS="$(TIMING_LIBS.$(2))" REPORT_NETLISTS="$(TIMING_NETLISTS)" \
  REPORT_LANE=harq_lane REPORT_RUN="$(TOP_RUN_NAME)/$(TOP_SIGNOFF_RUN_NAME) $(LANE_RUN_NAME)/$(LANE_SIGNOFF_RUN_NAME)"

timing_lane = $(call timing_inputs,$(1),slow) REPORT_STEP=lane REPORT_LANE_SDC=$(TIMING_CONSTRAINTS)/harq_lane.$(1).sdc \
  REPORT_DATA=$(TIMING_REPORT_DIR)/lane_$(1).tsv \
  sta -no_init -exit -threads $(TIMING_THREADS) scripts/timing_report.tcl > $(TIMING_REPORT_DIR)/lane_$(1).log 2>&1

timing_flat = $(call timing_inputs,$(1),$(2)) REPORT_STEP=flat REPORT_CORNER=$(2) REPORT_TOP=harq \
  REPORT_SDC=$(TIMING_CONSTRAINTS)/harq.$(1).sdc REPORT_LANE_DATA=$(TIMING_REPORT_DIR)/lane_$(1).tsv \
  REPORT_SPEF=$(TIMING_TOP_SIGNOFF)/parasitics/$(TIMING_EXTRACTION.$(2)).spef \
  REPORT_INSTANCE_SPEF=$(TIMING_LANE_SIGNOFF)/parasitics/$(TIMING_EXTRACTION.$(2)).spef \
  REPORT_DATA=$(TIMING_REPORT_DIR)/$(1)_$(2).tsv \
  sta -no_init -exit -threads $(TIMING_THREADS) scripts/timing_report.tcl > $(TIMING_REPORT_DIR)/$(1)_$(2).log 2>&1

# A session passes on exit status 0 with PASS as its last line.
timing_verdict = grep -E "^(PASS|FAIL|Error)" $(1); \
  [ $(2) -eq 0 ] && tail -n 1 $(1) | grep -q "^PASS" || \
  { echo "FAIL  timing report: session $(1) ended with exit $(2)"; status=1; }

.PHONY: timing_report
timing_report:
	@for tool in sta $(TIMING_PYTHON); do \
	  command -v $$tool > /dev/null || { echo "FAIL  timing report: $$tool is not installed"; exit 1; }; \
	done; \
	for pair in "$(TIMING_TOP_ODB) $(TIMING_TOP_SIGNOFF)/layout/final.odb" \
	            "$(TIMING_LANE_ODB) $(TIMING_LANE_SIGNOFF)/layout/final.odb"; do \
	  set -- $$pair; \
	  [ -r "$$1" ] && [ -r "$$2" ] || { echo "FAIL  timing report: '$$1' or '$$2' is missing"; exit 1; }; \
	  cmp -s "$$1" "$$2" || { echo "FAIL  timing report: $$2 is not a copy of $$1"; exit 1; }; \
	done; \
	mkdir -p $(TIMING_REPORT_DIR) $(dir $(TIMING_TABLES)); \
	rm -f $(TIMING_REPORT_DIR)/*.tsv; \
	status=0; \
	for mode in func shift; do \
	  case $$mode in \
	    func)  $(call timing_lane,func); lane=$$?; \
	           ( $(call timing_flat,func,slow) ) & slow=$$!; ( $(call timing_flat,func,fast) ) & fast=$$! ;; \
	    shift) $(call timing_lane,shift); lane=$$?; \
	           ( $(call timing_flat,shift,slow) ) & slow=$$!; ( $(call timing_flat,shift,fast) ) & fast=$$! ;; \
	  esac; \
	  wait $$slow; slow_code=$$?; wait $$fast; fast_code=$$?; \
	  $(call timing_verdict,$(TIMING_REPORT_DIR)/lane_$$mode.log,$$lane); \
	  $(call timing_verdict,$(TIMING_REPORT_DIR)/$${mode}_slow.log,$$slow_code); \
	  $(call timing_verdict,$(TIMING_REPORT_DIR)/$${mode}_fast.log,$$fast_code); \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	$(TIMING_PYTHON) scripts/timing_report.py --data $(TIMING_REPORT_DIR) --tables $(TIMING_TABLES) \
	  --top-run $(TOP_RUN_NAME) --lane-run $(LANE_RUN_NAME) \
	  --top-signoff-run $(TOP_SIGNOFF_RUN_NAME) --lane-signoff-run $(LANE_SIGNOFF_RUN_NAME) && \
	$(TIMING_PYTHON) scripts/port_budgets.py --check $(TIMING_REPORT_DIR)/lane_budgets.csv
