# Smoke test of the top level: make -f tests/smoke/Makefile (from the repository root)

BUILD ?= build/smoke
RTL ?= rtl/ste_pkg.sv $(filter-out rtl/ste_pkg.sv,$(wildcard rtl/*.sv))
MODELS := $(sort $(wildcard tb/models/*.v))
TB := tests/smoke/ste_smoke_tb.sv

.PHONY: smoke smoke-wrong

$(BUILD)/Vste_smoke_tb: $(RTL) $(MODELS) $(TB)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
	  --top-module ste_smoke_tb --Mdir $(BUILD)/obj -o ../Vste_smoke_tb $(RTL) $(MODELS) $(TB) \
	  > $(BUILD)/build.log 2>&1 || (tail -20 $(BUILD)/build.log; false)

smoke: $(BUILD)/Vste_smoke_tb
	$(BUILD)/Vste_smoke_tb | tee $(BUILD)/smoke.log
	grep -q "^SMOKE PASS" $(BUILD)/smoke.log

# The test must fail when one expectation is turned around
smoke-wrong: $(BUILD)/Vste_smoke_tb
	! $(BUILD)/Vste_smoke_tb +wrong > $(BUILD)/smoke_wrong.log 2>&1
	grep -q "error: lookup B status" $(BUILD)/smoke_wrong.log
