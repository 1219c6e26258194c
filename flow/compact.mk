# COMPACT DERIVATIVE: RELEASE 2.0
# Release 1.1's function (the patched copy that ECO 1 builds) synthesized
# from scratch and laid out by the block's own stage scripts in a smaller
# outline, whose floorplan, pins and spans come from flow/compact.tcl. Each
# target runs the block's target of the same name on the derivative's folder.
COMPACT_DIR ?= build/compact
COMPACT_SETTINGS := flow/compact.tcl
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(COMPACT_DIR) SYNTH_DIR=$(COMPACT_DIR)/synth \
	RTL_SOURCES="$(ECO_RTL_SOURCES)" FLOW_VARIANT_SETTINGS=$(COMPACT_SETTINGS)

COMPACT_TARGETS := synth floorplan global-place place cts global-route route final equiv flow-ci
.PHONY: $(addprefix compact-,$(COMPACT_TARGETS))
$(addprefix compact-,$(COMPACT_TARGETS)): compact-%: eco-src
	$(COMPACT_MAKE) $*

# PROJECT CHECKS ON THE DERIVATIVE
# Four-state reset, scan shift, clock skew and the floorplan targets with the
# derivative's own utilization, each in a folder of its own.
COMPACT_CHECK_DIR := build/checks/compact
COMPACT_UTILIZATION_PCT ?= 68.4
COMPACT_DIE_AREA_UM2 := 2178946

.PHONY: compact-checks
compact-checks: eco-src
	$(MAKE) -k check-xprop check-scan check-skew check-floorplan CHECK_DIR=$(COMPACT_CHECK_DIR) \
	  RTL_SOURCES="$(ECO_RTL_SOURCES)" XPROP_NETLIST=$(COMPACT_DIR)/final.v \
	  SCAN_NETLIST=$(COMPACT_DIR)/final.v SCAN_REPORT=$(COMPACT_DIR)/reports/scan_stitch/scan_chains.rpt \
	  SKEW_DEF=$(COMPACT_DIR)/final.def FLOORPLAN_DEF=$(COMPACT_DIR)/final.def \
	  FLOORPLAN_FLAGS="--variant-settings $(COMPACT_SETTINGS) --utilization $(COMPACT_UTILIZATION_PCT) --max-die-area $(COMPACT_DIE_AREA_UM2)"

# PICTURES
runs/compact_routed.png: $(COMPACT_DIR)/final.gds flow/routed_picture.tcl
	@mkdir -p $(COMPACT_DIR)/reports/picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(COMPACT_DIR)/final.def PICTURE=$@ \
	  CONGESTION_PICTURE=runs/compact_congestion.png CONGESTION_REPORT=$(COMPACT_DIR)/reports/picture/congestion.rpt \
	  $(OPENROAD) -no_init -no_splash -exit flow/routed_picture.tcl

# STALL AND BROADCAST PATHS
# The worst setup paths from the stall enables' registers, the row copies
# and the parameter set, read on a stage's database (global_route by default).
PATHS_STAGE ?= global_route

.PHONY: compact-paths
compact-paths:
	@mkdir -p $(COMPACT_DIR)/reports/paths_$(PATHS_STAGE)
	FLOW_INPUT=$(COMPACT_DIR)/$(PATHS_STAGE).odb FLOW_REPORTS=$(COMPACT_DIR)/reports/paths_$(PATHS_STAGE) \
	  PATHS_CLOCK_TREE=$(if $(filter cts global_route route finish,$(PATHS_STAGE)),1,0) \
	  $(call STAGE_RUN,paths_$(PATHS_STAGE),flow/stage_paths.tcl,$(COMPACT_DIR)/logs)
	@cat $(COMPACT_DIR)/reports/paths_$(PATHS_STAGE)/paths.rpt

# HAND-OFF VIEWS
# From release 2.0 the views are the derivative's.
ifeq ($(HANDOFF_RELEASE),)
handoff: FLOW_DIR := $(COMPACT_DIR)
endif

# CONGESTION
# Global route of the clock tree's database, layer by layer, with the
# overflow and the tightest area.
.PHONY: compact-congestion
compact-congestion:
	@mkdir -p $(COMPACT_DIR)/reports/congestion
	FLOW_INPUT=$(COMPACT_DIR)/cts.odb FLOW_REPORTS=$(COMPACT_DIR)/reports/congestion PATHS_CLOCK_TREE=1 \
	  $(call STAGE_RUN,congestion,flow/congestion.tcl,$(COMPACT_DIR)/logs)
	@sed -n '/Final congestion report/,/Total wirelength/p' $(COMPACT_DIR)/logs/congestion.log \
	  | tee $(COMPACT_DIR)/reports/congestion/congestion.rpt
	@grep -q 'Total wirelength' $(COMPACT_DIR)/reports/congestion/congestion.rpt

runs/compact_placed.png: $(COMPACT_DIR)/detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(COMPACT_DIR)/placed.def PICTURE=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl
