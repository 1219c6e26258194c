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
-include eco2/eco2.mk
-include fast/fast.mk
-include wide/wide.mk
-include tests/unit/unit.mk

SIGNOFF_CONFIG := signoff/nr3d.toml
ECO_SIGNOFF_CONFIG := signoff/nr3d_eco1.toml
COMPACT_SIGNOFF_CONFIG := signoff/nr3d_compact.toml
LOWPOWER_SIGNOFF_CONFIG := signoff/nr3d_lowpower.toml
ECO2_SIGNOFF_CONFIG := signoff/nr3d_eco2.toml
FAST_SIGNOFF_CONFIG := signoff/nr3d_fast.toml
WIDE_SIGNOFF_CONFIG := signoff/nr3d_wide.toml
SIGNOFF_FLAGS ?=

.PHONY: model-test
model-test:
	python3 -m pytest model -q

# CONTINUOUS INTEGRATION
# Function of release 1.0 and of the patched copies of ECO 1, the low-power
# derivative with its unit benches, ECO 2, the fast grade and the wide
# derivative with their mutants, then for release 1.0, the compact, low-power
# and wide derivatives the flow through placement, equivalence, the floorplan
# targets and the early constraint run. ECO 2 has no flow of its own before
# routing, and the fast grade's starts from release 1.1's routed layout.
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

.PHONY: ci-lowpower-function ci-lowpower-early ci-lowpower-floorplan
ci-lowpower-function: lowpower-src
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-lowpower-function

ci-lowpower-early: lowpower-place
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) --early $(LOWPOWER_DIR)/placed.def --out $(SIGNOFF_OUT)/ci-lowpower-early

ci-lowpower-floorplan: lowpower-place
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(LOWPOWER_DIR)/placed.def \
	  FLOORPLAN_FLAGS="--variant-settings $(COMPACT_SETTINGS) --utilization $(LOWPOWER_UTILIZATION_PCT) --max-die-area $(COMPACT_DIE_AREA_UM2)"

.PHONY: ci-eco2-function
ci-eco2-function: eco2-src
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci-eco2-function

.PHONY: ci-fast-function
ci-fast-function: fast-src
	signoff run $(FAST_SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci-fast-function

.PHONY: ci-wide-function ci-wide-early ci-wide-floorplan
ci-wide-function: wide-src
	signoff run $(WIDE_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci-wide-function

ci-wide-early: wide-place
	signoff run $(WIDE_SIGNOFF_CONFIG) --early $(WIDE_DIR)/placed.def --out $(SIGNOFF_OUT)/ci-wide-early

ci-wide-floorplan: wide-place
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(WIDE_DIR)/placed.def SRAM_LEF=$(WIDE_SRAM_LEF) \
	  FLOORPLAN_FLAGS="--variant-settings $(WIDE_SETTINGS) --utilization $(WIDE_UTILIZATION_PCT) \
	    --max-die-area $(WIDE_DIE_AREA_UM2) --sram-master $(WIDE_SRAM)"

ci:
	$(MAKE) doc-links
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
	$(MAKE) ci-lowpower-function
	$(MAKE) lowpower-unit power-units-selftest
	$(MAKE) lowpower-flow-ci
	$(MAKE) ci-lowpower-floorplan
	$(MAKE) ci-lowpower-early
	$(MAKE) eco2-model-test
	$(MAKE) ci-eco2-function
	$(MAKE) fast-model-test
	$(MAKE) ci-fast-function
	$(MAKE) wide-model-test
	$(MAKE) ci-wide-function
	$(MAKE) wide-flow-ci
	$(MAKE) ci-wide-floorplan
	$(MAKE) ci-wide-early
	@echo "ci: 26 passed, 0 failed"

# SIGN-OFF
# make signoff builds the newest release of each grade from a clean checkout
# to GDS: the fast grade (release 3.0), with release 1.1's layout as its
# frozen start, and the wide derivative (release 4.0). It runs the whole
# sign-off and the project's own checks on each.
# make signoff-earlier does the same for release 1.0, ECO 1 (release 1.1) on
# its routed database, the compact derivative (release 2.0), the low-power
# derivative (release 2.1) and ECO 2 (release 2.2) on release 2.1's routed
# database.
.PHONY: signoff signoff-earlier
signoff:
	$(MAKE) fast-final
	status=0; \
	signoff run $(FAST_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/nr3d_fast || status=1; \
	$(MAKE) -k fast-checks || status=1; \
	$(MAKE) wide-final || status=1; \
	signoff run $(WIDE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/nr3d_wide || status=1; \
	$(MAKE) -k wide-checks || status=1; \
	exit $$status

signoff-earlier:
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
	$(MAKE) lowpower-final || status=1; \
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/nr3d_lowpower || status=1; \
	$(MAKE) -k lowpower-checks || status=1; \
	$(MAKE) eco2-final || status=1; \
	signoff run $(ECO2_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/nr3d_eco2 || status=1; \
	$(MAKE) -k eco2-checks || status=1; \
	exit $$status

# DOCUMENTS
# The README was split into the README and the release notes after 99f818d.
# Release 4.0's memory choice moved from the open items to the closed ones.
README_BEFORE_SPLIT := 99f818d
DOC_FILES := README.md $(wildcard doc/*.rst runs/*.rst) tools/README.rst tests/cases/README.rst

.PHONY: doc-links readme-split
doc-links:
	python3 checks/doc_links.py $(DOC_FILES)

readme-split:
	mkdir -p build
	git show $(README_BEFORE_SPLIT):README.md > build/readme_before_split.md
	python3 checks/readme_split.py --old build/readme_before_split.md --readme README.md \
	  --notes doc/releases.rst --closed "the memory choice of release 4.0"

# RELEASE
# Sign-off of all seven layouts from the checkout, the release bars of release
# 4.0, then its hand-off views.
.PHONY: release
release:
	$(MAKE) signoff-earlier
	$(MAKE) signoff
	signoff run $(WIDE_SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release
	$(MAKE) handoff

.PHONY: help
help:
	@echo "targets: bench cases model-test synth floorplan place route final check-floorplan equiv ci signoff handoff release"
	@echo "ECO 1: eco-src eco-bench eco-synth eco eco-final eco-checks handoff-1.1 handoff-1.0"
	@echo "compact derivative: compact-synth compact-floorplan compact-place compact-route compact-final compact-equiv compact-stage-paths compact-checks handoff-2.0"
	@echo "low-power derivative: lowpower-src lowpower-bench lowpower-unit lowpower-synth lowpower-place lowpower-route lowpower-final lowpower-equiv lowpower-checks handoff-2.1 signoff-earlier"
	@echo "ECO 2: eco2-src eco2-model-test eco2-bench eco2-bench-sim eco2-synth eco2 eco2-final eco2-paths eco2-checks handoff-2.2"
	@echo "fast grade: fast-src fast-model-test fast-bench fast-bench-sim fast-synth fast-place fast-route fast-final fast-equiv fast-unit-paths fast-stage-paths fast-congestion fast-checks fast-trial-place fast-trial-unit-paths"
