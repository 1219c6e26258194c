# WIDE DERIVATIVE: RELEASE 4.0
# Release 3.0's function for lines of up to 4,094 pixels on 1024 x 64 SRAMs.
# Release 3.0's patches and then the derivative's own are applied to a copy,
# which is synthesized from scratch and laid out by the block's stage scripts
# with the derivative's constraints and settings.
WIDE_DIR ?= build/wide
WIDE_SRC := $(WIDE_DIR)/src
WIDE_DESIGN := wide/design.json
# The derivative's port mends, the same as release 3.0's, come after its own patches.
WIDE_PATCHES := $(FAST_RELEASE_PATCHES) wide/rtl.patch wide/model.patch wide/tb.patch \
	wide/mend_rtl.patch wide/mend_tb.patch
WIDE_RTL_SOURCES := $(addprefix $(WIDE_SRC)/,$(subst sram_1024x32,sram_1024x64,$(RTL_SOURCES)))
WIDE_SDC := constraints/nr3d_wide_func.sdc
WIDE_SETTINGS := flow/wide.tcl
WIDE_SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
WIDE_CASES_DIR := tests/cases/wide
WIDE_CASES := $(addprefix $(WIDE_CASES_DIR)/,cases.svh cases.hex pixels.hex)

# PATCHED COPY
$(WIDE_SRC)/patched.sum: $(ECO_COPIED) $(WIDE_PATCHES) FORCE
	$(call content_stamp,$(WIDE_PATCHES))

$(WIDE_SRC)/stamp: $(WIDE_SRC)/patched.sum
	$(call patched_copy,$(WIDE_SRC),$(WIDE_PATCHES))

$(WIDE_RTL_SOURCES): $(WIDE_SRC)/stamp

.PHONY: wide-src wide-model-test wide-cases
wide-src: $(WIDE_SRC)/stamp

wide-model-test: $(WIDE_SRC)/stamp
	cd $(WIDE_SRC) && python3 -m pytest model -q

# The derivative's cases come from the patched model and generator in the
# copy, and are committed in their own folder.
wide-cases: $(WIDE_SRC)/stamp
	cd $(WIDE_SRC) && python3 tests/cases/generate.py --wide --out $(CURDIR)/$(WIDE_CASES_DIR)

# BENCH ON THE PATCHED COPY
WIDE_BENCH_DIR := $(WIDE_DIR)/tb
WIDE_KIT_MODELS := $(subst RM_IHPSG13_1P_1024x32_c2_bm_bist,$(WIDE_SRAM),$(BENCH_KIT_MODELS))

$(WIDE_BENCH_DIR)/bench.f: $(WIDE_SRC)/stamp wide/wide.mk
	@mkdir -p $(WIDE_BENCH_DIR)
	printf '%s\n' +define+FUNCTIONAL +incdir+$(WIDE_CASES_DIR) $(WIDE_RTL_SOURCES) $(WIDE_KIT_MODELS) \
	  $(WIDE_SRC)/tb/nr3d_tb.sv > $@

$(WIDE_BENCH_DIR)/obj/bench: $(WIDE_BENCH_DIR)/bench.f $(WIDE_CASES)
	$(call BENCH_BUILD,$<,$(WIDE_BENCH_DIR)/obj,$(WIDE_BENCH_DIR)/build.log)

.PHONY: wide-bench wide-bench-sim
wide-bench: $(WIDE_BENCH_DIR)/obj/bench
	@mkdir -p $(WIDE_BENCH_DIR)/compiled
	BENCH_DESIGN=$(WIDE_DESIGN) tb/run_bench.sh $(WIDE_BENCH_DIR)/compiled $(BENCH_JOBS) $(WIDE_BENCH_DIR)/obj/bench

wide-bench-sim: $(WIDE_BENCH_DIR)/bench.f
	@mkdir -p $(WIDE_BENCH_DIR)/sim
	BENCH_DESIGN=$(WIDE_DESIGN) tb/run_bench.sh $(WIDE_BENCH_DIR)/sim $(BENCH_JOBS) \
	  $(call BENCH_SIM,$(WIDE_BENCH_DIR)/bench.f,$(BENCH_TOP),1)

