.DEFAULT_GOAL := help

# KIT AND PLATFORM
# The machine's usual places, where the environment gives none.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

-include tools/tools.mk
-include tools/sim.mk
-include flow/flow.mk
-include tb/tb.mk
-include checks/checks.mk
-include checks/own.mk
-include checks/power.mk
-include eco/eco.mk
-include flow/compact.mk
-include lowpower/lowpower.mk

SIGNOFF_CONFIG := signoff/nr3d.toml
ECO_SIGNOFF_CONFIG := signoff/nr3d_eco1.toml
COMPACT_SIGNOFF_CONFIG := signoff/nr3d_compact.toml
SIGNOFF_FLAGS ?=

.PHONY: model-test
model-test:
	python3 -m pytest model -q

# CONTINUOUS INTEGRATION
# Function of release 1.0 and of the ECO's patched copy, then for release 1.0
# and the compact derivative the flow through placement, equivalence, the
# floorplan targets and the early constraint run.
SIGNOFF_OUT := build/signoff

.PHONY: ci ci-function ci-eco-function ci-early
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci-function

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/placed.def --out $(SIGNOFF_OUT)/ci-early

ci-eco-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-eco-function

.PHONY: ci-compact-early ci-compact-floorplan
ci-compact-early: compact-place
	signoff run $(COMPACT_SIGNOFF_CONFIG) --early $(COMPACT_DIR)/placed.def --out $(SIGNOFF_OUT)/ci-compact-early

ci-compact-floorplan: compact-place
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(COMPACT_DIR)/placed.def \
	  FLOORPLAN_FLAGS="--variant-settings $(COMPACT_SETTINGS) --utilization $(COMPACT_UTILIZATION_PCT) --max-die-area $(COMPACT_DIE_AREA_UM2)"

ci:
	$(MAKE) model-test
	$(MAKE) check-xprop-rtl check-xprop-selftest
	$(MAKE) ci-function
	$(MAKE) eco-model-test
	$(MAKE) ci-eco-function
	$(MAKE) flow-ci
	$(MAKE) check-floorplan check-floorplan-selftest
	$(MAKE) ci-early
	$(MAKE) compact-flow-ci
	$(MAKE) ci-compact-floorplan
	$(MAKE) ci-compact-early
	@echo "ci: 11 passed, 0 failed"

# SIGN-OFF
# Release 1.0 from a clean checkout to GDS, its whole sign-off run and the
# project's own checks, then ECO 1 on its routed database and the compact
# derivative from its own synthesis, each with the same.
.PHONY: signoff
signoff:
	$(MAKE) final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/nr3d || status=1; \
	$(MAKE) -k check-xprop XPROP_NETLIST=build/flow/final.v check-scan check-skew \
	  check-floorplan FLOORPLAN_DEF=build/flow/final.def || status=1; \
	$(MAKE) eco-final || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/nr3d_eco1 || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	$(MAKE) compact-final || status=1; \
	signoff run $(COMPACT_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/nr3d_compact || status=1; \
	$(MAKE) -k compact-checks || status=1; \
	exit $$status

# RELEASE
# Sign-off from the checkout, the release bars of the compact derivative,
# then its hand-off views.
.PHONY: release
release:
	$(MAKE) signoff
	signoff run $(COMPACT_SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release
	$(MAKE) handoff

.PHONY: help
help:
	@echo "targets: bench cases model-test synth floorplan place route final check-floorplan equiv ci signoff handoff release"
	@echo "ECO 1: eco-src eco-bench eco-synth eco eco-final eco-checks handoff-1.1 handoff-1.0"
	@echo "compact derivative: compact-synth compact-floorplan compact-place compact-route compact-final compact-equiv compact-paths compact-checks"
