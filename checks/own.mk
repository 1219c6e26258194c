include tools/checks.mk

# KIT MODELS
CHECK_DIR ?= build/checks
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

CHECK_SRAM ?= RM_IHPSG13_1P_1024x32_c2_bm_bist
CHECK_DEFINES ?=

CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/$(CHECK_SRAM).v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: check-xprop check-xprop-rtl check-xprop-netlist check-xprop-selftest

# FOUR-STATE RESET CHECK
XPROP_DIR := $(CHECK_DIR)/xprop
XPROP_HARNESS := checks/xcheck/nr3d_xcheck.sv
XPROP_NETLIST ?= $(if $(SYNTH_NETLIST),$(SYNTH_NETLIST),build/flow/synth.v)
XPROP_SEED ?= 1

# run name, design sources
# The verdict file holds pass or the simulator's exit status, so that a crash
# or a compile error is never read as a pass.
define xprop_run
	@rm -rf $(XPROP_DIR)/$(1)
	@mkdir -p $(XPROP_DIR)/$(1)
	@printf '%s\n' $(CHECK_DEFINES) $(CELL_MODELS) $(SRAM_MODELS) $(2) $(XPROP_HARNESS) > $(XPROP_DIR)/$(1)/files.f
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

# CLOCK SKEW, CLOCK SLEW AND INSERTION DELAY
SKEW_DIR := $(CHECK_DIR)/skew
SKEW_DEF ?= build/flow/final.def
SKEW_SPEF ?= $(basename $(SKEW_DEF)).spef
SKEW_LIMIT_NS ?= 0.6
SKEW_SLEW_LIMIT_NS ?=
SKEW_RUNS ?= func-slow func-fast shift-slow shift-fast
# The folder that holds each mode's constraints as nr3d_MODE.sdc
SKEW_SDC_DIR ?= constraints

SKEW_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT_REF)/sg13g2_sram/lef/$(CHECK_SRAM).lef
SKEW_LIBS_slow := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/$(CHECK_SRAM)_slow_1p08V_125C.lib
SKEW_LIBS_fast := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT_REF)/sg13g2_sram/lib/$(CHECK_SRAM)_fast_1p32V_m55C.lib
SKEW_RC_SETUP ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
SKEW_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# report folder, runs (mode-corner), skew limit, slew limit, constraint folder
# One timer session for each mode and corner, four at a time.
define skew_runs
	@mkdir -p $(1)
	@for run in $(2); do \
	  mode=$${run%-*}; \
	  corner=$${run#*-}; \
	  case $$corner in slow) libs="$(SKEW_LIBS_slow)";; fast) libs="$(SKEW_LIBS_fast)";; *) libs=;; esac; \
	  SKEW_MODE=$$mode SKEW_CORNER=$$corner SKEW_SDC=$(5)/nr3d_$$mode.sdc \
	  SKEW_DEF=$(SKEW_DEF) SKEW_SPEF=$(SKEW_SPEF) SKEW_LEFS="$(SKEW_LEFS)" SKEW_LIBS="$$libs" \
	  SKEW_RC_SETUP=$(SKEW_RC_SETUP) SKEW_RCX_RULES=$(SKEW_RCX_RULES) SKEW_REPORTS=$(1)/$$run \
	  SKEW_LIMIT_NS=$(3) SKEW_SLEW_LIMIT_NS=$(4) \
	  $(call SKEW_RUN,checks/clock_skew.tcl) > $(1)/$$run.log 2>&1 & \
	done; \
	wait
	@for run in $(2); do \
	  if grep -q '^CLOCK SKEW' $(1)/$$run.log; then \
	    grep '^clock_skew\|^clock_insertion\|^CLOCK SKEW' $(1)/$$run.log; \
	  else \
	    tail -5 $(1)/$$run.log; \
	    echo "CLOCK SKEW FAIL $$run: no verdict, see $(1)/$$run.log"; \
	  fi; \
	done
endef

.PHONY: check-skew check-skew-selftest

check-skew:
	@if [ ! -f $(SKEW_DEF) ]; then \
	  echo "check-skew: FAIL ($(SKEW_DEF) does not exist)"; \
	  exit 1; \
	fi
	$(call skew_runs,$(SKEW_DIR),$(SKEW_RUNS),$(SKEW_LIMIT_NS),$(SKEW_SLEW_LIMIT_NS),$(SKEW_SDC_DIR))
	@passed=$$(cat $(foreach run,$(SKEW_RUNS),$(SKEW_DIR)/$(run).log) | grep -c '^CLOCK SKEW PASS'); \
	if [ $$passed -eq $(words $(SKEW_RUNS)) ]; then \
	  echo "check-skew: PASS ($$passed of $(words $(SKEW_RUNS)) modes and corners)"; \
	else \
	  echo "check-skew: FAIL ($$passed of $(words $(SKEW_RUNS)) modes and corners passed)"; \
	  exit 1; \
	fi

# BROKEN INPUT
# A skew limit of zero and a clock slew limit of 1 ps, which no layout meets,
# must fail both parts of one run. A copy of the functional SDC that puts
# cfg_clk on a data port leaves that clock no clock pin, and the run must fail
# for want of its insertion delay.
SKEW_MOVED_CLOCK_EDIT := s/-period $$cfg_period \[get_ports cfg_clk\]/-period $$cfg_period [get_ports reg_req]/
SKEW_MOVED_CLOCK_DIR := $(SKEW_DIR)/selftest-insertion

check-skew-selftest:
	@if [ ! -f $(SKEW_DEF) ]; then \
	  echo "check-skew-selftest: FAIL ($(SKEW_DEF) does not exist)"; \
	  exit 1; \
	fi
	$(call skew_runs,$(SKEW_DIR)/selftest,func-slow,0,0.001,constraints)
	@rm -rf $(SKEW_MOVED_CLOCK_DIR)
	@mkdir -p $(SKEW_MOVED_CLOCK_DIR)
	@sed '$(SKEW_MOVED_CLOCK_EDIT)' constraints/nr3d_func.sdc > $(SKEW_MOVED_CLOCK_DIR)/nr3d_func.sdc
	@if cmp -s constraints/nr3d_func.sdc $(SKEW_MOVED_CLOCK_DIR)/nr3d_func.sdc; then \
	  echo "check-skew-selftest: FAIL (the edit left constraints/nr3d_func.sdc unchanged)"; \
	  exit 1; \
	fi
	$(call skew_runs,$(SKEW_MOVED_CLOCK_DIR),func-slow,$(SKEW_LIMIT_NS),$(SKEW_SLEW_LIMIT_NS),$(SKEW_MOVED_CLOCK_DIR))
	@if grep -q '^CLOCK SKEW FAIL func slow: pix_clk skew .* over 0.000 ns; .* over their slew limit' $(SKEW_DIR)/selftest/func-slow.log \
	  && grep -q '^CLOCK SKEW FAIL func slow: cfg_clk has no clock pins for its insertion delay' $(SKEW_MOVED_CLOCK_DIR)/func-slow.log; then \
	  echo "check-skew-selftest: PASS (the tight limits and the moved clock failed as expected)"; \
	else \
	  echo "check-skew-selftest: FAIL (a broken input was not caught, logs $(SKEW_DIR)/selftest and $(SKEW_MOVED_CLOCK_DIR))"; \
	  exit 1; \
	fi

# SCAN SHIFT
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_NETLIST ?= build/flow/final.v
SCAN_REPORT ?= build/flow/reports/scan_stitch/scan_chains.rpt
SCAN_SEED ?= 1

# The layout's scan report, where it exists, must give the traced lengths.
SCAN_TRACE = python3 checks/scan_shift.py $(1) --header $(2) $(if $(wildcard $(SCAN_REPORT)),--report $(SCAN_REPORT))

# run name, netlist, folder of scan_chains.svh
define scan_run
	@printf '%s\n' +incdir+$(3) $(CHECK_DEFINES) $(CELL_MODELS) $(SRAM_MODELS) $(2) checks/scan_shift.sv > $(SCAN_DIR)/$(1)/files.f
	@$(call CHECK_SIM,$(SCAN_DIR)/$(1)/files.f,scan_shift,$(SCAN_SEED)) > $(SCAN_DIR)/$(1)/sim.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/$(1)/sim.log; then \
	  echo pass > $(SCAN_DIR)/$(1)/verdict.txt; \
	else \
	  echo "exit $$status" > $(SCAN_DIR)/$(1)/verdict.txt; \
	fi; \
	if grep -q '^SCAN SHIFT' $(SCAN_DIR)/$(1)/sim.log; then \
	  grep '^SCAN SHIFT' $(SCAN_DIR)/$(1)/sim.log | tail -20; \
	else \
	  tail -20 $(SCAN_DIR)/$(1)/sim.log; \
	fi