# LAYOUT
# Each target runs the block's target of the same name on the derivative's
# folder with its constraints, settings and SRAM views.
WIDE_KIT_SRAM := $(KIT_DIR)/sg13g2_sram
WIDE_SRAM_LEF := $(WIDE_KIT_SRAM)/lef/$(WIDE_SRAM).lef
WIDE_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(WIDE_DIR) SYNTH_DIR=$(WIDE_DIR)/synth \
	RTL_SOURCES="$(WIDE_RTL_SOURCES)" FLOW_SDC=$(WIDE_SDC) FLOW_VARIANT_SETTINGS=$(WIDE_SETTINGS) \
	SRAM_LEF=$(WIDE_KIT_SRAM)/lef/$(WIDE_SRAM).lef SRAM_GDS=$(WIDE_KIT_SRAM)/gds/$(WIDE_SRAM).gds \
	SRAM_SLOW_LIB=$(WIDE_KIT_SRAM)/lib/$(WIDE_SRAM)_slow_1p08V_125C.lib \
	SRAM_FAST_LIB=$(WIDE_KIT_SRAM)/lib/$(WIDE_SRAM)_fast_1p32V_m55C.lib

WIDE_TARGETS := synth floorplan global-place place cts global-route route final equiv flow-ci \
	stage-paths congestion unit-paths
.PHONY: $(addprefix wide-,$(WIDE_TARGETS))
$(addprefix wide-,$(WIDE_TARGETS)): wide-%: wide-src
	$(WIDE_MAKE) $*

# PROJECT CHECKS ON THE DERIVATIVE
# Four-state reset, scan shift, clock skew with the derivative's constraints,
# and the floorplan targets with its outline, utilization and SRAM.
WIDE_CHECK_DIR := build/checks/wide
WIDE_SKEW_SDC_DIR := $(WIDE_CHECK_DIR)/constraints
WIDE_UTILIZATION_PCT ?= 54
WIDE_DIE_AREA_UM2 := 4194079

$(WIDE_SKEW_SDC_DIR)/nr3d_func.sdc: $(WIDE_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(WIDE_SKEW_SDC_DIR)/nr3d_shift.sdc: constraints/nr3d_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

.PHONY: wide-checks
wide-checks: wide-src $(WIDE_SKEW_SDC_DIR)/nr3d_func.sdc $(WIDE_SKEW_SDC_DIR)/nr3d_shift.sdc
	$(MAKE) -k check-xprop check-scan check-skew check-floorplan CHECK_DIR=$(WIDE_CHECK_DIR) CHECK_SRAM=$(WIDE_SRAM) \
	  CHECK_DEFINES=+define+BIST_64 \
	  SRAM_LEF=$(WIDE_KIT_SRAM)/lef/$(WIDE_SRAM).lef \
	  RTL_SOURCES="$(WIDE_RTL_SOURCES)" XPROP_NETLIST=$(WIDE_DIR)/final.v \
	  SCAN_NETLIST=$(WIDE_DIR)/final.v SCAN_REPORT=$(WIDE_DIR)/reports/scan_stitch/scan_chains.rpt \
	  SKEW_DEF=$(WIDE_DIR)/final.def SKEW_SDC_DIR=$(WIDE_SKEW_SDC_DIR) FLOORPLAN_DEF=$(WIDE_DIR)/final.def \
	  FLOORPLAN_FLAGS="--variant-settings $(WIDE_SETTINGS) --utilization $(WIDE_UTILIZATION_PCT) --max-die-area $(WIDE_DIE_AREA_UM2) \
	    --sram-master $(WIDE_SRAM)"

# PICTURES
runs/wide_placed.png: $(WIDE_DIR)/detail_place.odb flow/picture.tcl
	$(call picture_run,$@,$(WIDE_DIR),picture,PICTURE_DEF=$(WIDE_DIR)/placed.def SRAM_LEF=$(WIDE_SRAM_LEF))

runs/wide_routed.png runs/wide_congestion.png &: $(WIDE_DIR)/final.gds flow/routed_picture.tcl
	$(call picture_run,runs/wide_routed.png,$(WIDE_DIR),routed_picture,PICTURE_DEF=$(WIDE_DIR)/final.def \
	  CONGESTION_PICTURE=runs/wide_congestion.png CONGESTION_REPORT=$(WIDE_DIR)/reports/picture/congestion.rpt \
	  SRAM_LEF=$(WIDE_SRAM_LEF))

# HAND-OFF VIEWS
# From release 4.0 make handoff writes the wide derivative's views, with its
# own constraints and SRAM views. HANDOFF_RELEASE and the targets of the
# earlier releases write theirs.
ifeq ($(HANDOFF_RELEASE),)
handoff: FLOW_DIR := $(WIDE_DIR)
handoff: FLOW_SDC := $(WIDE_SDC)
handoff: SRAM_LEF := $(WIDE_KIT_SRAM)/lef/$(WIDE_SRAM).lef
handoff: SRAM_SLOW_LIB := $(WIDE_KIT_SRAM)/lib/$(WIDE_SRAM)_slow_1p08V_125C.lib
handoff: SRAM_FAST_LIB := $(WIDE_KIT_SRAM)/lib/$(WIDE_SRAM)_fast_1p32V_m55C.lib
endif
