# Unit testbenches of the way and the shared leaf units, built with Verilator into build/unit.
# Use from the repository root: make -f tests/unit/unit.mk unit (or unit-lint, or UNIT_PLUSARGS=+break).

UNIT_DIR      := build/unit
UNIT_MODELS   := $(sort $(wildcard tb/models/*.v))
UNIT_VFLAGS   := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style tests/unit/lint.vlt
UNIT_PLUSARGS ?=

UNIT_TESTS := ste_way_tb ste_fifo_tb ste_mbist_tb ste_mbist_ctrl_tb ste_nat_tb

ste_way_tb_RTL        := rtl/ste_pkg.sv rtl/ste_way.sv rtl/ste_way_bank.sv rtl/ste_mbist.sv \
                         rtl/ste_sram_256x128.sv rtl/ste_sram_256x64.sv rtl/ste_clock_gate.sv
ste_fifo_tb_RTL       := rtl/ste_pkg.sv rtl/ste_response.sv rtl/ste_event.sv rtl/ste_clock_gate.sv
ste_mbist_tb_RTL      := rtl/ste_pkg.sv rtl/ste_mbist.sv rtl/ste_sram_256x128.sv rtl/ste_sram_256x64.sv
ste_mbist_ctrl_tb_RTL := rtl/ste_pkg.sv rtl/ste_mbist_ctrl.sv
ste_nat_tb_RTL        := rtl/ste_pkg.sv rtl/ste_nat.sv rtl/ste_mbist.sv rtl/ste_sram_256x64.sv rtl/ste_clock_gate.sv

UNIT_LINT_RTL := rtl/ste_pkg.sv rtl/ste_sram_256x128.sv rtl/ste_sram_256x64.sv rtl/ste_clock_gate.sv \
                 rtl/ste_way.sv rtl/ste_way_bank.sv rtl/ste_mbist.sv rtl/ste_nat.sv rtl/ste_event.sv \
                 rtl/ste_response.sv rtl/ste_mbist_ctrl.sv
UNIT_LINT_TOPS := ste_way ste_nat ste_event ste_response ste_mbist_ctrl

.PHONY: unit unit-lint unit-parse $(addprefix run-,$(UNIT_TESTS))

unit: $(addprefix run-,$(UNIT_TESTS))

# Each run ends with a PASS or FAIL line, and a run without PASS stops make
$(addprefix run-,$(UNIT_TESTS)): run-%: $(UNIT_DIR)/%/sim
	@$< +verilator+quiet $(UNIT_PLUSARGS) > $(UNIT_DIR)/$*.log 2>&1 || true
	@grep -E '^(PASS|FAIL)' $(UNIT_DIR)/$*.log | tail -n 1 | tee $(UNIT_DIR)/$*.verdict
	@grep -q '^PASS' $(UNIT_DIR)/$*.verdict

.SECONDEXPANSION:
$(UNIT_DIR)/%/sim: $$(%_RTL) tests/unit/%.sv $(UNIT_MODELS) tests/unit/lint.vlt
	@mkdir -p $(UNIT_DIR)
	verilator $(UNIT_VFLAGS) --top-module $* -o sim -Mdir $(UNIT_DIR)/$* $($*_RTL) $(UNIT_MODELS) tests/unit/$*.sv > $(UNIT_DIR)/$*.build.log 2>&1 || (tail -n 20 $(UNIT_DIR)/$*.build.log; exit 1)

# The kit cells come from the unit models here, since Verilator takes no Liberty
unit-lint:
	@for top in $(UNIT_LINT_TOPS); do \
	  verilator --lint-only -Wall --top-module $$top tests/unit/lint.vlt $(UNIT_LINT_RTL) $(UNIT_MODELS) || exit 1; \
	done
	@echo "PASS unit-lint"

# Slang is stricter than Verilator (a name must be declared before its first use)
UNIT_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

unit-parse:
	@for top in $(UNIT_LINT_TOPS); do \
	  yosys -q -p "read_liberty -lib $(UNIT_KIT_LIBS); read_slang $(UNIT_LINT_RTL) --top $$top; hierarchy -check -top $$top" || exit 1; \
	done
	@echo "PASS unit-parse"
