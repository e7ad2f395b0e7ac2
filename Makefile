# Neepawa-STE build: simulation, models, layout flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

RTL_FILES := rtl/ste_pkg.sv $(filter-out rtl/ste_pkg.sv,$(sort $(wildcard rtl/*.sv)))

help:
	@echo "targets: bench model test-model unit lint ci-flow signoff-early signoff-function signoff handoff"

# Lint of the whole RTL. Package constants that only the bench reads are
# left unused by the RTL, and the simulation-only checking flags start at 0
# by their declaration.
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
	  -Wno-UNUSEDPARAM -Wno-PROCASSINIT \
	  $(RTL_FILES) --top-module ste -y $(FLOW_HOME)/platforms/asap7/verilog \
	  tb/models/*.v

# Reference model tests
test-model:
	python3 -m pytest -q tests/test_model.py

-include tb/tb.mk
-include model/model.mk
-include tests/unit/unit.mk
-include flow/flow.mk
-include flow/handoff.mk
-include $(sort $(wildcard checks/*.mk))
include signoff/signoff.mk

.PHONY: help lint test-model

# Everything CI runs, each step counted, with a closing tally
CI_STEPS := test-model unit signoff-function ci-flow check-floorplan signoff-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci
