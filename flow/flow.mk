# DESIGN
# The width is the RTL's own default and the files are sign-off's list, so
# the layout is built from the design that sign-off reads.
DESIGN ?= nr3d
ifndef WINDOW_WIDTH
WINDOW_WIDTH := $(shell sed -n 's/.*parameter int WINDOW_WIDTH *= *\([0-9]*\).*/\1/p' rtl/$(DESIGN).sv)
endif
ifndef RTL_SOURCES
RTL_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
FLOW_SDC ?= constraints/nr3d_func.sdc
SDC_HELPER_DIR ?= /opt/signoff

FLOW_DIR ?= build/flow
# A derivative's own floorplan settings, empty for the block itself, and any
# file that they source.
FLOW_VARIANT_SETTINGS ?=
FLOW_VARIANT_INPUTS ?=
SYNTH_DIR ?= $(FLOW_DIR)/synth
FLOW_THREADS ?= 8

# KIT
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF := $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
STDCELL_SLOW_LIB := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_FAST_LIB := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_SLOW_LIB := $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
SRAM_FAST_LIB := $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib

export DESIGN WINDOW_WIDTH FLOW_SDC SDC_HELPER_DIR FLOW_DIR FLOW_THREADS PLATFORM_DIR FLOW_VARIANT_SETTINGS
export TECH_LEF STDCELL_LEF SRAM_LEF STDCELL_SLOW_LIB STDCELL_FAST_LIB SRAM_SLOW_LIB SRAM_FAST_LIB

# CONTENT STAMPS
# A stage reruns only when the sums of its inputs change, so a rebuilt input
# with the same content leaves later stages alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

FLOW_COMMON := flow/settings.tcl $(FLOW_SDC)

