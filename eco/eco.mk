# ECO 1: BYPASS
# Release 1.0's RTL, model and bench stay as released. The change is a set of
# patches applied to a copy, and the layout is an edit of release 1.0's routed
# database.
ECO_NAME := eco1
ECO_DIR ?= build/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := eco/design.json
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_RTL_SOURCES := $(addprefix $(ECO_SRC)/,$(RTL_SOURCES))
ECO_COPIED := $(RTL_SOURCES) $(wildcard model/*.py) tb/nr3d_tb.sv $(wildcard tests/cases/*.*)

# PATCHED COPY
$(ECO_SRC)/patched.sum: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(call content_stamp,$(ECO_PATCHES))

# copy folder, patches
define patched_copy
	rm -rf $(1)/rtl $(1)/model $(1)/tb $(1)/tests
	mkdir -p $(1)/tests
	cp -r rtl model tb $(1)/
	cp -r tests/cases $(1)/tests/
	for patch in $(2); do \
	  patch -d $(1) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; \
	done
	touch $(1)/stamp
endef

$(ECO_SRC)/stamp: $(ECO_SRC)/patched.sum
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))

$(ECO_RTL_SOURCES): $(ECO_SRC)/stamp

.PHONY: eco-src eco-model-test
eco-src: $(ECO_SRC)/stamp

eco-model-test: $(ECO_SRC)/stamp
	cd $(ECO_SRC) && python3 -m pytest model -q

# BENCH ON THE PATCHED COPY
ECO_BENCH_DIR := $(ECO_DIR)/tb
ECO_BENCH_SOURCES := $(ECO_SRC)/tb/nr3d_tb.sv

$(ECO_BENCH_DIR)/bench.f: $(ECO_SRC)/stamp eco/eco.mk
	@mkdir -p $(ECO_BENCH_DIR)
	printf '%s\n' +define+FUNCTIONAL +incdir+$(ECO_SRC)/tests/cases $(ECO_RTL_SOURCES) $(BENCH_KIT_MODELS) \
	  $(ECO_BENCH_SOURCES) > $@

$(ECO_BENCH_DIR)/obj/bench: $(ECO_BENCH_DIR)/bench.f
	$(call BENCH_BUILD,$<,$(ECO_BENCH_DIR)/obj,$(ECO_BENCH_DIR)/build.log)

.PHONY: eco-bench eco-bench-sim
eco-bench: $(ECO_BENCH_DIR)/obj/bench
	@mkdir -p $(ECO_BENCH_DIR)/compiled
	BENCH_DESIGN=$(ECO_DESIGN) tb/run_bench.sh $(ECO_BENCH_DIR)/compiled $(BENCH_JOBS) $(ECO_BENCH_DIR)/obj/bench

eco-bench-sim: $(ECO_BENCH_DIR)/bench.f
	@mkdir -p $(ECO_BENCH_DIR)/sim
	BENCH_DESIGN=$(ECO_DESIGN) tb/run_bench.sh $(ECO_BENCH_DIR)/sim $(BENCH_JOBS) \
	  $(call BENCH_SIM,$(ECO_BENCH_DIR)/bench.f,$(BENCH_TOP),1)

# REFERENCE NETLIST
# Synthesis of the patched copy gives sign-off the reference for its
# equivalence proof. The layout never uses it.
ECO_SYNTH_DIR := $(ECO_DIR)/synth

$(ECO_SYNTH_DIR)/inputs.sum: tools/synth.tcl $(ECO_RTL_SOURCES) $(FLOW_SDC) FORCE
	$(call content_stamp,$(WINDOW_WIDTH) $(ECO_RTL_SOURCES))

$(ECO_SYNTH_DIR)/$(DESIGN).v: SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_SYNTH_DIR)/$(DESIGN).v: RTL_SOURCES := $(ECO_RTL_SOURCES)
$(ECO_SYNTH_DIR)/$(DESIGN).v: $(ECO_SYNTH_DIR)/inputs.sum
	$(SYNTH_RECIPE)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN).v

# LAYOUT
# The stage edits release 1.0's routed database and reroutes the nets it
# touched. The finishing stage and the GDS are the release's own scripts.
ECO_START_DIR := build/flow
ECO_LAYOUT_INPUTS := $(ECO_START_DIR)/finish.odb $(ECO_START_DIR)/reports/scan_stitch/scan_chains.rpt

$(ECO_DIR)/eco.sum: flow/eco1.tcl $(FLOW_COMMON) $(ECO_LAYOUT_INPUTS) FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.sum
	@rm -rf $(ECO_DIR)/reports/eco
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports/eco
	FLOW_INPUT=$(ECO_START_DIR)/finish.odb FLOW_OUTPUT=$@ FLOW_REPORTS=$(ECO_DIR)/reports/eco \
	  ECO_SCAN_REPORT_IN=$(ECO_START_DIR)/reports/scan_stitch/scan_chains.rpt \
	  $(call STAGE_RUN,eco,flow/eco1.tcl,$(ECO_DIR)/logs)

$(ECO_DIR)/finish.sum: flow/finish.tcl $(FLOW_COMMON) $(ECO_DIR)/eco.odb FORCE
	$(call content_stamp,$(FLOW_THREADS))

$(ECO_DIR)/finish.odb: $(ECO_DIR)/finish.sum
	@rm -rf $(ECO_DIR)/reports/finish
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports/finish
	FLOW_DIR=$(ECO_DIR) FLOW_INPUT=$(ECO_DIR)/eco.odb FLOW_OUTPUT=$@ FLOW_REPORTS=$(ECO_DIR)/reports/finish \
	  $(call STAGE_RUN,finish,flow/finish.tcl,$(ECO_DIR)/logs)

$(ECO_DIR)/final.gds: $(ECO_DIR)/finish.odb flow/gds.py
	$(call GDS_WRITE,$(PLATFORM_DIR)/sg13g2.lyt,$(ECO_DIR)/final.def,$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF),$(STDCELL_GDS) $(SRAM_GDS),$@)

.PHONY: eco eco-final
eco: $(ECO_DIR)/eco.odb
eco-final: $(ECO_DIR)/final.gds $(ECO_SYNTH_DIR)/$(DESIGN).v

# PROJECT CHECKS ON THE ECO LAYOUT
# Four-state reset, scan shift, clock skew and floorplan, each in a folder of
# its own beside the release's.
ECO_CHECK_DIR := build/checks/$(ECO_NAME)

.PHONY: eco-checks
eco-checks:
	$(MAKE) -k check-xprop check-scan check-skew check-floorplan CHECK_DIR=$(ECO_CHECK_DIR) \
	  RTL_SOURCES="$(ECO_RTL_SOURCES)" XPROP_NETLIST=$(ECO_DIR)/final.v \
	  SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_REPORT=$(ECO_DIR)/reports/eco/scan_chains.rpt \
	  SKEW_DEF=$(ECO_DIR)/final.def FLOORPLAN_DEF=$(ECO_DIR)/final.def

# HAND-OFF VIEWS
# HANDOFF_RELEASE=1.1 writes the views of the ECO layout, and 1.0 those of
# release 1.0's own layout.
ifeq ($(HANDOFF_RELEASE),1.1)
handoff: FLOW_DIR := $(ECO_DIR)
endif

.PHONY: handoff-1.0 handoff-1.1
handoff-1.0:
	$(MAKE) handoff HANDOFF_RELEASE=1.0 HANDOFF_DIR=build/handoff-1.0

handoff-1.1:
	$(MAKE) handoff HANDOFF_RELEASE=1.1 HANDOFF_DIR=build/handoff-1.1

# PICTURE
# The part of the core that holds every new cell, in micrometres.
ECO_PICTURE_AREA := 1100 840 1660 1140

runs/eco1_cells.png: $(ECO_DIR)/final.gds flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_DIR)/final.def PICTURE=$@ PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	  $(call VIEWER_PICTURE_RUN,flow/eco_picture.tcl)