endef

.PHONY: check-scan check-scan-selftest

check-scan:
	@if [ ! -f $(SCAN_NETLIST) ]; then \
	  echo "check-scan: FAIL ($(SCAN_NETLIST) does not exist)"; \
	  exit 1; \
	fi
	@rm -rf $(SCAN_DIR)/netlist
	@mkdir -p $(SCAN_DIR)/netlist
	@$(call SCAN_TRACE,$(SCAN_NETLIST),$(SCAN_DIR)/netlist/scan_chains.svh) \
	  || { echo "check-scan: FAIL (the chains do not trace in $(SCAN_NETLIST))"; exit 1; }
	$(call scan_run,netlist,$(SCAN_NETLIST),$(SCAN_DIR)/netlist)
	@if [ "$$(cat $(SCAN_DIR)/netlist/verdict.txt)" = pass ]; then \
	  echo "check-scan: PASS"; \
	else \
	  echo "check-scan: FAIL ($$(cat $(SCAN_DIR)/netlist/verdict.txt), log $(SCAN_DIR)/netlist/sim.log)"; \
	  exit 1; \
	fi

# BROKEN INPUT
# A copy of the netlist with chain 3 cut at its scan input. The trace must
# reject it, and the shift at the good netlist's lengths must fail on chain 3
# alone.
SCAN_CUT_EDIT := s/(scan_in\[3\])/(1'b0)/

check-scan-selftest:
	@if [ ! -f $(SCAN_NETLIST) ]; then \
	  echo "check-scan-selftest: FAIL ($(SCAN_NETLIST) does not exist)"; \
	  exit 1; \
	fi
	@rm -rf $(SCAN_DIR)/cut
	@mkdir -p $(SCAN_DIR)/cut
	@sed "$(SCAN_CUT_EDIT)" $(SCAN_NETLIST) > $(SCAN_DIR)/cut/netlist.v
	@if cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/cut/netlist.v; then \
	  echo "check-scan-selftest: FAIL (the edit left $(SCAN_NETLIST) unchanged)"; \
	  exit 1; \
	fi
	@$(call SCAN_TRACE,$(SCAN_NETLIST),$(SCAN_DIR)/cut/scan_chains.svh) > $(SCAN_DIR)/cut/trace_good.log \
	  || { echo "check-scan-selftest: FAIL (the chains do not trace in $(SCAN_NETLIST))"; exit 1; }
	@if $(call SCAN_TRACE,$(SCAN_DIR)/cut/netlist.v,$(SCAN_DIR)/cut/unused.svh) > $(SCAN_DIR)/cut/trace_cut.log; then \
	  echo "check-scan-selftest: FAIL (the trace accepted the cut chain)"; \
	  exit 1; \
	fi
	@grep '^SCAN CHAINS FAIL' $(SCAN_DIR)/cut/trace_cut.log
	$(call scan_run,cut,$(SCAN_DIR)/cut/netlist.v,$(SCAN_DIR)/cut)
	@if [ "$$(cat $(SCAN_DIR)/cut/verdict.txt)" != pass ] \
	  && grep -q '^SCAN SHIFT FAIL: 1 of 8 chains' $(SCAN_DIR)/cut/sim.log \
	  && grep -Eq '^SCAN SHIFT chain 3: .* [1-9][0-9]* wrong' $(SCAN_DIR)/cut/sim.log \
	  && grep -q '^SCAN CHAINS FAIL: chain 3 ' $(SCAN_DIR)/cut/trace_cut.log; then \
	  echo "check-scan-selftest: PASS (the cut chain failed the trace and the shift)"; \
	else \
	  echo "check-scan-selftest: FAIL (the cut chain was not caught, logs in $(SCAN_DIR)/cut)"; \
	  exit 1; \
	fi
