# Neepawa-STE build: simulation, models, layout flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

RTL_FILES := rtl/ste_pkg.sv $(filter-out rtl/ste_pkg.sv,$(sort $(wildcard rtl/*.sv)))

help:
	@echo "targets: bench model test-model unit lint ci-flow signoff-early signoff-function signoff"

# Lint of the whole RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
	  $(RTL_FILES) --top-module ste -y $(FLOW_HOME)/platforms/asap7/verilog \
	  tests/models/*.v

# Reference model tests
test-model:
	python3 -m pytest -q tests/test_model.py

-include tb/tb.mk
-include model/model.mk
-include tests/unit/unit.mk
-include flow/flow.mk
include signoff/signoff.mk

.PHONY: help lint test-model
