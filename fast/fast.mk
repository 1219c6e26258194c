# FAST GRADE: RELEASE 3.0
# Release 2.2's function closed at a 135 MHz pixel clock in release 1.1's
# footprint. Release 2.2's patches and then the fast grade's own are applied
# to a copy, which is synthesized from scratch and laid out by the block's
# stage scripts with the grade's constraints and settings.
FAST_DIR ?= build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_DESIGN := fast/design.json
# The release's own patches, and after them the port mends: a frame that starts
# while previous-frame beats are discarded gives the previous frame up at the
# next dropped beat, and every BIST read loads bist_dout. The wide derivative
# builds on the release's own patches and carries its own mends.
FAST_RELEASE_PATCHES := $(ECO2_PATCHES) fast/rtl.patch fast/model.patch fast/tb.patch
FAST_PATCHES := $(FAST_RELEASE_PATCHES) fast/mend_rtl.patch fast/mend_tb.patch
FAST_RTL_SOURCES := $(addprefix $(FAST_SRC)/,$(RTL_SOURCES))
FAST_SDC := constraints/nr3d_fast_func.sdc
FAST_SETTINGS := flow/fast.tcl
# The pins come from release 1.1's routed layout, so every stage from the
# floorplan on needs it built first.
FAST_PIN_SOURCE := $(ECO_DIR)/final.def

# PATCHED COPY
$(FAST_SRC)/patched.sum: $(ECO_COPIED) $(FAST_PATCHES) FORCE
	$(call content_stamp,$(FAST_PATCHES))

$(FAST_SRC)/stamp: $(FAST_SRC)/patched.sum
	$(call patched_copy,$(FAST_SRC),$(FAST_PATCHES))

$(FAST_RTL_SOURCES): $(FAST_SRC)/stamp

.PHONY: fast-src fast-model-test
fast-src: $(FAST_SRC)/stamp

fast-model-test: $(FAST_SRC)/stamp
	cd $(FAST_SRC) && python3 -m pytest model -q

# BENCH ON THE PATCHED COPY
FAST_BENCH_DIR := $(FAST_DIR)/tb

$(FAST_BENCH_DIR)/bench.f: $(FAST_SRC)/stamp fast/fast.mk
	@mkdir -p $(FAST_BENCH_DIR)
	printf '%s\n' +define+FUNCTIONAL +incdir+$(FAST_SRC)/tests/cases $(FAST_RTL_SOURCES) $(BENCH_KIT_MODELS) \
	  $(FAST_SRC)/tb/nr3d_tb.sv > $@

$(FAST_BENCH_DIR)/obj/bench: $(FAST_BENCH_DIR)/bench.f
	$(call BENCH_BUILD,$<,$(FAST_BENCH_DIR)/obj,$(FAST_BENCH_DIR)/build.log)

.PHONY: fast-bench fast-bench-sim
fast-bench: $(FAST_BENCH_DIR)/obj/bench
	@mkdir -p $(FAST_BENCH_DIR)/compiled
	BENCH_DESIGN=$(FAST_DESIGN) tb/run_bench.sh $(FAST_BENCH_DIR)/compiled $(BENCH_JOBS) $(FAST_BENCH_DIR)/obj/bench

fast-bench-sim: $(FAST_BENCH_DIR)/bench.f
	@mkdir -p $(FAST_BENCH_DIR)/sim
	BENCH_DESIGN=$(FAST_DESIGN) tb/run_bench.sh $(FAST_BENCH_DIR)/sim $(BENCH_JOBS) \
	  $(call BENCH_SIM,$(FAST_BENCH_DIR)/bench.f,$(BENCH_TOP),1)

# LAYOUT
# Each target runs the block's target of the same name on the grade's folder
# with the grade's constraints and settings.
FAST_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(FAST_DIR) SYNTH_DIR=$(FAST_DIR)/synth \
	RTL_SOURCES="$(FAST_RTL_SOURCES)" FLOW_SDC=$(FAST_SDC) FLOW_VARIANT_SETTINGS=$(FAST_SETTINGS) \
	FLOW_VARIANT_INPUTS="$(FAST_PIN_SOURCE)"

FAST_TARGETS := floorplan global-place place cts global-route route final equiv flow-ci \
	stage-paths congestion unit-paths
.PHONY: fast-synth $(addprefix fast-,$(FAST_TARGETS))
fast-synth: fast-src
	$(FAST_MAKE) synth

$(addprefix fast-,$(FAST_TARGETS)): fast-%: fast-src eco-final
	$(FAST_MAKE) $*

