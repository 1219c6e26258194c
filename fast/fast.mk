# FAST GRADE: RELEASE 3.0
# Release 2.2's function closed at a 135 MHz pixel clock in release 1.1's
# footprint. Release 2.2's patches and then the fast grade's own are applied
# to a copy, which is synthesized from scratch and laid out by the block's
# stage scripts with the grade's constraints and settings.
FAST_DIR ?= build/fast
FAST_SDC := constraints/nr3d_fast_func.sdc
FAST_SETTINGS := flow/fast.tcl
# The pins come from release 1.1's routed layout, so every stage from the
# floorplan on needs it built first.
FAST_PIN_SOURCE := $(ECO_DIR)/final.def

# TRIAL
# Release 2.2's function, unchanged, synthesized and placed at the new period
# in the grade's outline: the measurement that the plan rests on.
FAST_TRIAL_DIR ?= build/fast-trial
FAST_TRIAL_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(FAST_TRIAL_DIR) SYNTH_DIR=$(FAST_TRIAL_DIR)/synth \
	RTL_SOURCES="$(ECO2_RTL_SOURCES)" FLOW_SDC=$(FAST_SDC) FLOW_VARIANT_SETTINGS=$(FAST_SETTINGS) \
	FLOW_VARIANT_INPUTS="$(FAST_PIN_SOURCE)"

FAST_TRIAL_TARGETS := synth floorplan global-place place stage-paths
.PHONY: $(addprefix fast-trial-,$(FAST_TRIAL_TARGETS))
$(addprefix fast-trial-,$(FAST_TRIAL_TARGETS)): fast-trial-%: eco2-src eco-final
	$(FAST_TRIAL_MAKE) $*

# ENDPOINTS BY SLACK AND WORST PATH BY UNIT
# At the stage that PATHS_STAGE names (global route unless given), in the
# layout folder that FLOW_DIR names.
.PHONY: unit-paths fast-trial-unit-paths
unit-paths: $(FLOW_DIR)/$(PATHS_STAGE).odb
	@mkdir -p $(FLOW_DIR)/reports/units_$(PATHS_STAGE)
	FLOW_INPUT=$< FLOW_REPORTS=$(FLOW_DIR)/reports/units_$(PATHS_STAGE) \
	  PATHS_CLOCK_TREE=$(if $(filter cts global_route route finish,$(PATHS_STAGE)),1,0) \
	  PATHS_PARASITICS=$(if $(filter global_route route finish,$(PATHS_STAGE)),global_routing,placement) \
	  $(call STAGE_RUN,units_$(PATHS_STAGE),flow/unit_paths.tcl)
	@cat $(FLOW_DIR)/reports/units_$(PATHS_STAGE)/units.rpt

fast-trial-unit-paths: eco2-src eco-final
	$(FAST_TRIAL_MAKE) unit-paths
