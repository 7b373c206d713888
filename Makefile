# ============================================================================
# Makefile : flow stages, checks and sign-off
# ============================================================================
SHELL := /bin/bash

FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM         := RM_IHPSG13_2P_512x32_c2_bm_bist
NUM_CORES    ?= 4

LEVELS        := harq_lane harq
RTL           := $(sort $(wildcard rtl/*.sv))
FLOORPLAN_LIB := flow/lib/tracks.tcl flow/lib/fastroute.tcl flow/lib/scan.tcl flow/lib/blockage.tcl \
                 flow/lib/pins.tcl flow/lib/pdn_check.tcl
PLACE_LIB     := flow/lib/place_repair.tcl

# One flow run per level, each in its own work folder
orfs    = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
          DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
          NUM_CORES=$(NUM_CORES)
results = build/$(1)/orfs/results/ihp-sg13g2/$(1)/base

LANE_VIEWS = build/harq_lane/views/harq_lane.lef \
             build/harq_lane/views/harq_lane_slow.lib \
             build/harq_lane/views/harq_lane_fast.lib \
             build/harq_lane/views/harq_lane_typ.lib

SLOW_LIBS.harq_lane = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SLOW_LIBS.harq      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/harq_lane/views/harq_lane_slow.lib
FAST_LIBS.harq_lane = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
TYP_LIBS.harq_lane  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

.PHONY: all synth floorplan place views model bench ci signoff check_floorplan clean FORCE
.DELETE_ON_ERROR:
.PRECIOUS: build/%.sha

all: place

synth:     $(foreach level,$(LEVELS),build/$(level)/synth.v)
floorplan: $(foreach level,$(LEVELS),build/$(level)/floorplan.odb)
place:     $(foreach level,$(LEVELS),build/$(level)/placed.odb)
views:     $(LANE_VIEWS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the contents of its inputs change, so a
# stage reruns after an edit and not after a checkout or a touch.
build/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS.$(subst /,.,$*)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

INPUTS.harq_lane.synth = $(RTL) constraints/harq_lane.func.sdc flow/harq_lane/config.mk
INPUTS.harq.synth      = $(RTL) constraints/harq.func.sdc flow/harq/config.mk $(LANE_VIEWS)
INPUTS.harq_lane.views = build/harq_lane/placed.odb constraints/harq_lane.func.sdc flow/lib/views.tcl

build/harq/synth.sha: $(LANE_VIEWS)
build/harq_lane/views.sha: build/harq_lane/placed.odb

define level_rules
INPUTS.$(1).floorplan = build/$(1)/synth.v flow/$(1)/config.mk flow/$(1)/floorplan.tcl \
                        flow/$(1)/pins.tcl flow/$(1)/pdn.tcl $(FLOORPLAN_LIB)
INPUTS.$(1).place     = build/$(1)/floorplan.odb flow/$(1)/config.mk $(PLACE_LIB) \
                        flow/lib/placed_timing.tcl constraints/$(1).func.sdc

build/$(1)/floorplan.sha: build/$(1)/synth.v
build/$(1)/place.sha: build/$(1)/floorplan.odb
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
INPUTS.harq.floorplan += $(LANE_VIEWS)
INPUTS.harq.place     += $(LANE_VIEWS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
build/%/synth.v: build/%/synth.sha
	$(call orfs,$*) do-yosys-canonicalize do-yosys do-1_synth
	cp $(call results,$*)/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# floorplan.tcl places every macro, so the flow's macro placer step is
# replaced by a copy of the database.
build/%/floorplan.odb: build/%/floorplan.sha
	$(call orfs,$*) do-2_1_floorplan
	cp $(call results,$*)/2_1_floorplan.odb $(call results,$*)/2_2_floorplan_macro.odb
	$(call orfs,$*) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	cp $(call results,$*)/2_floorplan.odb $@
	$(MAKE) --no-print-directory PICTURE_ODB=$@ build/$*/reports/floorplan.png

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
build/%/placed.odb: build/%/place.sha
	$(call orfs,$*) do-place
	cp $(call results,$*)/3_place.odb $@
	mkdir -p build/$*/reports
	TIMING_ODB=$(CURDIR)/$@ TIMING_SDC=$(CURDIR)/constraints/$*.func.sdc \
	  TIMING_LIBS="$(SLOW_LIBS.$*)" TIMING_REPORT=$(CURDIR)/build/$*/reports/placed_timing.rpt \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit flow/lib/placed_timing.tcl
	$(MAKE) --no-print-directory PICTURE_ODB=$@ build/$*/reports/placed.png

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
build/%.png: FORCE
	@mkdir -p $(@D)
	SNAPSHOT_ODB=$(CURDIR)/$(PICTURE_ODB) SNAPSHOT_BOXES=$(CURDIR)/$(basename $@).boxes \
	  openroad -no_init -exit flow/lib/snapshot.tcl
	klayout -zz -r flow/lib/snapshot.py -rd boxes=$(basename $@).boxes -rd png=$@
	rm -f $(basename $@).boxes

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------
# Each timing view is written in a session with its corner alone: with
# several corners loaded, every view takes the slow clock-to-output.
$(LANE_VIEWS) &: build/harq_lane/views.sha
	mkdir -p build/harq_lane/views
	for corner in slow fast typ; do \
	  case $$corner in \
	    slow) libs="$(SLOW_LIBS.harq_lane)" ;; \
	    fast) libs="$(FAST_LIBS.harq_lane)" ;; \
	    typ)  libs="$(TYP_LIBS.harq_lane)" ;; \
	  esac; \
	  VIEW_WITHOUT_DRIVER=1 VIEW_ODB=$(CURDIR)/build/harq_lane/placed.odb \
	    VIEW_SDC=$(CURDIR)/constraints/harq_lane.func.sdc VIEW_LIBS="$$libs" VIEW_CORNER=$$corner \
	    VIEW_DIR=$(CURDIR)/build/harq_lane/views PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_init -exit flow/lib/views.tcl || exit 1; \
	done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The lane's check runs in CI; check_floorplan.harq holds the top to its own.
check_floorplan: check_floorplan.harq_lane

check_floorplan.%: build/%/placed.odb
	CHECK_LEVEL=$* CHECK_ODB=$(CURDIR)/$< openroad -no_init -exit scripts/check_floorplan.tcl

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is missing" >&2
	@exit 1
endif

bench:
	signoff run signoff/harq.toml --only design,bench --out build/signoff/bench

ci:
	signoff run signoff/harq_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lane
	signoff run signoff/harq.toml --only lock,design,bench,coverage,mutants,goals --out build/signoff/ci_harq
	$(MAKE) --no-print-directory build/harq_lane/placed.odb
	signoff run signoff/harq_lane.toml --early build/harq_lane/placed.odb --out build/signoff/ci_lane_early
	$(MAKE) --no-print-directory check_floorplan
	$(MAKE) --no-print-directory build/harq/synth.v
	signoff run signoff/harq.toml --early build/harq/synth.v --out build/signoff/ci_harq_early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
signoff: place
	signoff run signoff/harq_lane.toml --out build/signoff/harq_lane
	signoff run signoff/harq.toml --out build/signoff/harq

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
-include scripts/checks.mk
