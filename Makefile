# Cordillera-3DNR block build
.DEFAULT_GOAL := help

-include tools/tools.mk
-include tools/sim.mk
-include flow/flow.mk
-include tb/tb.mk
-include checks/checks.mk
-include checks/own.mk

SIGNOFF_CONFIG := signoff/nr3d.toml

.PHONY: model-test
model-test:
	python3 -m pytest model -q

.PHONY: help
help:
	@echo "targets: bench cases model-test synth floorplan place route final check-floorplan equiv ci signoff"
