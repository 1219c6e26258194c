# FLOORPLAN AND SCAN TARGETS
KIT_LEF_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF ?= $(KIT_LEF_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF ?= $(KIT_LEF_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF ?= $(KIT_LEF_DIR)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef

FLOORPLAN_DEF ?= build/flow/placed.def
FLOORPLAN_SETTINGS ?= flow/settings.tcl
# A derivative adds its settings file and its targets, such as
# --variant-settings flow/compact.tcl --utilization 68 --max-die-area 2178946.
FLOORPLAN_FLAGS ?=
FLOORPLAN_LOGS := build/checks/floorplan

# layout, settings
FLOORPLAN_CHECK = python3 checks/floorplan_check.py $(1) $(2) --lef $(TECH_LEF) --lef $(STDCELL_LEF) --lef $(SRAM_LEF)

.PHONY: check-floorplan check-floorplan-selftest

check-floorplan: $(FLOORPLAN_DEF) $(FLOORPLAN_SETTINGS)
	$(call FLOORPLAN_CHECK,$(FLOORPLAN_DEF),$(FLOORPLAN_SETTINGS)) $(FLOORPLAN_FLAGS)

# BROKEN INPUTS
# The layout and settings of the first case break every target but the SRAM
# count, so every other rule must report FAIL and the check must exit 1. The
# second reads the same layout as a derivative whose die is too large and
# 3:1, so the outline setting and die area rules must fail too.
FLOORPLAN_BROKEN := tests/cases/checks/floorplan_bad
FLOORPLAN_BROKEN_VARIANT := tests/cases/checks/floorplan_bad_variant

# case name, extra flags, expected rules
define floorplan_selftest
	@$(call FLOORPLAN_CHECK,$(FLOORPLAN_BROKEN).def,$(FLOORPLAN_BROKEN)_settings.tcl) $(2) \
	  > $(FLOORPLAN_LOGS)/selftest_$(1).log 2>&1; \
	status=$$?; \
	missed=$$(while read -r rule; do \
	  grep -q "^FAIL $$rule:" $(FLOORPLAN_LOGS)/selftest_$(1).log || echo "$$rule"; \
	done < $(3)); \
	if [ $$status -eq 1 ] && [ -z "$$missed" ]; then \
	  echo "check-floorplan-selftest $(1): PASS (every broken target was reported)"; \
	else \
	  echo "check-floorplan-selftest $(1): FAIL (exit $$status, not reported: $$missed, log $(FLOORPLAN_LOGS)/selftest_$(1).log)"; \
	  exit 1; \
	fi
endef

check-floorplan-selftest:
	@mkdir -p $(FLOORPLAN_LOGS)
	$(call floorplan_selftest,block,,$(FLOORPLAN_BROKEN).expected)
	$(call floorplan_selftest,derivative,--variant-settings $(FLOORPLAN_BROKEN_VARIANT)_settings.tcl \
	  --utilization 68.4 --max-die-area 2178946,$(FLOORPLAN_BROKEN_VARIANT).expected)
