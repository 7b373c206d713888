# ============================================================================
# clock_report.mk : clock report tables and doc/clock.rst
# ============================================================================
# Every input is a variable that defaults to the final databases under
# build/ and the sign-off runs' outputs under build/signoff. Each session
# takes two threads, so make -j2 keeps to four.

CLOCK_REPORT_DIR  ?= build/reports/clock
CLOCK_REPORT_DOC  ?= doc/clock.rst
CLOCK_CORNERS     := slow typ fast

# Runs named in the report
TOP_RUN_NAME          ?= top-f10
TOP_SIGNOFF_RUN_NAME  ?= top-s7
LANE_RUN_NAME         ?= lane-f10
LANE_SIGNOFF_RUN_NAME ?= lane-s10

# The release that the clock figures are compared with, from its own
# report's summary.csv
CLOCK_BASELINE_LABEL ?= release 1.1
CLOCK_BASELINE       ?= runs/clock-release-1.1.csv

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
SIGNOFF_OUT      ?= build/signoff
CORNER_NAME.slow ?= slow_1p08V_125C
CORNER_NAME.typ  ?= typ_1p20V_25C
CORNER_NAME.fast ?= fast_1p32V_m40C

CLOCK_REPORT_ODB      ?= build/harq/final.odb
CLOCK_REPORT_TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CLOCK_REPORT_SDC      ?= constraints/harq.func.sdc
FLAT_NETLISTS         ?= $(SIGNOFF_OUT)/harq/layout/final.v $(SIGNOFF_OUT)/harq_lane/layout/final.v
LANE_VIEW_DIR         ?= build/harq_lane/views
LANE_CLOCK_REPORT     ?= $(LANE_VIEW_DIR)/harq_lane_clock.rpt

LANE_SPEF.slow ?= $(SIGNOFF_OUT)/harq_lane/parasitics/$(CORNER_NAME.slow).spef
LANE_SPEF.typ  ?= $(SIGNOFF_OUT)/harq_lane/parasitics/$(CORNER_NAME.typ).spef
LANE_SPEF.fast ?= $(SIGNOFF_OUT)/harq_lane/parasitics/$(CORNER_NAME.fast).spef
TOP_SPEF.slow  ?= $(SIGNOFF_OUT)/harq/parasitics/$(CORNER_NAME.slow).spef
TOP_SPEF.typ   ?= $(SIGNOFF_OUT)/harq/parasitics/$(CORNER_NAME.typ).spef
TOP_SPEF.fast  ?= $(SIGNOFF_OUT)/harq/parasitics/$(CORNER_NAME.fast).spef

# The top database is timed with the lane's timing view of each corner, the
# flat netlists with the cells and SRAMs that the lane was built with.
CLOCK_VIEW_LIBS.slow ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_NAME.slow).lib $(LANE_VIEW_DIR)/harq_lane_slow.lib
CLOCK_VIEW_LIBS.typ  ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_NAME.typ).lib $(LANE_VIEW_DIR)/harq_lane_typ.lib
CLOCK_VIEW_LIBS.fast ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_NAME.fast).lib $(LANE_VIEW_DIR)/harq_lane_fast.lib
CLOCK_FLAT_LIBS.slow ?= $(SLOW_LIBS.harq_lane)
CLOCK_FLAT_LIBS.typ  ?= $(TYP_LIBS.harq_lane)
CLOCK_FLAT_LIBS.fast ?= $(FAST_LIBS.harq_lane)

# Sign-off's power runs, reports and the limits files
TOP_POWER_DIR       ?= $(SIGNOFF_OUT)/harq/power
LANE_POWER_DIR      ?= $(SIGNOFF_OUT)/harq_lane/power
TOP_SIGNOFF_REPORT  ?= $(SIGNOFF_OUT)/harq/report.json
LANE_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/harq_lane/report.json
TOP_LIMITS          ?= signoff/harq.limits.toml
LANE_LIMITS         ?= signoff/harq_lane.limits.toml

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# A session passes on exit status 0 with PASS as its last line; its FAIL
# lines are shown.
clock_report_session = $(1) > $(2) 2>&1; code=$$?; grep -E "^(PASS|FAIL)" $(2); \
  [ $$code -eq 0 ] && tail -n 1 $(2) | grep -q "^PASS"

.PHONY: clock_report clock_report_always

clock_report_always:

$(CLOCK_REPORT_DIR)/layout.tsv: clock_report_always
	@mkdir -p $(@D)
	@$(call clock_report_session,CLOCK_REPORT_PART=layout CLOCK_REPORT_OUT=$@ CLOCK_REPORT_ODB=$(CLOCK_REPORT_ODB) \
	  CLOCK_REPORT_TECH_LEF=$(CLOCK_REPORT_TECH_LEF) openroad -no_init -exit -threads 2 scripts/clock_report.tcl,$(@:.tsv=.log))

$(CLOCK_REPORT_DIR)/tree_%.tsv: clock_report_always
	@mkdir -p $(@D)
	@$(call clock_report_session,CLOCK_REPORT_PART=tree CLOCK_REPORT_OUT=$@ CLOCK_REPORT_CORNER=$* \
	  CLOCK_REPORT_ODB=$(CLOCK_REPORT_ODB) CLOCK_REPORT_SDC=$(CLOCK_REPORT_SDC) \
	  CLOCK_REPORT_LIBS="$(CLOCK_VIEW_LIBS.$*)" CLOCK_REPORT_SPEF=$(TOP_SPEF.$*) \
	  openroad -no_init -exit -threads 2 scripts/clock_report.tcl,$(@:.tsv=.log))

$(CLOCK_REPORT_DIR)/flat_%.tsv: clock_report_always
	@mkdir -p $(@D)
	@$(call clock_report_session,CLOCK_REPORT_PART=flat CLOCK_REPORT_OUT=$@ CLOCK_REPORT_CORNER=$* \
	  CLOCK_REPORT_SDC=$(CLOCK_REPORT_SDC) CLOCK_REPORT_LIBS="$(CLOCK_FLAT_LIBS.$*)" \
	  CLOCK_REPORT_NETLISTS="$(FLAT_NETLISTS)" CLOCK_REPORT_TOP=harq CLOCK_REPORT_SPEF=$(TOP_SPEF.$*) \
	  CLOCK_REPORT_INSTANCE_SPEF="$(foreach lane,u_lane0 u_lane1 u_lane2 u_lane3,$(lane) $(LANE_SPEF.$*))" \
	  sta -no_init -exit -threads 2 scripts/clock_report.tcl,$(@:.tsv=.log))

# ----------------------------------------------------------------------------
# Tables and document
# ----------------------------------------------------------------------------
clock_report: $(CLOCK_REPORT_DIR)/layout.tsv $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_REPORT_DIR)/tree_$(corner).tsv \
              $(CLOCK_REPORT_DIR)/flat_$(corner).tsv)
	@python3 scripts/clock_report.py --dir $(CLOCK_REPORT_DIR) --doc $(CLOCK_REPORT_DOC) \
	  --run $(TOP_RUN_NAME) --signoff-run $(TOP_SIGNOFF_RUN_NAME) --lane-run $(LANE_RUN_NAME) \
	  --lane-signoff-run $(LANE_SIGNOFF_RUN_NAME) --corners $(foreach corner,$(CLOCK_CORNERS),$(corner)=$(CORNER_NAME.$(corner))) \
	  --sdc $(CLOCK_REPORT_SDC) --top-limits $(TOP_LIMITS) --lane-limits $(LANE_LIMITS) \
	  --top-power $(TOP_POWER_DIR) --lane-power $(LANE_POWER_DIR) \
	  --top-report $(TOP_SIGNOFF_REPORT) --lane-report $(LANE_SIGNOFF_REPORT) --lane-clock-report $(LANE_CLOCK_REPORT) \
	  $(if $(CLOCK_BASELINE),--baseline "$(CLOCK_BASELINE_LABEL)" $(CLOCK_BASELINE))

# ----------------------------------------------------------------------------
# Clock network by role
# ----------------------------------------------------------------------------
# The baseline release from its summary, then the sign-off runs named above.
CLOCK_BREAKDOWN ?= runs/clock-breakdown.rst

.PHONY: clock_breakdown
clock_breakdown:
	python3 scripts/clock_breakdown.py \
	  --summary "$(CLOCK_BASELINE_LABEL)" $(CLOCK_BASELINE) \
	  --run "$(TOP_SIGNOFF_RUN_NAME) and $(LANE_SIGNOFF_RUN_NAME)" \
	    $(TOP_POWER_DIR) $(TOP_SIGNOFF_REPORT) $(LANE_POWER_DIR) $(LANE_SIGNOFF_REPORT) \
	  --output $(CLOCK_BREAKDOWN)