# SYNTHESIS
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/inputs.sum: tools/synth.tcl $(RTL_SOURCES) $(FLOW_SDC) FORCE
	$(call content_stamp,$(WINDOW_WIDTH) $(RTL_SOURCES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum
	$(SYNTH_RECIPE)
	@awk '$$1 ~ /^(sg13g2_|RM_)/ { cells++; if ($$1 ~ /^sg13g2_buf_/) buffers++; if ($$1 ~ /^RM_/) macros++ } \
	  END { printf "cells %d\nbuffers %d\nwithout_buffers %d\nmacros %d\n", cells, buffers, cells - buffers, macros }' \
	  $@ > $(SYNTH_DIR)/reports/count.rpt
	@cat $(SYNTH_DIR)/reports/count.rpt

.PHONY: synth synth-widths
synth: $(SYNTH_NETLIST)

synth-widths:
	@for width in 3 5 7; do \
	  $(MAKE) --no-print-directory synth WINDOW_WIDTH=$$width SYNTH_DIR=$(FLOW_DIR)/synth-width-$$width || exit 1; \
	done

# LAYOUT STAGES
# stage name, script, input, other files that the script reads
define flow_stage
$(FLOW_DIR)/$(1).sum: flow/$(2).tcl $(FLOW_COMMON) $(3) $(4) FORCE
	$$(call content_stamp,$(FLOW_THREADS))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum
	@rm -rf $(FLOW_DIR)/reports/$(1)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports/$(1)
	FLOW_INPUT=$(3) FLOW_OUTPUT=$$@ FLOW_REPORTS=$(FLOW_DIR)/reports/$(1) $$(call STAGE_RUN,$(1),flow/$(2).tcl)
endef

$(eval $(call flow_stage,floorplan,floorplan,$(SYNTH_NETLIST),flow/pins.tcl $(FLOW_VARIANT_SETTINGS) $(FLOW_VARIANT_INPUTS)))
$(eval $(call flow_stage,scan_swap,scan_swap,$(FLOW_DIR)/floorplan.odb))
$(eval $(call flow_stage,pdn,pdn,$(FLOW_DIR)/scan_swap.odb))
$(eval $(call flow_stage,place,place,$(FLOW_DIR)/pdn.odb))
$(eval $(call flow_stage,scan_stitch,scan_stitch,$(FLOW_DIR)/place.odb))
$(eval $(call flow_stage,detail_place,detail_place,$(FLOW_DIR)/scan_stitch.odb,flow/spares.tcl $(FLOW_VARIANT_SETTINGS) $(FLOW_VARIANT_INPUTS)))
$(eval $(call flow_stage,cts,cts,$(FLOW_DIR)/detail_place.odb))
$(eval $(call flow_stage,global_route,global_route,$(FLOW_DIR)/cts.odb))
$(eval $(call flow_stage,route,route,$(FLOW_DIR)/global_route.odb))
$(eval $(call flow_stage,finish,finish,$(FLOW_DIR)/route.odb))

.PHONY: floorplan global-place place cts global-route route final picture
floorplan: $(FLOW_DIR)/pdn.odb
global-place: $(FLOW_DIR)/scan_stitch.odb
place: $(FLOW_DIR)/detail_place.odb
cts: $(FLOW_DIR)/cts.odb
global-route: $(FLOW_DIR)/global_route.odb
route: $(FLOW_DIR)/route.odb
final: $(FLOW_DIR)/final.gds

# GDS
STDCELL_GDS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_1P_1024x32_c2_bm_bist.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/finish.odb flow/gds.py
	$(call GDS_WRITE,$(PLATFORM_DIR)/sg13g2.lyt,$(FLOW_DIR)/final.def,$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF),$(STDCELL_GDS) $(SRAM_GDS),$@)

# PICTURE
# picture, layout folder, script, further settings
define picture_run
	@mkdir -p $(2)/reports/picture
	QT_QPA_PLATFORM=offscreen PICTURE=$(1) $(4) $(call PICTURE_RUN,flow/$(3).tcl)
endef

runs/placed.png: $(FLOW_DIR)/detail_place.odb flow/picture.tcl
	$(call picture_run,$@,$(FLOW_DIR),picture,PICTURE_DEF=$(FLOW_DIR)/placed.def)

runs/routed.png runs/congestion.png &: $(FLOW_DIR)/final.gds flow/routed_picture.tcl
	$(call picture_run,runs/routed.png,$(FLOW_DIR),routed_picture,PICTURE_DEF=$(FLOW_DIR)/final.def \
	  CONGESTION_PICTURE=runs/congestion.png CONGESTION_REPORT=$(FLOW_DIR)/reports/picture/congestion.rpt)

picture: runs/placed.png runs/routed.png runs/congestion.png

# STALL AND BROADCAST PATHS
# The worst setup paths from the stall enables' registers, the row copies
# and the parameter set on a placed or globally routed database. Timing
# before the clock tree is ideal, and parasitics come from placement before
# global route.
PATHS_STAGE ?= global_route
PATHS_STAGES := place scan_stitch detail_place cts global_route

.PHONY: stage-paths
stage-paths: $(FLOW_DIR)/$(PATHS_STAGE).odb
	@test -n "$(filter $(PATHS_STAGE),$(PATHS_STAGES))" || { echo "stage-paths: PATHS_STAGE is one of $(PATHS_STAGES)"; exit 1; }
	@mkdir -p $(FLOW_DIR)/reports/paths_$(PATHS_STAGE)
	FLOW_INPUT=$< FLOW_REPORTS=$(FLOW_DIR)/reports/paths_$(PATHS_STAGE) \
	  PATHS_CLOCK_TREE=$(if $(filter cts global_route,$(PATHS_STAGE)),1,0) \
	  PATHS_PARASITICS=$(if $(filter global_route,$(PATHS_STAGE)),global_routing,placement) \
	  $(call STAGE_RUN,paths_$(PATHS_STAGE),flow/stage_paths.tcl)
	@cat $(FLOW_DIR)/reports/paths_$(PATHS_STAGE)/paths.rpt

# ENDPOINTS BY SLACK AND WORST PATH BY UNIT
# Every setup endpoint at the slow corner in slack bins, and the worst path
# of each unit, at the same stages and with the same clocks and parasitics
# as the stall and broadcast paths.
.PHONY: unit-paths
unit-paths: $(FLOW_DIR)/$(PATHS_STAGE).odb
	@test -n "$(filter $(PATHS_STAGE),$(PATHS_STAGES))" || { echo "unit-paths: PATHS_STAGE is one of $(PATHS_STAGES)"; exit 1; }
	@mkdir -p $(FLOW_DIR)/reports/units_$(PATHS_STAGE)
	FLOW_INPUT=$< FLOW_REPORTS=$(FLOW_DIR)/reports/units_$(PATHS_STAGE) \
	  PATHS_CLOCK_TREE=$(if $(filter cts global_route,$(PATHS_STAGE)),1,0) \
	  PATHS_PARASITICS=$(if $(filter global_route,$(PATHS_STAGE)),global_routing,placement) \
	  $(call STAGE_RUN,units_$(PATHS_STAGE),flow/unit_paths.tcl)
	@cat $(FLOW_DIR)/reports/units_$(PATHS_STAGE)/units.rpt

# CONGESTION
# The global route of the clock tree's database, layer by layer, with the
# overflow and the tightest area.
.PHONY: congestion
congestion: $(FLOW_DIR)/cts.odb
	@mkdir -p $(FLOW_DIR)/reports/congestion
	FLOW_INPUT=$< FLOW_REPORTS=$(FLOW_DIR)/reports/congestion $(call STAGE_RUN,congestion,flow/congestion.tcl)
	@sed -n '/Final congestion report/,/Total wirelength/p' $(FLOW_DIR)/logs/congestion.log \
	  | tee $(FLOW_DIR)/reports/congestion/congestion.rpt
	@grep -q 'Total wirelength' $(FLOW_DIR)/reports/congestion/congestion.rpt

# EQUIVALENCE
# The last netlist of the checked flow, with scan stitched, against the RTL.
.PHONY: equiv
equiv: $(FLOW_DIR)/scan_stitch.odb
	$(EQUIV_RECIPE)

# CI
# The stages through global placement and scan stitch stop on a constraint
# that matches nothing, an unconstrained endpoint, a misplaced macro or a
# supply pin off its net. The placed DEF then serves the early sign-off run
# and the floorplan check.
.PHONY: flow-ci
flow-ci: global-place equiv place

# HAND-OFF VIEWS
# GDS, abstract, slow and fast timing views, netlist, parasitics and the
# constraints of both modes at each corner. The views are taken from the
# finished layout as it stands, so this target never reruns a layout stage.
HANDOFF_DIR ?= build/handoff
HANDOFF_REPORTS = $(HANDOFF_DIR)/reports
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_INPUTS = $(addprefix $(FLOW_DIR)/,finish.odb final.gds final.v final.spef)
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# corner, cell library, SRAM library
define handoff_views
	FLOW_INPUT=$(FLOW_DIR)/finish.odb FLOW_REPORTS=$(HANDOFF_REPORTS) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_SDC=$(HANDOFF_LOGS)/view.sdc HANDOFF_SPEF=$(FLOW_DIR)/final.spef \
	  HANDOFF_CORNER=$(1) HANDOFF_CELL_LIB=$(2) HANDOFF_SRAM_LIB=$(3) \
	  $(call STAGE_RUN,handoff_$(1),flow/handoff.tcl,$(HANDOFF_LOGS))
	for mode in func shift; do \
	  FLOW_INPUT=$(FLOW_DIR)/finish.odb FLOW_REPORTS=$(HANDOFF_REPORTS) HANDOFF_SPEF=$(FLOW_DIR)/final.spef \
	    HANDOFF_CORNER=$(1) HANDOFF_CELL_LIB=$(2) HANDOFF_SRAM_LIB=$(3) HANDOFF_MODE=$$mode \
	    HANDOFF_MODE_SDC=$$(if [ $$mode = func ]; then echo $(FLOW_SDC); else echo constraints/$(DESIGN)_$$mode.sdc; fi) HANDOFF_OUTPUT=$(HANDOFF_DIR)/$(DESIGN)_$${mode}_$(1).sdc \
	    $(call STAGE_RUN,handoff_sdc_$${mode}_$(1),flow/handoff_sdc.tcl,$(HANDOFF_LOGS)); \
	done
endef

.PHONY: handoff
handoff:
	@for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "handoff: $$file is missing; make final builds it"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_REPORTS) $(HANDOFF_LOGS)
	grep -v '^set_driving_cell' $(FLOW_SDC) > $(HANDOFF_LOGS)/view.sdc
	$(call handoff_views,slow,$(STDCELL_SLOW_LIB),$(SRAM_SLOW_LIB))
	$(call handoff_views,fast,$(STDCELL_FAST_LIB),$(SRAM_FAST_LIB))
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	$(call GDS_LAYER_CHECK,$(KIT_LAYERS),$(HANDOFF_DIR)/$(DESIGN).gds,$(DESIGN),$(HANDOFF_REPORTS)/gds_layers.rpt) \
	  || { rm -f $(HANDOFF_DIR)/$(DESIGN).gds; exit 1; }
	cp $(FLOW_DIR)/final.v $(HANDOFF_DIR)/$(DESIGN).v
	cp $(FLOW_DIR)/final.spef $(HANDOFF_DIR)/$(DESIGN).spef
	ls -l $(HANDOFF_DIR)
