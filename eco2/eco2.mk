# ECO 2: IDENTIFICATION REGISTER (RELEASE 2.2)
# Release 2.1 with a read-only identification register at 0x28. Release
# 2.1's RTL, patches and stage scripts stay as released. The function change
# is a set of patches applied after release 2.1's to a copy, which is
# synthesized only as sign-off's reference for the equivalence proof. The
# layout is a metal-only edit of release 2.1's routed database, built from
# its spare gates and new wires.
ECO2_DIR ?= build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_DESIGN := eco2/design.json
ECO2_PATCHES := $(LOWPOWER_PATCHES) eco2/rtl.patch eco2/model.patch eco2/tb.patch
ECO2_RTL_SOURCES := $(addprefix $(ECO2_SRC)/,$(RTL_SOURCES))

# PATCHED COPY
$(ECO2_SRC)/patched.sum: $(ECO_COPIED) $(ECO2_PATCHES) FORCE
	$(call content_stamp,$(ECO2_PATCHES))

$(ECO2_SRC)/stamp: $(ECO2_SRC)/patched.sum
	$(call patched_copy,$(ECO2_SRC),$(ECO2_PATCHES))

$(ECO2_RTL_SOURCES): $(ECO2_SRC)/stamp

.PHONY: eco2-src eco2-model-test
eco2-src: $(ECO2_SRC)/stamp

eco2-model-test: $(ECO2_SRC)/stamp
	cd $(ECO2_SRC) && python3 -m pytest model -q

# BENCH ON THE PATCHED COPY
ECO2_BENCH_DIR := $(ECO2_DIR)/tb

$(ECO2_BENCH_DIR)/bench.f: $(ECO2_SRC)/stamp eco2/eco2.mk
	@mkdir -p $(ECO2_BENCH_DIR)
	printf '%s\n' +define+FUNCTIONAL +incdir+$(ECO2_SRC)/tests/cases $(ECO2_RTL_SOURCES) $(BENCH_KIT_MODELS) \
	  $(ECO2_SRC)/tb/nr3d_tb.sv > $@

$(ECO2_BENCH_DIR)/obj/bench: $(ECO2_BENCH_DIR)/bench.f
	$(call BENCH_BUILD,$<,$(ECO2_BENCH_DIR)/obj,$(ECO2_BENCH_DIR)/build.log)

.PHONY: eco2-bench eco2-bench-sim
eco2-bench: $(ECO2_BENCH_DIR)/obj/bench
	@mkdir -p $(ECO2_BENCH_DIR)/compiled
	BENCH_DESIGN=$(ECO2_DESIGN) tb/run_bench.sh $(ECO2_BENCH_DIR)/compiled $(BENCH_JOBS) $(ECO2_BENCH_DIR)/obj/bench

eco2-bench-sim: $(ECO2_BENCH_DIR)/bench.f
	@mkdir -p $(ECO2_BENCH_DIR)/sim
	BENCH_DESIGN=$(ECO2_DESIGN) tb/run_bench.sh $(ECO2_BENCH_DIR)/sim $(BENCH_JOBS) \
	  $(call BENCH_SIM,$(ECO2_BENCH_DIR)/bench.f,$(BENCH_TOP),1)

# REFERENCE NETLIST
# Synthesis of the patched copy with release 2.1's settings gives sign-off
# the reference for its equivalence proof. The layout never uses it.
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth

$(ECO2_SYNTH_DIR)/inputs.sum: tools/synth.tcl $(ECO2_RTL_SOURCES) $(FLOW_SDC) FORCE
	$(call content_stamp,$(WINDOW_WIDTH) $(ECO2_RTL_SOURCES))

$(ECO2_SYNTH_DIR)/$(DESIGN).v: SYNTH_DIR := $(ECO2_SYNTH_DIR)
$(ECO2_SYNTH_DIR)/$(DESIGN).v: RTL_SOURCES := $(ECO2_RTL_SOURCES)
$(ECO2_SYNTH_DIR)/$(DESIGN).v: $(ECO2_SYNTH_DIR)/inputs.sum
	$(SYNTH_RECIPE)

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH_DIR)/$(DESIGN).v

# LAYOUT
# The stage edits release 2.1's routed database: it connects spare gates to
# the read path and reroutes the nets whose pins changed. The finishing stage
# and the GDS are the release's own scripts.
ECO2_START_DIR := $(LOWPOWER_DIR)

$(ECO2_DIR)/eco.sum: flow/eco2.tcl $(ECO_LAYER_HOOK) $(FLOW_COMMON) $(ECO2_START_DIR)/finish.odb FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(ECO2_DIR)/eco.odb: $(ECO2_DIR)/eco.sum
	@rm -rf $(ECO2_DIR)/reports/eco
	@mkdir -p $(ECO2_DIR)/logs $(ECO2_DIR)/reports/eco
	FLOW_INPUT=$(ECO2_START_DIR)/finish.odb FLOW_OUTPUT=$@ FLOW_REPORTS=$(ECO2_DIR)/reports/eco \
	  $(call STAGE_RUN,eco,flow/eco2.tcl,$(ECO2_DIR)/logs)

