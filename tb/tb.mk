# BENCH
BENCH_DIR := build/tb
BENCH_TOP := nr3d_tb
BENCH_SOURCES := tb/nr3d_tb.sv
BENCH_CASES := tests/cases/cases.svh tests/cases/cases.hex tests/cases/pixels.hex
BENCH_JOBS ?= 4

ifndef RTL_SOURCES
RTL_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

BENCH_KIT_MODELS := \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

# FILE LIST
# One list serves both simulators: the RTL, the kit's SRAM and clock gate models, and the bench.
$(BENCH_DIR)/bench.f: design.json tb/tb.mk
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' +define+FUNCTIONAL +incdir+tests/cases $(RTL_SOURCES) $(BENCH_KIT_MODELS) $(BENCH_SOURCES) > $@

# COMPILED BENCH
# Built as sign-off builds it (BENCH_BUILD in tools/sim.mk).

$(BENCH_DIR)/obj/bench: $(BENCH_DIR)/bench.f $(RTL_SOURCES) $(BENCH_SOURCES) $(BENCH_CASES)
	$(call BENCH_BUILD,$(BENCH_DIR)/bench.f,$(BENCH_DIR)/obj,$(BENCH_DIR)/build.log)

# RUNS
.PHONY: bench bench-sim bench-widths cases
bench: $(BENCH_DIR)/obj/bench
	@mkdir -p $(BENCH_DIR)/compiled
	tb/run_bench.sh $(BENCH_DIR)/compiled $(BENCH_JOBS) $(BENCH_DIR)/obj/bench

bench-sim: $(BENCH_DIR)/bench.f
	@mkdir -p $(BENCH_DIR)/sim
	tb/run_bench.sh $(BENCH_DIR)/sim $(BENCH_JOBS) $(call BENCH_SIM,$(BENCH_DIR)/bench.f,$(BENCH_TOP),1)

# CASES
cases:
	python3 tests/cases/generate.py

# OTHER WINDOW WIDTHS
# Sign-off builds the default width only, so the other accepted widths run here with cases of their own.
BENCH_WIDTHS := 5 7

$(BENCH_DIR)/width%/cases/cases.svh: tests/cases/generate.py model/nr3d_model.py
	python3 tests/cases/generate.py --window-width $* --out $(BENCH_DIR)/width$*/cases

$(BENCH_DIR)/width%/bench.f: $(BENCH_DIR)/bench.f
	@mkdir -p $(@D)
	sed 's|^+incdir+tests/cases$$|+incdir+$(BENCH_DIR)/width$*/cases|' $< > $@
	echo '+define+BENCH_WINDOW_WIDTH=$*' >> $@

$(BENCH_DIR)/width%/obj/bench: $(BENCH_DIR)/width%/bench.f $(BENCH_DIR)/width%/cases/cases.svh $(RTL_SOURCES) $(BENCH_SOURCES)
	$(call BENCH_BUILD,$<,$(BENCH_DIR)/width$*/obj,$(BENCH_DIR)/width$*/build.log)

bench-widths: $(foreach width,$(BENCH_WIDTHS),$(BENCH_DIR)/width$(width)/obj/bench)
	@for width in $(BENCH_WIDTHS); do \
	  mkdir -p $(BENCH_DIR)/width$$width/runs; \
	  echo "window width $$width"; \
	  tb/run_bench.sh $(BENCH_DIR)/width$$width/runs $(BENCH_JOBS) $(BENCH_DIR)/width$$width/obj/bench \
	    +cases=$(BENCH_DIR)/width$$width/cases || failed=1; \
	done; \
	exit $${failed:-0}

# ONE RUN
# A single run in the simulator, for a quick test such as a planted fault's. It passes as sign-off's
# bench runs do: exit 0, BENCH PASS and no BENCH FAIL.
BENCH_RUN ?= +test=stalls +seed=1

.PHONY: bench-one
bench-one: $(BENCH_DIR)/bench.f
	$(call BENCH_SIM,$(BENCH_DIR)/bench.f,$(BENCH_TOP),1) $(BENCH_RUN) > $(BENCH_DIR)/one.log 2>&1; \
	  status=$$?; \
	  cat $(BENCH_DIR)/one.log; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_DIR)/one.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/one.log
