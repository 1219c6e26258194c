# POWER BY UNIT
POWER_RUN ?= build/signoff/release/power
POWER_REPORT ?= $(dir $(patsubst %/,%,$(POWER_RUN)))report.json
POWER_NETLIST ?= build/compact/final.v
POWER_TABLE ?= build/power-units/table.rst
POWER_KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_LEFS ?= $(POWER_KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(POWER_KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef

# instances, netlist, report, table
POWER_UNITS = python3 checks/power_units.py --instances $(1) --netlist $(2) --report $(3) \
	$(addprefix --lef ,$(POWER_LEFS)) --out $(4)

.PHONY: power-units power-units-selftest

power-units:
	@mkdir -p $(dir $(POWER_TABLE))
	$(call POWER_UNITS,$(POWER_RUN)/instances.tsv,$(POWER_NETLIST),$(POWER_REPORT),$(POWER_TABLE))

# BROKEN INPUTS
# Both cases share a five-cell netlist and its report. The first has a line
# cut short, the second adds up to more than the report's power_mw. The
# script must exit 1 on each with the message given.
POWER_BROKEN := tests/cases/checks/power_bad
POWER_SELFTEST_DIR := build/power-units/selftest

# case, expected message
define power_selftest
	@$(call POWER_UNITS,$(POWER_BROKEN)_$(1).tsv,$(POWER_BROKEN).v,$(POWER_BROKEN)_report.json,$(POWER_SELFTEST_DIR)/$(1).rst) \
	  > $(POWER_SELFTEST_DIR)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -qF '$(2)' $(POWER_SELFTEST_DIR)/$(1).log; then \
	  echo "power-units-selftest $(1): PASS ($$(cat $(POWER_SELFTEST_DIR)/$(1).log))"; \
	else \
	  echo "power-units-selftest $(1): FAIL (exit $$status, expected '$(2)', log $(POWER_SELFTEST_DIR)/$(1).log)"; \
	  exit 1; \
	fi
endef

power-units-selftest:
	@rm -rf $(POWER_SELFTEST_DIR)
	@mkdir -p $(POWER_SELFTEST_DIR)
	$(call power_selftest,truncated,FAIL instances: $(POWER_BROKEN)_truncated.tsv line 4 has 4 fields)
	$(call power_selftest,total,FAIL total: $(POWER_BROKEN)_total.tsv sums to 0.190 mW)