$(ECO2_DIR)/finish.sum: flow/finish.tcl $(FLOW_COMMON) $(ECO2_DIR)/eco.odb FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(ECO2_DIR)/finish.odb: $(ECO2_DIR)/finish.sum
	@rm -rf $(ECO2_DIR)/reports/finish
	@mkdir -p $(ECO2_DIR)/logs $(ECO2_DIR)/reports/finish
	FLOW_DIR=$(ECO2_DIR) FLOW_INPUT=$(ECO2_DIR)/eco.odb FLOW_OUTPUT=$@ FLOW_REPORTS=$(ECO2_DIR)/reports/finish \
	  $(call STAGE_RUN,finish,flow/finish.tcl,$(ECO2_DIR)/logs)

$(ECO2_DIR)/final.gds: $(ECO2_DIR)/finish.odb flow/gds.py
	$(call GDS_WRITE,$(PLATFORM_DIR)/sg13g2.lyt,$(ECO2_DIR)/final.def,$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF),$(STDCELL_GDS) $(SRAM_GDS),$@)

# Release 2.1's layout is the start: the targets build it first.
.PHONY: eco2 eco2-final
eco2: lowpower-final
	$(MAKE) --no-print-directory $(ECO2_DIR)/eco.odb

eco2-final: lowpower-final eco2-src
	$(MAKE) --no-print-directory $(ECO2_DIR)/final.gds $(ECO2_SYNTH_DIR)/$(DESIGN).v

# PROJECT CHECKS ON THE ECO LAYOUT
# Four-state reset, scan shift, clock skew and the floorplan targets, with
# release 2.1's outline, utilization and scan chains, since no cell changes.
ECO2_CHECK_DIR := build/checks/eco2

.PHONY: eco2-checks
eco2-checks: eco2-src
	$(MAKE) -k check-xprop check-scan check-skew check-floorplan CHECK_DIR=$(ECO2_CHECK_DIR) \
	  RTL_SOURCES="$(ECO2_RTL_SOURCES)" XPROP_NETLIST=$(ECO2_DIR)/final.v \
	  SCAN_NETLIST=$(ECO2_DIR)/final.v SCAN_REPORT=$(ECO2_START_DIR)/reports/scan_stitch/scan_chains.rpt \
	  SKEW_DEF=$(ECO2_DIR)/final.def FLOORPLAN_DEF=$(ECO2_DIR)/final.def \
	  FLOORPLAN_FLAGS="--variant-settings $(COMPACT_SETTINGS) --utilization $(LOWPOWER_UTILIZATION_PCT) --max-die-area $(COMPACT_DIE_AREA_UM2)"

# PICTURE
# The part of the core that holds every spare gate used and its wires, in
# micrometres.
ECO2_PICTURE_AREA := 1010 890 1450 1030

runs/eco2_cells.png: $(ECO2_DIR)/final.gds flow/eco2_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_DIR)/final.def PICTURE=$@ PICTURE_AREA="$(ECO2_PICTURE_AREA)" \
	  PICTURE_CHANGES=$(ECO2_DIR)/reports/eco/changed.txt $(call VIEWER_PICTURE_RUN,flow/eco2_picture.tcl)

# The whole routed block. The congestion map of the picture script is a new
# global route of the netlist, which says nothing of an ECO, so it stays in
# the build folder.
runs/eco2_routed.png: $(ECO2_DIR)/final.gds flow/routed_picture.tcl
	$(call picture_run,$@,$(ECO2_DIR),routed_picture,PICTURE_DEF=$(ECO2_DIR)/final.def \
	  CONGESTION_PICTURE=$(ECO2_DIR)/reports/picture/congestion.png CONGESTION_REPORT=$(ECO2_DIR)/reports/picture/congestion.rpt)

# HAND-OFF VIEWS
# HANDOFF_RELEASE=2.2 writes the ECO layout's views.
ifeq ($(HANDOFF_RELEASE),2.2)
handoff: FLOW_DIR := $(ECO2_DIR)
endif

.PHONY: handoff-2.2
handoff-2.2:
	$(MAKE) handoff HANDOFF_RELEASE=2.2 HANDOFF_DIR=build/handoff-2.2

.PHONY: handoff-2.1
handoff-2.1:
	$(MAKE) handoff HANDOFF_RELEASE=2.1 HANDOFF_DIR=build/handoff-2.1

# NEW PATHS
# Setup and hold through every new net at both corners.
.PHONY: eco2-paths
eco2-paths: $(ECO2_DIR)/finish.odb
	@rm -rf $(ECO2_DIR)/reports/paths
	@mkdir -p $(ECO2_DIR)/reports/paths
	FLOW_INPUT=$(ECO2_DIR)/finish.odb FLOW_REPORTS=$(ECO2_DIR)/reports/paths ECO_SPEF=$(ECO2_DIR)/final.spef \
	  ECO_NEW_NETS=$(ECO2_DIR)/reports/eco/new_nets.txt $(call STAGE_RUN,paths,flow/eco2_paths.tcl,$(ECO2_DIR)/logs)
	@cat $(ECO2_DIR)/reports/paths/new_paths.rpt
