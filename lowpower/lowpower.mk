# LOW-POWER DERIVATIVE: RELEASE 2.1
# Release 2.0's function with the rotating row store and the other power
# changes. Release 1.1's patches and then lowpower/rtl.patch are applied to a
# copy, which is synthesized from scratch and laid out by the block's stage
# scripts with release 2.0's floorplan settings and a spare-cell set.
LOWPOWER_DIR ?= build/lowpower
LOWPOWER_SRC := $(LOWPOWER_DIR)/src
LOWPOWER_DESIGN := lowpower/design.json
LOWPOWER_PATCHES := $(ECO_PATCHES) lowpower/rtl.patch
LOWPOWER_RTL_SOURCES := $(addprefix $(LOWPOWER_SRC)/,$(RTL_SOURCES))
LOWPOWER_SETTINGS := flow/lowpower.tcl

# PATCHED COPY
$(LOWPOWER_SRC)/patched.sum: $(ECO_COPIED) $(LOWPOWER_PATCHES) FORCE
	$(call content_stamp,$(LOWPOWER_PATCHES))

$(LOWPOWER_SRC)/stamp: $(LOWPOWER_SRC)/patched.sum
	$(call patched_copy,$(LOWPOWER_SRC),$(LOWPOWER_PATCHES))

$(LOWPOWER_RTL_SOURCES): $(LOWPOWER_SRC)/stamp

.PHONY: lowpower-src
lowpower-src: $(LOWPOWER_SRC)/stamp

# BENCH ON THE PATCHED COPY
LOWPOWER_BENCH_DIR := $(LOWPOWER_DIR)/tb

$(LOWPOWER_BENCH_DIR)/bench.f: $(LOWPOWER_SRC)/stamp lowpower/lowpower.mk
	@mkdir -p $(LOWPOWER_BENCH_DIR)
	printf '%s\n' +define+FUNCTIONAL +incdir+$(LOWPOWER_SRC)/tests/cases $(LOWPOWER_RTL_SOURCES) $(BENCH_KIT_MODELS) \
	  $(LOWPOWER_SRC)/tb/nr3d_tb.sv > $@

$(LOWPOWER_BENCH_DIR)/obj/bench: $(LOWPOWER_BENCH_DIR)/bench.f
	$(call BENCH_BUILD,$<,$(LOWPOWER_BENCH_DIR)/obj,$(LOWPOWER_BENCH_DIR)/build.log)

.PHONY: lowpower-bench lowpower-bench-sim
lowpower-bench: $(LOWPOWER_BENCH_DIR)/obj/bench
	@mkdir -p $(LOWPOWER_BENCH_DIR)/compiled
	BENCH_DESIGN=$(LOWPOWER_DESIGN) tb/run_bench.sh $(LOWPOWER_BENCH_DIR)/compiled $(BENCH_JOBS) \
	  $(LOWPOWER_BENCH_DIR)/obj/bench

lowpower-bench-sim: $(LOWPOWER_BENCH_DIR)/bench.f
	@mkdir -p $(LOWPOWER_BENCH_DIR)/sim
	BENCH_DESIGN=$(LOWPOWER_DESIGN) tb/run_bench.sh $(LOWPOWER_BENCH_DIR)/sim $(BENCH_JOBS) \
	  $(call BENCH_SIM,$(LOWPOWER_BENCH_DIR)/bench.f,$(BENCH_TOP),1)

# LAYOUT
# Each target runs the block's target of the same name on the derivative's
# folder, as the compact derivative's do.
LOWPOWER_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(LOWPOWER_DIR) SYNTH_DIR=$(LOWPOWER_DIR)/synth \
	RTL_SOURCES="$(LOWPOWER_RTL_SOURCES)" FLOW_VARIANT_SETTINGS=$(LOWPOWER_SETTINGS) \
	FLOW_VARIANT_INPUTS="$(COMPACT_SETTINGS) $(LOWPOWER_PIN_SOURCE)"

# The pins come from release 2.0's placed layout, so every stage from the
# floorplan on needs it built first.
LOWPOWER_PIN_SOURCE := $(COMPACT_DIR)/placed.def
LOWPOWER_TARGETS := floorplan global-place place cts global-route route final equiv flow-ci \
	stage-paths congestion
.PHONY: lowpower-synth $(addprefix lowpower-,$(LOWPOWER_TARGETS))
lowpower-synth: lowpower-src
	$(LOWPOWER_MAKE) synth

$(addprefix lowpower-,$(LOWPOWER_TARGETS)): lowpower-%: lowpower-src compact-place
	$(LOWPOWER_MAKE) $*

# PROJECT CHECKS ON THE DERIVATIVE
# Four-state reset, scan shift, clock skew and the floorplan targets with
# release 2.0's outline and the derivative's own utilization.
LOWPOWER_CHECK_DIR := build/checks/lowpower
LOWPOWER_UTILIZATION_PCT ?= 68.4

.PHONY: lowpower-checks
lowpower-checks: lowpower-src
	$(MAKE) -k check-xprop check-scan check-skew check-floorplan CHECK_DIR=$(LOWPOWER_CHECK_DIR) \
	  RTL_SOURCES="$(LOWPOWER_RTL_SOURCES)" XPROP_NETLIST=$(LOWPOWER_DIR)/final.v \
	  SCAN_NETLIST=$(LOWPOWER_DIR)/final.v SCAN_REPORT=$(LOWPOWER_DIR)/reports/scan_stitch/scan_chains.rpt \
	  SKEW_DEF=$(LOWPOWER_DIR)/final.def FLOORPLAN_DEF=$(LOWPOWER_DIR)/final.def \
	  FLOORPLAN_FLAGS="--variant-settings $(COMPACT_SETTINGS) --utilization $(LOWPOWER_UTILIZATION_PCT) --max-die-area $(COMPACT_DIE_AREA_UM2)"

# PICTURES
runs/lowpower_placed.png: $(LOWPOWER_DIR)/detail_place.odb flow/picture.tcl
	$(call picture_run,$@,$(LOWPOWER_DIR),picture,PICTURE_DEF=$(LOWPOWER_DIR)/placed.def)

runs/lowpower_routed.png runs/lowpower_congestion.png &: $(LOWPOWER_DIR)/final.gds flow/routed_picture.tcl
	$(call picture_run,runs/lowpower_routed.png,$(LOWPOWER_DIR),routed_picture,PICTURE_DEF=$(LOWPOWER_DIR)/final.def \
	  CONGESTION_PICTURE=runs/lowpower_congestion.png CONGESTION_REPORT=$(LOWPOWER_DIR)/reports/picture/congestion.rpt)

# HAND-OFF VIEWS
# HANDOFF_RELEASE=2.1 writes the derivative's views.
ifeq ($(HANDOFF_RELEASE),2.1)
handoff: FLOW_DIR := $(LOWPOWER_DIR)
endif
