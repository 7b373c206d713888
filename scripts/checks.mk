# ============================================================================
# checks.mk : own checks beside sign-off
# ============================================================================
# Included by the Makefile. Every input is a variable that defaults to the
# final databases under build/. No rule here builds a flow stage: a missing
# input fails its check.

CHECKS_DIR := build/checks
OWN_CHECKS := xcheck scan_shift hold_share tm2_spacing clock_checks flat_timing final_floorplan pin_landing

.PHONY: own_checks $(OWN_CHECKS)

LANE_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3
PYTHON_EXE     ?= /opt/eda/bin/python3
FAST_LIBS.harq ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib build/harq_lane/views/harq_lane_fast.lib

# A session passes on exit status 0 with PASS as its last line. Its log is
# kept, and the lines matching the pattern are shown.
verdict = > $(1) 2>&1; code=$$?; \
  grep -E "$(or $(2),^(PASS|FAIL|NOTE|Error|      |harq|flat))" $(1); \
  [ $$code -eq 0 ] && tail -n 1 $(1) | grep -q "^PASS"

need_tools = for tool in $(1); do \
  command -v $$tool > /dev/null || { echo "FAIL  $$tool is not installed"; exit 1; }; \
done

# Runs every check, each whether or not the ones before it passed
own_checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
# XCHECK_NETLIST replaces the RTL with gate netlists (top and lane), and
# XCHECK_CELLS the kit's cell models.
XCHECK_NETLIST ?=
XCHECK_CELLS   ?=

xcheck:
	@XCHECK_NETLIST="$(XCHECK_NETLIST)" XCHECK_CELLS="$(XCHECK_CELLS)" XCHECK_DIR=$(CHECKS_DIR)/xcheck \
	  PDK_ROOT=$(PDK_ROOT) scripts/xcheck.sh

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
SCAN_LANE_ODB ?= build/harq_lane/final.odb
SCAN_TOP_ODB  ?= build/harq/final.odb

scan_shift:
	@status=0; \
	SCAN_LEVEL=harq_lane SCAN_ODB=$(SCAN_LANE_ODB) scripts/scan_shift.sh || status=1; \
	SCAN_LEVEL=harq SCAN_ODB=$(SCAN_TOP_ODB) SCAN_LANE_ODB=$(SCAN_LANE_ODB) scripts/scan_shift.sh || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hold buffer share
# ----------------------------------------------------------------------------
HOLD_ODBS ?= build/harq_lane/final.odb build/harq/final.odb

hold_share:
	@$(call need_tools,openroad); \
	status=0; \
	mkdir -p $(CHECKS_DIR)/hold_share; \
	for odb in $(HOLD_ODBS); do \
	  echo "$$odb"; \
	  HOLD_ODB=$$odb openroad -no_init -exit -threads 2 scripts/hold_share.tcl \
	    $(call verdict,$(CHECKS_DIR)/hold_share/$$(basename $$(dirname $$odb)).log) || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# TopMetal2 spacing
# ----------------------------------------------------------------------------
TM2_GDS ?= build/harq_lane/final.gds build/harq/final.gds

tm2_spacing:
	@$(call need_tools,$(PYTHON_EXE)); \
	status=0; \
	for gds in $(TM2_GDS); do \
	  PDK_ROOT=$(PDK_ROOT) $(PYTHON_EXE) scripts/tm2_spacing.py $$gds || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock checks
# ----------------------------------------------------------------------------
# Each level from its database, then the block flat from the final
# netlists with each lane's parasitics read under its instance. Netlists and
# parasitics are the ones that the levels' sign-off runs wrote from the final
# layouts, one extraction a corner (maximum RC at slow, minimum at fast), so
# the sign-off runs of both levels come first.
SIGNOFF_OUT     ?= build/signoff
CORNER_NAME.slow = slow_1p08V_125C
CORNER_NAME.fast = fast_1p32V_m40C
CLOCK_LANE_ODB  ?= build/harq_lane/final.odb
CLOCK_TOP_ODB   ?= build/harq/final.odb
LANE_SPEF.slow  ?= $(SIGNOFF_OUT)/harq_lane/parasitics/$(CORNER_NAME.slow).spef
LANE_SPEF.fast  ?= $(SIGNOFF_OUT)/harq_lane/parasitics/$(CORNER_NAME.fast).spef
TOP_SPEF.slow   ?= $(SIGNOFF_OUT)/harq/parasitics/$(CORNER_NAME.slow).spef
TOP_SPEF.fast   ?= $(SIGNOFF_OUT)/harq/parasitics/$(CORNER_NAME.fast).spef
FLAT_NETLISTS   ?= $(SIGNOFF_OUT)/harq/layout/final.v $(SIGNOFF_OUT)/harq_lane/layout/final.v
flat_instances   = $(foreach instance,$(LANE_INSTANCES),$(instance) $(1))

clock_checks:
	@$(call need_tools,openroad sta); \
	status=0; \
	mkdir -p $(CHECKS_DIR)/clock_checks; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(CHECKS_DIR)/clock_checks/$${mode}_$$corner; \
	    case $$corner in \
	      slow) lane_libs="$(SLOW_LIBS.harq_lane)"; top_libs="$(SLOW_LIBS.harq)"; \
	            lane_spef=$(LANE_SPEF.slow); top_spef=$(TOP_SPEF.slow) ;; \
	      fast) lane_libs="$(FAST_LIBS.harq_lane)"; top_libs="$(FAST_LIBS.harq)"; \
	            lane_spef=$(LANE_SPEF.fast); top_spef=$(TOP_SPEF.fast) ;; \
	    esac; \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SDC=constraints/harq_lane.$$mode.sdc \
	      CLOCK_LIBS="$$lane_libs" CLOCK_ODB=$(CLOCK_LANE_ODB) CLOCK_SPEF=$$lane_spef \
	      PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit -threads 2 scripts/clock_checks.tcl \
	      $(call verdict,$${log}_lane.log) || status=1; \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SDC=constraints/harq.$$mode.sdc \
	      CLOCK_LIBS="$$top_libs" CLOCK_ODB=$(CLOCK_TOP_ODB) CLOCK_SPEF=$$top_spef \
	      PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit -threads 2 scripts/clock_checks.tcl \
	      $(call verdict,$${log}_top.log) || status=1; \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SDC=constraints/harq.$$mode.sdc \
	      CLOCK_LIBS="$$lane_libs" CLOCK_NETLISTS="$(FLAT_NETLISTS)" CLOCK_TOP=harq \
	      CLOCK_SPEF=$$top_spef CLOCK_INSTANCE_SPEF="$(call flat_instances,$$lane_spef)" \
	      sta -no_init -exit -threads 2 scripts/clock_checks.tcl $(call verdict,$${log}_flat.log) || status=1; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
flat_timing:
	@$(call need_tools,sta); \
	status=0; \
	mkdir -p $(CHECKS_DIR)/flat_timing; \
	printf "%-6s%-6s %-6s %10s %10s %10s %10s\n" "" mode corner setup_wns setup_tns hold_wns hold_tns; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    case $$corner in \
	      slow) libs="$(SLOW_LIBS.harq_lane)"; lane_spef=$(LANE_SPEF.slow); top_spef=$(TOP_SPEF.slow) ;; \
	      fast) libs="$(FAST_LIBS.harq_lane)"; lane_spef=$(LANE_SPEF.fast); top_spef=$(TOP_SPEF.fast) ;; \
	    esac; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/harq.$$mode.sdc FLAT_LIBS="$$libs" \
	      FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_TOP=harq FLAT_SPEF=$$top_spef \
	      FLAT_INSTANCE_SPEF="$(call flat_instances,$$lane_spef)" FLAT_REPORT=$(CHECKS_DIR)/flat_timing/$${mode}_$$corner.rpt \
	      sta -no_init -exit -threads 2 scripts/flat_timing.tcl \
	      $(call verdict,$(CHECKS_DIR)/flat_timing/$${mode}_$$corner.log,^(      [fs]|FAIL|Error)) || status=1; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Floorplan and scan targets on the final layouts
# ----------------------------------------------------------------------------
FINAL_LANE_ODB ?= build/harq_lane/final.odb
FINAL_TOP_ODB  ?= build/harq/final.odb

final_floorplan:
	@$(call need_tools,openroad); \
	status=0; \
	mkdir -p $(CHECKS_DIR)/final_floorplan; \
	for pair in harq_lane:$(FINAL_LANE_ODB) harq:$(FINAL_TOP_ODB); do \
	  level=$${pair%%:*}; odb=$${pair#*:}; \
	  [ -r "$$odb" ] || { echo "FAIL  $$odb is missing"; status=1; continue; }; \
	  CHECK_STAGE=final CHECK_LEVEL=$$level CHECK_ODB=$$(realpath $$odb) \
	    openroad -no_init -exit -threads 2 scripts/check_floorplan.tcl \
	    $(call verdict,$(CHECKS_DIR)/final_floorplan/$$level.log,^(PASS|FAIL|NOTE)) || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Cuts of the H-tree's landing on the lane clock pins
# ----------------------------------------------------------------------------
# Stands in for sign-off's router check, which marks every cut of a via onto
# the lanes' 2 um Metal5 clock pins whatever their number.
LANDING_ODB ?= build/harq/final.odb

pin_landing:
	@$(call need_tools,openroad); \
	mkdir -p $(CHECKS_DIR)/pin_landing; \
	LANDING_ODB=$(LANDING_ODB) openroad -no_init -exit -threads 2 scripts/pin_landing.tcl \
	  $(call verdict,$(CHECKS_DIR)/pin_landing/harq.log,^(PASS|FAIL))
