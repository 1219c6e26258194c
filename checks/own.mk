include tools/checks.mk

CHECK_DIR ?= build/checks
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: check-xprop check-xprop-rtl check-xprop-netlist check-xprop-selftest

# FOUR-STATE RESET CHECK
XPROP_DIR := $(CHECK_DIR)/xprop
XPROP_HARNESS := checks/xcheck/nr3d_xcheck.sv
XPROP_NETLIST ?= $(if $(SYNTH_NETLIST),$(SYNTH_NETLIST),build/flow/synth.v)
XPROP_SEED ?= 1

# run name, design sources
# Writes the verdict of the run to verdict.txt: pass, or the simulator's exit
# status, so that a crash or a compile error is never read as a pass.
define xprop_run
	@rm -rf $(XPROP_DIR)/$(1)
	@mkdir -p $(XPROP_DIR)/$(1)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(2) $(XPROP_HARNESS) > $(XPROP_DIR)/$(1)/files.f
	@$(call CHECK_SIM,$(XPROP_DIR)/$(1)/files.f,nr3d_xcheck,$(XPROP_SEED)) > $(XPROP_DIR)/$(1)/sim.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XPROP_DIR)/$(1)/sim.log; then \
	  echo pass > $(XPROP_DIR)/$(1)/verdict.txt; \
	else \
	  echo "exit $$status" > $(XPROP_DIR)/$(1)/verdict.txt; \
	fi; \
	if grep -q '^XCHECK' $(XPROP_DIR)/$(1)/sim.log; then \
	  grep '^XCHECK' $(XPROP_DIR)/$(1)/sim.log | tail -22; \
	else \
	  tail -20 $(XPROP_DIR)/$(1)/sim.log; \
	fi
endef

# run name
define xprop_verdict
	@if [ "$$(cat $(XPROP_DIR)/$(1)/verdict.txt)" = pass ]; then \
	  echo "check-xprop $(1): PASS"; \
	else \
	  echo "check-xprop $(1): FAIL ($$(cat $(XPROP_DIR)/$(1)/verdict.txt), log $(XPROP_DIR)/$(1)/sim.log)"; \
	  exit 1; \
	fi
endef

check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl:
	$(call xprop_run,rtl,$(RTL_SOURCES))
	$(call xprop_verdict,rtl)

check-xprop-netlist:
	@if [ ! -f $(XPROP_NETLIST) ]; then \
	  echo "check-xprop netlist: FAIL ($(XPROP_NETLIST) does not exist, synthesize first)"; \
	  exit 1; \
	fi
	$(call xprop_run,netlist,$(XPROP_NETLIST))
	$(call xprop_verdict,netlist)

# BROKEN INPUT
# The case deletes the reset of the skid buffers' head valid, so the stream
# handshake outputs start unknown. The check must fail and name one of them.
XPROP_BROKEN_CASE := tests/cases/checks/xprop_unreset_valid.sed
XPROP_BROKEN_FILE := rtl/axis_skid.sv
XPROP_BROKEN_COPY := $(XPROP_DIR)/broken/$(notdir $(XPROP_BROKEN_FILE))
XPROP_BROKEN_EXPECT := (in_tready|prev_tready|out_tvalid) is X

check-xprop-selftest:
	@mkdir -p $(dir $(XPROP_BROKEN_COPY))
	@sed -f $(XPROP_BROKEN_CASE) $(XPROP_BROKEN_FILE) > $(XPROP_BROKEN_COPY)
	@if cmp -s $(XPROP_BROKEN_FILE) $(XPROP_BROKEN_COPY); then \
	  echo "check-xprop-selftest: FAIL ($(XPROP_BROKEN_CASE) no longer changes $(XPROP_BROKEN_FILE))"; \
	  exit 1; \
	fi
	$(call xprop_run,selftest,$(patsubst $(XPROP_BROKEN_FILE),$(XPROP_BROKEN_COPY),$(RTL_SOURCES)))
	@if [ "$$(cat $(XPROP_DIR)/selftest/verdict.txt)" != pass ] \
	  && grep -q '^XCHECK FAIL' $(XPROP_DIR)/selftest/sim.log \
	  && grep -Eq '$(XPROP_BROKEN_EXPECT)' $(XPROP_DIR)/selftest/sim.log; then \
	  echo "check-xprop-selftest: PASS (the broken copy failed as expected)"; \
	else \
	  echo "check-xprop-selftest: FAIL (the broken copy was not caught, log $(XPROP_DIR)/selftest/sim.log)"; \
	  exit 1; \
	fi
