# ============================================================================
# Makefile : flow stages, checks and sign-off
# ============================================================================
SHELL := /bin/bash

FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM         := RM_IHPSG13_2P_512x32_c2_bm_bist
# Threads a level's runs use. Runs repeat exactly only at a fixed count: the
# lane's databases were made with 4, the top's with 8.
NUM_CORES.harq_lane ?= 4
NUM_CORES.harq      ?= 8

LEVELS        := harq_lane harq
RTL           := $(sort $(wildcard rtl/*.sv))
# The lane is synthesised from its own files alone, as listed for sign-off.
LANE_RTL      := $(shell python3 -c 'import json; print(*json.load(open("designs/harq_lane.json"))["files"])')
FLOORPLAN_LIB := flow/lib/tracks.tcl flow/lib/fastroute.tcl flow/lib/scan.tcl flow/lib/blockage.tcl \
                 flow/lib/pins.tcl flow/lib/pdn_check.tcl
PLACE_LIB     := flow/lib/place_repair.tcl flow/lib/scan.tcl flow/lib/spares.tcl

# One flow run per level, each in its own work folder; the flow's steps run
# one at a time even under make -j.
orfs    = TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
          DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
          NUM_CORES=$(NUM_CORES.$(1))
results = build/$(1)/orfs/results/ihp-sg13g2/$(1)/base

LANE_VIEWS = build/harq_lane/views/harq_lane.lef \
             build/harq_lane/views/harq_lane_clock.rpt \
             build/harq_lane/views/harq_lane_slow.lib \
             build/harq_lane/views/harq_lane_fast.lib \
             build/harq_lane/views/harq_lane_typ.lib

SLOW_LIBS.harq_lane = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SLOW_LIBS.harq      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/harq_lane/views/harq_lane_slow.lib
FAST_LIBS.harq_lane = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
TYP_LIBS.harq_lane  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
TYP_LIBS.harq       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib build/harq_lane/views/harq_lane_typ.lib

.PHONY: all synth floorplan place cts grt route eco final views model bench ci signoff check_floorplan clean FORCE
.DELETE_ON_ERROR:
.PRECIOUS: build/%.sha

all: place

synth:     $(foreach level,$(LEVELS),build/$(level)/synth.v)
floorplan: $(foreach level,$(LEVELS),build/$(level)/floorplan.odb)
place:     $(foreach level,$(LEVELS),build/$(level)/placed.odb)
cts:       build/harq_lane/cts.odb
grt:       build/harq_lane/grt.odb
route:     build/harq_lane/routed.odb
eco:       build/harq_lane/eco.odb
final:     build/harq_lane/final.gds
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

LANE_SDC = constraints/harq_lane.func.sdc constraints/harq_lane.budgets.sdc

INPUTS.harq_lane.synth = $(LANE_RTL) $(LANE_SDC) flow/harq_lane/config.mk
INPUTS.harq.synth      = $(RTL) constraints/harq.func.sdc flow/harq/config.mk $(LANE_VIEWS)
# The views come from the finished lane. LANE_VIEW_STAGE=placed takes them
# from the placed lane instead, for a quick top run without routing.
LANE_VIEW_STAGE ?= final
LANE_VIEW_ODB    = build/harq_lane/$(LANE_VIEW_STAGE).odb
LANE_VIEW_SPEF   = $(if $(filter final,$(LANE_VIEW_STAGE)),build/harq_lane/final.spef)
INPUTS.harq_lane.views = $(LANE_VIEW_ODB) $(LANE_VIEW_SPEF) $(LANE_SDC) flow/lib/views.tcl \
                         flow/lib/sink_spread.tcl flow/lib/clone_gates.tcl

build/harq/synth.sha: $(LANE_VIEWS)
build/harq_lane/views.sha: $(LANE_VIEW_ODB)

define level_rules
INPUTS.$(1).floorplan = build/$(1)/synth.v flow/$(1)/config.mk flow/$(1)/floorplan.tcl \
                        flow/$(1)/pins.tcl flow/$(1)/pdn.tcl $(FLOORPLAN_LIB)
INPUTS.$(1).place     = build/$(1)/floorplan.odb flow/$(1)/config.mk $(PLACE_LIB) \
                        flow/lib/placed_timing.tcl constraints/$(1).func.sdc \
                        $(wildcard constraints/$(1).budgets.sdc) \
                        $(wildcard flow/$(1)/scan.tcl)

build/$(1)/floorplan.sha: build/$(1)/synth.v
build/$(1)/place.sha: build/$(1)/floorplan.odb
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
INPUTS.harq.floorplan += $(LANE_VIEWS)
INPUTS.harq.place     += $(LANE_VIEWS)

# Lane stages after placement
INPUTS.harq_lane.cts   = build/harq_lane/placed.odb flow/harq_lane/config.mk flow/harq_lane/clock_groups.tcl \
                         flow/lib/clone_gates.tcl flow/lib/clock_balance.tcl flow/lib/port_hold.tcl \
                         flow/harq_lane/clock.tcl flow/harq_lane/strip.tcl $(LANE_SDC)
INPUTS.harq_lane.grt   = build/harq_lane/cts.odb flow/harq_lane/config.mk flow/harq_lane/global_route.tcl \
                         flow/lib/global_route.tcl flow/lib/antenna.tcl flow/lib/fastroute.tcl
INPUTS.harq_lane.route = build/harq_lane/grt.odb flow/harq_lane/config.mk
INPUTS.harq_lane.eco   = build/harq_lane/routed.odb flow/harq_lane/eco.tcl flow/lib/extract_corners.tcl flow/lib/clock_balance.tcl \
                         flow/lib/clone_gates.tcl flow/lib/port_hold.tcl \
                         $(LANE_SDC)
INPUTS.harq_lane.final = build/harq_lane/eco.odb flow/harq_lane/config.mk

build/harq_lane/cts.sha: build/harq_lane/placed.odb
build/harq_lane/grt.sha: build/harq_lane/cts.odb
build/harq_lane/route.sha: build/harq_lane/grt.odb
build/harq_lane/eco.sha: build/harq_lane/routed.odb
build/harq_lane/final.sha: build/harq_lane/eco.odb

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
# Lane clock tree, routing and finishing
# ----------------------------------------------------------------------------
# Each stage starts from the database that the stage before it saved, so
# a stage reruns from its own inputs whatever the flow's work folder holds.
LANE_RESULTS = $(call results,harq_lane)
LANE_REPORTS = build/harq_lane/reports

# Stage timing at the slow corner in functional mode, from placement
# parasitics with the tree's clocks; the flow's own logs hold the global
# route's figures.
lane_timing = TIMING_ODB=$(CURDIR)/$(1) TIMING_SDC=$(CURDIR)/constraints/harq_lane.func.sdc \
  TIMING_LIBS="$(SLOW_LIBS.harq_lane)" TIMING_REPORT=$(CURDIR)/$(LANE_REPORTS)/$(2)_timing.rpt \
  TIMING_PROPAGATED=1 PLATFORM_DIR=$(PLATFORM_DIR) \
  openroad -no_init -exit flow/lib/placed_timing.tcl

build/harq_lane/cts.odb: build/harq_lane/cts.sha
	cp build/harq_lane/placed.odb $(LANE_RESULTS)/3_place.odb
	$(call orfs,harq_lane) do-cts
	cp $(LANE_RESULTS)/4_cts.odb $@
	mkdir -p $(LANE_REPORTS)
	$(call lane_timing,$@,cts)

build/harq_lane/grt.odb: build/harq_lane/grt.sha
	cp build/harq_lane/cts.odb $(LANE_RESULTS)/4_cts.odb
	$(call orfs,harq_lane) do-5_1_grt
	cp $(LANE_RESULTS)/5_1_grt.odb $@
	$(call lane_timing,$@,grt)

build/harq_lane/routed.odb: build/harq_lane/route.sha
	cp build/harq_lane/grt.odb $(LANE_RESULTS)/5_1_grt.odb
	$(call orfs,harq_lane) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(LANE_RESULTS)/5_route.odb $@

# Repair on extracted parasitics, then only the touched nets routed again.
build/harq_lane/eco.odb: build/harq_lane/eco.sha
	EXTRACT_ODB=$(CURDIR)/build/harq_lane/routed.odb EXTRACT_SLOW_SPEF=$(CURDIR)/build/harq_lane/routed_slow.spef \
	  EXTRACT_FAST_SPEF=$(CURDIR)/build/harq_lane/routed_fast.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -exit flow/lib/extract_corners.tcl > build/harq_lane/extract.log 2>&1
	ECO_IN=$(CURDIR)/build/harq_lane/routed.odb ECO_SLOW_SPEF=$(CURDIR)/build/harq_lane/routed_slow.spef \
	  ECO_FAST_SPEF=$(CURDIR)/build/harq_lane/routed_fast.spef ECO_OUT=$(CURDIR)/$@ \
	  ECO_SDC=$(CURDIR)/constraints/harq_lane.func.sdc ECO_SLOW_LIBS="$(SLOW_LIBS.harq_lane)" \
	  ECO_FAST_LIBS="$(FAST_LIBS.harq_lane)" ECO_REPORT=$(CURDIR)/$(LANE_REPORTS)/eco_timing.rpt \
	  HARQ_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES.harq_lane) \
	  openroad -no_init -exit flow/harq_lane/eco.tcl > build/harq_lane/eco.log 2>&1 || \
	  { tail -20 build/harq_lane/eco.log; exit 1; }

# The signoff files: final.odb and final.gds, with the flow's extraction.
build/harq_lane/final.odb build/harq_lane/final.gds build/harq_lane/final.spef &: build/harq_lane/final.sha
	cp build/harq_lane/eco.odb $(LANE_RESULTS)/5_route.odb
	$(call orfs,harq_lane) do-finish do-gds
	cp $(LANE_RESULTS)/6_final.odb build/harq_lane/final.odb
	cp $(LANE_RESULTS)/6_final.spef build/harq_lane/final.spef
	cp $(LANE_RESULTS)/6_final.gds build/harq_lane/final.gds

# Routed timing by mode and corner, each in a session of its own, with the
# flow's extraction; the router's and antenna checker's counts beside them.
.PHONY: lane_reports
lane_reports: build/harq_lane/final.odb $(LANE_REPORTS)/routed.png
	for mode in func shift; do \
	  for corner in slow fast; do \
	    case $$corner in \
	      slow) libs="$(SLOW_LIBS.harq_lane)" ;; \
	      fast) libs="$(FAST_LIBS.harq_lane)" ;; \
	    esac; \
	    TIMING_ODB=$(CURDIR)/build/harq_lane/final.odb TIMING_SPEF=$(CURDIR)/build/harq_lane/final.spef \
	      TIMING_SDC=$(CURDIR)/constraints/harq_lane.$$mode.sdc TIMING_LIBS="$$libs" TIMING_MODE=$$mode \
	      TIMING_CORNER=$$corner TIMING_REPORT=$(CURDIR)/$(LANE_REPORTS)/routed_$${mode}_$$corner.rpt \
	      PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit flow/lib/routed_timing.tcl | tail -1 || exit 1; \
	  done; \
	done
	@echo "router violations after the repair: $$(grep -c 'violation type' build/harq_lane/eco_drc.rpt || true)"
	@grep -h "ANT-000[12]" build/harq_lane/eco.log | tail -2

# The hold repair's delay cells that each lane input reaches through buffers
# alone, by port group.
.PHONY: input_hold_cells
input_hold_cells: build/harq_lane/final.odb
	mkdir -p $(LANE_REPORTS)
	HOLD_ODB=$(CURDIR)/build/harq_lane/final.odb HOLD_PORTS='*' HOLD_REPORT=$(CURDIR)/$(LANE_REPORTS)/input_hold_cells.rpt \
	  openroad -no_init -exit flow/lib/input_hold_cells.tcl
	@cat $(LANE_REPORTS)/input_hold_cells.rpt

$(LANE_REPORTS)/routed.png: build/harq_lane/final.gds
	mkdir -p $(@D)
	klayout -zz -r flow/lib/layout_png.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=$@

# ----------------------------------------------------------------------------
# Top clock tree and global routing
# ----------------------------------------------------------------------------
TOP_RESULTS    = $(call results,harq)
TOP_REPORTS    = build/harq/reports
FAST_LIBS.harq = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib build/harq_lane/views/harq_lane_fast.lib

INPUTS.harq.cts = build/harq/placed.odb flow/harq/config.mk flow/harq/clock.tcl flow/harq/clock_repair.tcl \
                  flow/harq/htree_loads.tcl flow/harq/landing.tcl flow/harq/band_tree.tcl flow/lib/rebuffer_chains.tcl \
                  flow/lib/clone_gates.tcl \
                  flow/lib/clock_balance.tcl constraints/harq.func.sdc $(LANE_VIEWS)
INPUTS.harq.grt = build/harq/cts.odb flow/harq/config.mk flow/harq/global_route.tcl flow/lib/global_route.tcl \
                  flow/lib/fastroute.tcl

INPUTS.harq.route = build/harq/grt.odb flow/harq/config.mk
INPUTS.harq.eco   = build/harq/routed.odb flow/harq/eco.tcl flow/harq/eco_sizing.tcl flow/harq/htree_loads.tcl flow/lib/extract_corners.tcl \
                    flow/lib/rebuffer_chains.tcl flow/lib/clock_balance.tcl flow/lib/clone_gates.tcl \
                    build/harq_lane/views/harq_lane_clock.rpt \
                    constraints/harq.func.sdc
INPUTS.harq.fix   = build/harq/eco.odb flow/harq/eco_sizing.tcl flow/harq/eco_fix.sdc flow/harq/htree_loads.tcl \
                    flow/lib/extract_corners.tcl constraints/harq.func.sdc
INPUTS.harq.final = build/harq/fix.odb flow/harq/config.mk flow/harq/htree_wires.tcl flow/lib/extract_corners.tcl \
                    build/harq_lane/final.gds

build/harq/cts.sha: build/harq/placed.odb
build/harq/grt.sha: build/harq/cts.odb
build/harq/route.sha: build/harq/grt.odb
build/harq/eco.sha: build/harq/routed.odb
build/harq/fix.sha: build/harq/eco.odb
build/harq/final.sha: build/harq/fix.odb

# Timing and clock taps at the slow and fast corners, one session each. The
# parasitics are placement, global_routing, or a SPEF file name in which
# CORNER stands for the corner.
top_timing = for corner in slow fast; do \
	  case $$corner in \
	    slow) libs="$(SLOW_LIBS.harq)" ;; \
	    fast) libs="$(FAST_LIBS.harq)" ;; \
	  esac; \
	  TIMING_ODB=$(CURDIR)/$(1) TIMING_SDC=$(CURDIR)/constraints/harq.func.sdc TIMING_LIBS="$$libs" \
	    TIMING_CORNER=$$corner TIMING_PARASITICS=$$(echo $(3) | sed "s/CORNER/$$corner/") LANE_VIEW=$(CURDIR)/build/harq_lane/views/harq_lane_$$corner.lib \
	    TIMING_REPORT=$(CURDIR)/$(TOP_REPORTS)/$(2)_timing_$$corner.rpt HARQ_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_init -exit flow/harq/timing.tcl | tail -1 || exit 1; \
	done

build/harq/cts.odb: build/harq/cts.sha
	cp build/harq/placed.odb $(TOP_RESULTS)/3_place.odb
	$(call orfs,harq) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $@
	mkdir -p $(TOP_REPORTS)
	$(call top_timing,$@,cts,placement)
	$(MAKE) --no-print-directory PICTURE_ODB=$@ $(TOP_REPORTS)/cts.png

build/harq/grt.odb: build/harq/grt.sha
	cp build/harq/cts.odb $(TOP_RESULTS)/4_cts.odb
	$(call orfs,harq) do-5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.odb $@
	$(call top_timing,$@,grt,global_routing)
	$(MAKE) --no-print-directory PICTURE_ODB=$@ $(TOP_REPORTS)/grt.png

build/harq/routed.odb: build/harq/route.sha
	cp build/harq/grt.odb $(TOP_RESULTS)/5_1_grt.odb
	$(call orfs,harq) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

# Repair on extracted parasitics, then only the touched nets routed again,
# then sizing alone on a second extraction, which sees the wires of the
# buffers that the repair added; the stage's timing comes from a third.
top_extract = EXTRACT_ODB=$(CURDIR)/$(1) EXTRACT_SLOW_SPEF=$(CURDIR)/$(2)_slow.spef \
	  EXTRACT_FAST_SPEF=$(CURDIR)/$(2)_fast.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -exit flow/lib/extract_corners.tcl

top_eco = ECO_IN=$(CURDIR)/$(1) ECO_SLOW_SPEF=$(CURDIR)/$(2)_slow.spef \
	  ECO_FAST_SPEF=$(CURDIR)/$(2)_fast.spef ECO_OUT=$(CURDIR)/$(3) \
	  ECO_SDC=$(CURDIR)/constraints/harq.func.sdc ECO_SLOW_LIBS="$(SLOW_LIBS.harq)" \
	  ECO_FAST_LIBS="$(FAST_LIBS.harq)" HARQ_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES.harq) \
	  LANE_VIEWS=$(CURDIR)/build/harq_lane/views openroad -no_init -exit flow/harq/$(4).tcl > build/harq/$(4).log 2>&1 || \
	  { tail -20 build/harq/$(4).log; exit 1; }

build/harq/eco.odb: build/harq/eco.sha
	$(call top_extract,build/harq/routed.odb,build/harq/routed) > build/harq/extract.log 2>&1
	$(call top_eco,build/harq/routed.odb,build/harq/routed,build/harq/eco_repair.odb,eco)
	$(call top_extract,build/harq/eco_repair.odb,build/harq/eco_repair) >> build/harq/extract.log 2>&1
	$(call top_eco,build/harq/eco_repair.odb,build/harq/eco_repair,$@,eco_sizing)
	grep -E "FLW-955[01]" build/harq/eco_sizing.log
	$(call top_extract,$@,build/harq/eco) >> build/harq/extract.log 2>&1
	$(call top_timing,$@,eco,$(CURDIR)/build/harq/eco_CORNER.spef)
	@echo "router violations after the repair: $$(grep -c 'violation type' build/harq/eco_drc.rpt || true)"

# The last violations are fixed by sizing alone in functional mode, on the
# ECO's routed database and its third extraction.
build/harq/fix.odb: build/harq/fix.sha
	ECO_IN=$(CURDIR)/build/harq/eco.odb ECO_SLOW_SPEF=$(CURDIR)/build/harq/eco_slow.spef \
	  ECO_FAST_SPEF=$(CURDIR)/build/harq/eco_fast.spef ECO_OUT=$(CURDIR)/$@ \
	  ECO_SDC=$(CURDIR)/flow/harq/eco_fix.sdc ECO_SLOW_LIBS="$(SLOW_LIBS.harq)" \
	  ECO_FAST_LIBS="$(FAST_LIBS.harq)" HARQ_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES.harq) \
	  LANE_VIEWS=$(CURDIR)/build/harq_lane/views openroad -no_init -exit flow/harq/eco_sizing.tcl > build/harq/fix.log 2>&1 || \
	  { tail -20 build/harq/fix.log; exit 1; }
	grep -E "FLW-955[01]" build/harq/fix.log
	$(call top_extract,$@,build/harq/fix) >> build/harq/extract.log 2>&1
	$(call top_timing,$@,fix,$(CURDIR)/build/harq/fix_CORNER.spef)
	@echo "router violations after the fix: $$(grep -c 'violation type' build/harq/fix_drc.rpt || true)"

# The H-tree's special nets become signal wiring, shape for shape, so that
# extraction gives the tree its resistance and capacitance.
build/harq/final.odb build/harq/final.gds build/harq/final.spef &: build/harq/final.sha
	mkdir -p $(TOP_REPORTS)
	WIRES_IN=$(CURDIR)/build/harq/fix.odb WIRES_OUT=$(CURDIR)/$(TOP_RESULTS)/5_route.odb \
	  WIRES_REPORT=$(CURDIR)/$(TOP_REPORTS)/htree_wires.rpt openroad -no_init -exit flow/harq/htree_wires.tcl
	$(call orfs,harq) do-finish do-gds ADDITIONAL_GDS=$(CURDIR)/build/harq_lane/final.gds
	cp $(TOP_RESULTS)/6_final.odb build/harq/final.odb
	cp $(TOP_RESULTS)/6_final.spef build/harq/final.spef
	cp $(TOP_RESULTS)/6_final.gds build/harq/final.gds
	$(call top_extract,build/harq/final.odb,build/harq/final) >> build/harq/extract.log 2>&1

# Routed timing and clock taps with the flow's extraction
.PHONY: top_reports
top_reports: build/harq/final.odb
	$(call top_timing,build/harq/final.odb,routed,$(CURDIR)/build/harq/final_CORNER.spef)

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
# several corners loaded, every view takes the slow clock-to-output. The
# views and the clock report leave out the SDC's driving cell, which would
# add its delay (0.17 ns at the slow corner) to every arc and arrival.
$(LANE_VIEWS) &: build/harq_lane/views.sha
	mkdir -p build/harq_lane/views
	for corner in slow fast typ; do \
	  case $$corner in \
	    slow) libs="$(SLOW_LIBS.harq_lane)" ;; \
	    fast) libs="$(FAST_LIBS.harq_lane)" ;; \
	    typ)  libs="$(TYP_LIBS.harq_lane)" ;; \
	  esac; \
	  VIEW_WITHOUT_DRIVER=1 VIEW_ODB=$(CURDIR)/$(LANE_VIEW_ODB) VIEW_SPEF="$(addprefix $(CURDIR)/,$(LANE_VIEW_SPEF))" \
	    VIEW_SDC=$(CURDIR)/constraints/harq_lane.func.sdc VIEW_LIBS="$$libs" VIEW_CORNER=$$corner \
	    VIEW_DIR=$(CURDIR)/build/harq_lane/views PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_init -exit flow/lib/views.tcl || exit 1; \
	done
	VIEW_WITHOUT_DRIVER=1 TIMING_ODB=$(CURDIR)/$(LANE_VIEW_ODB) TIMING_SPEF="$(addprefix $(CURDIR)/,$(LANE_VIEW_SPEF))" \
	  TIMING_SDC=$(CURDIR)/constraints/harq_lane.func.sdc TIMING_LIBS="$(SLOW_LIBS.harq_lane)" \
	  SPREAD_REPORT=$(CURDIR)/build/harq_lane/views/harq_lane_clock.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -exit flow/lib/sink_spread.tcl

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

# The workload run holds its segments to these throughput model figures.
tests/cases/throughput.hex: model/throughput.py model/harq_model.py
	python3 model/throughput.py --workload $@

bench: tests/cases/throughput.hex
	signoff run signoff/harq.toml --only design,bench --out build/signoff/bench

# CI stops at placement: the top is synthesised against views of the placed
# lane, so a clean checkout never routes.
ci:
	signoff run signoff/harq_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lane
	signoff run signoff/harq.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_harq
	$(MAKE) --no-print-directory build/harq_lane/placed.odb
	signoff run signoff/harq_lane.toml --early build/harq_lane/placed.odb --out build/signoff/ci_lane_early
	$(MAKE) --no-print-directory check_floorplan
	$(MAKE) --no-print-directory LANE_VIEW_STAGE=placed build/harq/synth.v
	signoff run signoff/harq.toml --early build/harq/synth.v --out build/signoff/ci_harq_early

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each level's layout, netlists, parasitics and modes under build/handoff/,
# with the lane's abstract and timing views that the top reads. Those text
# views are committed under views/harq_lane/, and sign-off holds them equal
# to the ones built here. The manifest names the commit they came from.
HANDOFF_DIR  := build/handoff
HANDOFF_LANE := $(HANDOFF_DIR)/harq_lane/harq_lane.lef \
                $(foreach corner,slow typ fast,$(HANDOFF_DIR)/harq_lane/harq_lane_$(corner).lib)

INPUTS.handoff.harq_lane = build/harq_lane/final.odb build/harq_lane/final.gds flow/lib/handoff.tcl \
                           $(LANE_SDC) constraints/harq_lane.shift.sdc $(LANE_VIEWS)
INPUTS.handoff.harq      = build/harq/final.odb build/harq/final.gds flow/lib/handoff.tcl flow/lib/views.tcl \
                           constraints/harq.func.sdc constraints/harq.shift.sdc $(LANE_VIEWS)

build/handoff/harq_lane.sha: build/harq_lane/final.odb $(LANE_VIEWS)
build/handoff/harq.sha: build/harq/final.odb

.PHONY: handoff handoff_lane
handoff_lane: $(HANDOFF_DIR)/harq_lane.done
handoff: $(HANDOFF_DIR)/harq_lane.done $(HANDOFF_DIR)/harq.done
	scripts/handoff_manifest.sh $(HANDOFF_DIR) > $(HANDOFF_DIR)/manifest.txt
	@cat $(HANDOFF_DIR)/manifest.txt

$(HANDOFF_DIR)/%.done: $(HANDOFF_DIR)/%.sha
	rm -rf $(HANDOFF_DIR)/$* $@
	HANDOFF_ODB=$(CURDIR)/build/$*/final.odb HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR)/$* PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -exit flow/lib/handoff.tcl > $(HANDOFF_DIR)/$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$*.log; exit 1; }
	cp build/$*/final.gds $(HANDOFF_DIR)/$*/$*.gds
	for mode in func shift; do cp constraints/$*.$$mode.sdc $(HANDOFF_DIR)/$*/; done
	if [ $* = harq_lane ]; then cp constraints/harq_lane.budgets.sdc $(HANDOFF_DIR)/harq_lane/; fi
	if [ $* = harq_lane ]; then \
	  { echo "# Generated by flow/lib/views.tcl (write_abstract_lef) from the final lane; copied by make handoff."; \
	    cat build/harq_lane/views/harq_lane.lef; } > $(HANDOFF_DIR)/harq_lane/harq_lane.lef; \
	  for corner in slow typ fast; do \
	    { echo "/* Generated by flow/lib/views.tcl (write_timing_model) from the final lane at the $$corner corner; copied by make handoff. */"; \
	      cat build/harq_lane/views/harq_lane_$$corner.lib; } > $(HANDOFF_DIR)/harq_lane/harq_lane_$$corner.lib; \
	  done; \
	fi
	if [ $* = harq ]; then \
	  mkdir -p $(HANDOFF_DIR)/harq.views; \
	  for corner in slow typ fast; do \
	    case $$corner in \
	      slow) libs="$(SLOW_LIBS.harq)" ;; \
	      fast) libs="$(FAST_LIBS.harq)" ;; \
	      typ)  libs="$(TYP_LIBS.harq)" ;; \
	    esac; \
	    VIEW_WITHOUT_DRIVER=1 VIEW_ODB=$(CURDIR)/build/harq/final.odb VIEW_SPEF=$(CURDIR)/$(HANDOFF_DIR)/harq/harq_$$corner.spef \
	      VIEW_SDC=$(CURDIR)/constraints/harq.func.sdc VIEW_LIBS="$$libs" VIEW_CORNER=$$corner \
	      VIEW_DIR=$(CURDIR)/$(HANDOFF_DIR)/harq.views PLATFORM_DIR=$(PLATFORM_DIR) \
	      openroad -no_init -exit flow/lib/views.tcl >> $(HANDOFF_DIR)/harq.log 2>&1 || { tail -20 $(HANDOFF_DIR)/harq.log; exit 1; }; \
	    { echo "/* Generated by flow/lib/views.tcl (write_timing_model) from the final top at the $$corner corner; copied by make handoff. */"; \
	      cat $(HANDOFF_DIR)/harq.views/harq_$$corner.lib; } > $(HANDOFF_DIR)/harq/harq_$$corner.lib; \
	  done; \
	  { echo "# Generated by flow/lib/views.tcl (write_abstract_lef) from the final top; copied by make handoff."; \
	    cat $(HANDOFF_DIR)/harq.views/harq.lef; } > $(HANDOFF_DIR)/harq/harq.lef; \
	  rm -rf $(HANDOFF_DIR)/harq.views; \
	fi
	tail -1 $(HANDOFF_DIR)/$*.log
	touch $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level from a clean checkout to GDS, the sign-off runs, then the
