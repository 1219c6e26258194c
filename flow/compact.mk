# COMPACT DERIVATIVE: RELEASE 2.0
# Release 1.1's function (the patched copy that ECO 1 builds) synthesized
# from scratch and laid out by the block's own stage scripts in a smaller
# outline, whose floorplan, pins and spans come from flow/compact.tcl. Each
# target runs the block's target of the same name on the derivative's folder.
COMPACT_DIR ?= build/compact
COMPACT_SETTINGS := flow/compact.tcl
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(COMPACT_DIR) SYNTH_DIR=$(COMPACT_DIR)/synth \
	RTL_SOURCES="$(ECO_RTL_SOURCES)" FLOW_VARIANT_SETTINGS=$(COMPACT_SETTINGS)

COMPACT_TARGETS := synth floorplan global-place place cts global-route route final equiv flow-ci \
	stage-paths congestion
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
runs/compact_placed.png: $(COMPACT_DIR)/detail_place.odb flow/picture.tcl
	$(call picture_run,$@,$(COMPACT_DIR),picture,PICTURE_DEF=$(COMPACT_DIR)/placed.def)

runs/compact_routed.png runs/compact_congestion.png &: $(COMPACT_DIR)/final.gds flow/routed_picture.tcl
	$(call picture_run,runs/compact_routed.png,$(COMPACT_DIR),routed_picture,PICTURE_DEF=$(COMPACT_DIR)/final.def \
	  CONGESTION_PICTURE=runs/compact_congestion.png CONGESTION_REPORT=$(COMPACT_DIR)/reports/picture/congestion.rpt)

# HAND-OFF VIEWS
# HANDOFF_RELEASE=2.0 writes the derivative's views.
ifeq ($(HANDOFF_RELEASE),2.0)
handoff: FLOW_DIR := $(COMPACT_DIR)
endif

.PHONY: handoff-2.0
handoff-2.0:
	$(MAKE) handoff HANDOFF_RELEASE=2.0 HANDOFF_DIR=build/handoff-2.0
