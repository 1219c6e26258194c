# UNIT BENCHES OF THE LOW-POWER DERIVATIVE
# Each bench drives the patched copy's RTL and reads its internal signals, which the top-level
# bench may not do. UNIT_SRC can point at another copy, for example one with a mutant applied.
UNIT_DIR ?= build/unit-lp
UNIT_SRC ?= $(LOWPOWER_SRC)
UNIT_BENCHES := row_store
UNIT_SOURCES = $(addprefix $(UNIT_SRC)/,$(RTL_SOURCES))

$(UNIT_DIR)/%/obj/bench: tests/unit/%_tb.sv tests/unit/unit.mk $(UNIT_SRC)/stamp $(UNIT_SOURCES)
	@mkdir -p $(UNIT_DIR)/$*
	$(call UNIT_BUILD,$*_tb,$(UNIT_DIR)/$*/obj,$(UNIT_DIR)/$*/build.log,+define+FUNCTIONAL $(UNIT_SOURCES) $(BENCH_KIT_MODELS) $<)

# RUNS
# A bench passes when it exits 0 within two minutes with PASS as its verdict and no error. Each
# runs with two seeds.
UNIT_SEEDS := 1 2

.PHONY: lowpower-unit
lowpower-unit: $(foreach bench,$(UNIT_BENCHES),$(UNIT_DIR)/$(bench)/obj/bench)
	@failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  for seed in $(UNIT_SEEDS); do \
	    log=$(UNIT_DIR)/$$bench/run.seed$$seed.log; \
	    timeout 120 $(UNIT_DIR)/$$bench/obj/bench +seed=$$seed > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q "^PASS $$bench" $$log && ! grep -q -e '^FAIL' -e '$(BENCH_ERROR_MARK)' $$log; then \
	      echo "PASS $$bench seed $$seed"; \
	    else \
	      echo "FAIL $$bench seed $$seed: exit $$status, $$(grep -m 1 -e '^ERROR' -e '^FAIL' -e '$(BENCH_ERROR_MARK)' $$log)"; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed
