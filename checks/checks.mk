# FLOORPLAN AND SCAN TARGETS
KIT_LEF_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF ?= $(KIT_LEF_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF ?= $(KIT_LEF_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF ?= $(KIT_LEF_DIR)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef

FLOORPLAN_DEF ?= build/flow/placed.def
FLOORPLAN_SETTINGS ?= flow/settings.tcl
FLOORPLAN_LOGS := build/checks/floorplan

# layout, settings
FLOORPLAN_CHECK = python3 checks/floorplan_check.py $(1) $(2) --lef $(TECH_LEF) --lef $(STDCELL_LEF) --lef $(SRAM_LEF)

.PHONY: check-floorplan check-floorplan-selftest

check-floorplan: $(FLOORPLAN_DEF) $(FLOORPLAN_SETTINGS)
	$(call FLOORPLAN_CHECK,$(FLOORPLAN_DEF),$(FLOORPLAN_SETTINGS))

# BROKEN INPUT
# The layout and settings of this case break every target but the SRAM count,
# so every other rule must report FAIL and the check must exit 1.
FLOORPLAN_BROKEN := tests/cases/checks/floorplan_bad

check-floorplan-selftest:
	@mkdir -p $(FLOORPLAN_LOGS)
	@$(call FLOORPLAN_CHECK,$(FLOORPLAN_BROKEN).def,$(FLOORPLAN_BROKEN)_settings.tcl) \
	  > $(FLOORPLAN_LOGS)/selftest.log 2>&1; \
	status=$$?; \
	missed=$$(while read -r rule; do \
	  grep -q "^FAIL $$rule:" $(FLOORPLAN_LOGS)/selftest.log || echo "$$rule"; \
	done < $(FLOORPLAN_BROKEN).expected); \
	if [ $$status -eq 1 ] && [ -z "$$missed" ]; then \
	  echo "check-floorplan-selftest: PASS (every broken target was reported)"; \
	else \
	  echo "check-floorplan-selftest: FAIL (exit $$status, not reported: $$missed, log $(FLOORPLAN_LOGS)/selftest.log)"; \
	  exit 1; \
	fi
