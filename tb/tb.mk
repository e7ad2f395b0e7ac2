# Top-level testbench: one Verilator build, then one run per test

BENCH_DIR    := build/bench
BENCH_BIN    := $(BENCH_DIR)/ste_tb
BENCH_TESTS  := basic displace epoch aging bulk config nat reset mbist mbist_fault illegal workload
BENCH_SEED   ?= 1
BENCH_PERIOD ?= 0.889

BENCH_RTL    := rtl/ste_pkg.sv $(filter-out rtl/ste_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := $(sort $(wildcard tb/models/*.v))
BENCH_FILES  := tb/ste_tb_pkg.sv tb/ste_tb.sv

# Faults planted by the SRAM models: stuck-at bits (ADDR:BIT:VALUE, with READS for an
# intermittent fault) and coupling faults (AGGRESSOR:VICTIM:BIT:VALUE). In every engine the
# first run reports one fault and the later runs another, at complementary macro and address bits.
BENCH_ARGS_mbist_fault := +sram_fault_way0_key4=36:5:1:3 +sram_couple_way0_result5=240:219:63:1 \
                          +sram_fault_way1_result0=90:17:1:3 +sram_couple_way1_result3=229:165:40:0 \
                          +sram_fault_way2_key1=153:100:1:3 +sram_couple_way2_result4=110:102:0:1 \
                          +sram_fault_way3_result1=60:17:1:3 +sram_fault_way3_result2=195:2:1 \
                          +sram_fault_nat=231:40:0:2 +sram_couple_nat=156:24:3:0

# Our own SRAM models write whole words, unlike the kit's behavioural ones
$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/tb.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module ste_tb \
	  --Mdir $(BENCH_DIR)/obj --build-jobs 3 -o ../ste_tb \
	  -Irtl $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_TESTS))

bench-build: $(BENCH_BIN)

bench: $(BENCH_BIN)
	@failed=""; \
	for test in $(BENCH_TESTS); do \
	  $(MAKE) --no-print-directory bench-$$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi; \
	echo "bench passed"

$(addprefix bench-,$(BENCH_TESTS)): bench-%: $(BENCH_BIN)
	@start=$$(date +%s.%N); \
	$(BENCH_BIN) +test=$* $(BENCH_ARGS_$*) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -h -e '^FIGURE' -e '^# ' $(BENCH_DIR)/$*.log || true; \
	if [ "$$(grep -v '^- ' $(BENCH_DIR)/$*.log | tail -n 1)" = "BENCH PASS" ]; then \
	  printf 'PASS %-10s %5.2f s\n' $* $$seconds; \
	else \
	  printf 'FAIL %-10s %5.2f s (%s)\n' $* $$seconds $(BENCH_DIR)/$*.log; \
	  grep -m 5 '^ERROR' $(BENCH_DIR)/$*.log; exit 1; \
	fi