# project's own checks; a failing level still lets the others run. The
# lane's run, which the top's reads, goes first: with make -j2 it runs
# while the top is built.
# SIGNOFF_FLAGS=--record writes both runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff_lane
signoff_lane: build/harq_lane/final.gds
	mkdir -p build/signoff
	$(MAKE) --no-print-directory lane_reports
	signoff run signoff/harq_lane.toml $(SIGNOFF_FLAGS) --out build/signoff/harq_lane; echo $$? > build/signoff/harq_lane.status

signoff: signoff_lane build/harq/final.gds
	$(MAKE) --no-print-directory top_reports handoff
	status=$$(cat build/signoff/harq_lane.status); \
	signoff run signoff/harq.toml $(SIGNOFF_FLAGS) --out build/signoff/harq || status=1; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	exit $$status

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
-include scripts/checks.mk

# ----------------------------------------------------------------------------
# Reports from the final databases and the sign-off runs
# ----------------------------------------------------------------------------
# doc/clock.rst, doc/timing.rst and the hand-off notes' tables; the runs they
# name are given as TOP_RUN_NAME, TOP_SIGNOFF_RUN_NAME, LANE_RUN_NAME and
# LANE_SIGNOFF_RUN_NAME. outline_study writes the lane outline record's
# figures.
-include scripts/clock_report.mk
-include scripts/timing_report.mk
-include scripts/handoff_tables.mk
-include scripts/outline_study.mk

.PHONY: reports
reports: clock_report clock_breakdown timing_report handoff_tables

# ----------------------------------------------------------------------------
# Lane port budgets
# ----------------------------------------------------------------------------
# port_budgets writes the lane's budget constraints, the budget entries of
# its sign-off configuration and the budget tables from the committed flat
# figures. port_budgets_flat takes those figures once from a timing report.
.PHONY: port_budgets port_budgets_flat
port_budgets:
	python3 scripts/port_budgets.py

PORT_BUDGETS_SOURCE ?= the timing report of $(TOP_RUN_NAME)/$(TOP_SIGNOFF_RUN_NAME) and $(LANE_RUN_NAME)/$(LANE_SIGNOFF_RUN_NAME)
port_budgets_flat:
	python3 scripts/port_budgets.py --flat $(TIMING_REPORT_DIR)/lane_budgets.csv --source "$(PORT_BUDGETS_SOURCE)"