# PROJECT CHECKS ON THE GRADE
# Four-state reset, scan shift, clock skew with the grade's constraints, and
# the floorplan targets with the grade's outline and utilization.
FAST_CHECK_DIR := build/checks/fast
FAST_SKEW_SDC_DIR := $(FAST_CHECK_DIR)/constraints
FAST_UTILIZATION_PCT ?= 54.2
FAST_DIE_AREA_UM2 := 2723683

$(FAST_SKEW_SDC_DIR)/nr3d_func.sdc: $(FAST_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(FAST_SKEW_SDC_DIR)/nr3d_shift.sdc: constraints/nr3d_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

.PHONY: fast-checks
fast-checks: fast-src $(FAST_SKEW_SDC_DIR)/nr3d_func.sdc $(FAST_SKEW_SDC_DIR)/nr3d_shift.sdc
	$(MAKE) -k check-xprop check-scan check-skew check-floorplan CHECK_DIR=$(FAST_CHECK_DIR) \
	  RTL_SOURCES="$(FAST_RTL_SOURCES)" XPROP_NETLIST=$(FAST_DIR)/final.v \
	  SCAN_NETLIST=$(FAST_DIR)/final.v SCAN_REPORT=$(FAST_DIR)/reports/scan_stitch/scan_chains.rpt \
	  SKEW_DEF=$(FAST_DIR)/final.def SKEW_SDC_DIR=$(FAST_SKEW_SDC_DIR) FLOORPLAN_DEF=$(FAST_DIR)/final.def \
	  FLOORPLAN_FLAGS="--variant-settings $(FAST_SETTINGS) --utilization $(FAST_UTILIZATION_PCT) --max-die-area $(FAST_DIE_AREA_UM2)"

# PICTURES
runs/fast_placed.png: $(FAST_DIR)/detail_place.odb flow/picture.tcl
	$(call picture_run,$@,$(FAST_DIR),picture,PICTURE_DEF=$(FAST_DIR)/placed.def)

runs/fast_routed.png runs/fast_congestion.png &: $(FAST_DIR)/final.gds flow/routed_picture.tcl
	$(call picture_run,runs/fast_routed.png,$(FAST_DIR),routed_picture,PICTURE_DEF=$(FAST_DIR)/final.def \
	  CONGESTION_PICTURE=runs/fast_congestion.png CONGESTION_REPORT=$(FAST_DIR)/reports/picture/congestion.rpt)

# HAND-OFF VIEWS
# HANDOFF_RELEASE=3.0 writes the fast grade's views, with its own functional
# constraints.
ifeq ($(HANDOFF_RELEASE),3.0)
handoff: FLOW_DIR := $(FAST_DIR)
handoff: FLOW_SDC := $(FAST_SDC)
endif

.PHONY: handoff-3.0
handoff-3.0:
	$(MAKE) handoff HANDOFF_RELEASE=3.0 HANDOFF_DIR=build/handoff-3.0

# TRIAL
# Release 2.2's function, unchanged, synthesized and placed at the new period
# in the grade's outline: the measurement that the plan rests on.
# Its constraints are the grade's without the two-cycle read, which release
# 2.2's RTL does not have.
FAST_TRIAL_DIR ?= build/fast-trial
FAST_TRIAL_SDC := $(FAST_TRIAL_DIR)/nr3d_func.sdc
FAST_TRIAL_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(FAST_TRIAL_DIR) SYNTH_DIR=$(FAST_TRIAL_DIR)/synth \
	RTL_SOURCES="$(ECO2_RTL_SOURCES)" FLOW_SDC=$(FAST_TRIAL_SDC) FLOW_VARIANT_SETTINGS=$(FAST_SETTINGS) \
	FLOW_VARIANT_INPUTS="$(FAST_PIN_SOURCE)"

$(FAST_TRIAL_SDC): $(FAST_SDC)
	@mkdir -p $(@D)
	sed '/^# SRAM READ IN TWO CYCLES/,/^$$/d' $< > $@
	@! grep -q multicycle $@ || { echo "$@ still holds the two-cycle read"; rm $@; exit 1; }

FAST_TRIAL_TARGETS := synth floorplan global-place place stage-paths
.PHONY: $(addprefix fast-trial-,$(FAST_TRIAL_TARGETS))
$(addprefix fast-trial-,$(FAST_TRIAL_TARGETS)): fast-trial-%: eco2-src eco-final $(FAST_TRIAL_SDC)
	$(FAST_TRIAL_MAKE) $*

# ENDPOINTS BY SLACK AND WORST PATH BY UNIT OF THE TRIAL
.PHONY: fast-trial-unit-paths
fast-trial-unit-paths: eco2-src eco-final $(FAST_TRIAL_SDC)
	$(FAST_TRIAL_MAKE) unit-paths
