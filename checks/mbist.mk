# Memory-path rules on the final netlists, and MBIST of every macro in netlist simulation

CHECKS_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECKS_BANKS = $(shell sed -n 's/^ *localparam int BANKS = \([0-9][0-9]*\);.*/\1/p' rtl/ste_pkg.sv)

# Netlists under check
WAY_NETLIST ?= build/flow/ste_way/6_final.v
TOP_NETLIST ?= build/flow/ste/6_final.v

# Memory paths
MEMORY_DIR := build/checks/memory
MEMORY_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA SIMPLE INVBUF SEQ, \
  $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))
MEMORY_LEFS := $(CHECKS_PLATFORM)/lef/fakeram_256x128.lef $(CHECKS_PLATFORM)/lef/fakeram_256x64.lef
MEMORY_RUN := python3 checks/memory_paths.py --liberty $(MEMORY_LIBERTY) --macro-lef $(MEMORY_LEFS)

check-memory-paths-ste_way:
	@mkdir -p $(MEMORY_DIR)
	@$(MEMORY_RUN) --netlist $(WAY_NETLIST) --top ste_way \
	  --expect fakeram_256x128=$(CHECKS_BANKS) fakeram_256x64=$(CHECKS_BANKS) \
	  --report $(MEMORY_DIR)/ste_way.txt

# The ways are black boxes at the top, and their netlist gives the port directions
check-memory-paths-ste:
	@mkdir -p $(MEMORY_DIR)
	@$(MEMORY_RUN) --netlist $(TOP_NETLIST) --top ste --block $(WAY_NETLIST) \
	  --expect fakeram_256x128=0 fakeram_256x64=1 \
	  --report $(MEMORY_DIR)/ste.txt

# MBIST simulation
MBIST_DIR := build/checks/mbist
MBIST_CELL_DIR := $(MBIST_DIR)/cells
MBIST_KIT_CELLS := $(foreach group,AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020, \
  $(CHECKS_PLATFORM)/verilog/stdcell/asap7sc7p5t_$(group).v)
MBIST_BIN := $(MBIST_DIR)/mbist_tb
MBIST_VVP := $(MBIST_DIR)/mbist_tb.vvp
MBIST_SOURCES := checks/mbist_fakeram.v checks/mbist_cells.v checks/mbist_tb.sv
MBIST_FILES = $(MBIST_CELL_DIR)/*.v checks/mbist_cells.v checks/mbist_fakeram.v \
  $(WAY_NETLIST) $(TOP_NETLIST) checks/mbist_tb.sv

# Verilator by default; Icarus runs the same bench in four states, at about a minute a run
MBIST_SIMULATOR ?= verilator
ifeq ($(MBIST_SIMULATOR),icarus)
MBIST_EXE := $(MBIST_VVP)
MBIST_RUN := vvp -n $(MBIST_VVP)
else
MBIST_EXE := $(MBIST_BIN)
MBIST_RUN := $(MBIST_BIN)
endif

# Fault: one result SRAM in a way and the NAT SRAM, each with one stuck bit
MBIST_FAULT_WAY ?= 2
MBIST_FAULT_BANK ?= 3
MBIST_FAULT_WAY_ADDR ?= 90
MBIST_FAULT_NAT_ADDR ?= 195
MBIST_EXPECT_WAY_MACRO = $(shell echo $$(( $(CHECKS_BANKS) + $(MBIST_FAULT_BANK) )))
MBIST_EXPECT_WAY_ADDR ?= $(MBIST_FAULT_WAY_ADDR)
MBIST_EXPECT_NAT_ADDR ?= $(MBIST_FAULT_NAT_ADDR)
MBIST_FAULTS = '+fault_path0=u_way$(MBIST_FAULT_WAY).g_bank[$(MBIST_FAULT_BANK)].u_bank.u_result_sram.u_macro' \
  +fault_addr0=$(MBIST_FAULT_WAY_ADDR) +fault_bit0=17 +fault_value0=1 \
  +fault_path1=u_nat.u_bitmap.u_macro +fault_addr1=$(MBIST_FAULT_NAT_ADDR) +fault_bit1=40 +fault_value1=0 \
  +expect_macro$(MBIST_FAULT_WAY)=$(MBIST_EXPECT_WAY_MACRO) +expect_addr$(MBIST_FAULT_WAY)=$(MBIST_EXPECT_WAY_ADDR) \
  +expect_macro4=0 +expect_addr4=$(MBIST_EXPECT_NAT_ADDR)

# Kit models of the combinational cells, copied into every threshold-voltage flavour
$(MBIST_CELL_DIR)/cells.stamp: $(MBIST_KIT_CELLS)
	@mkdir -p $(MBIST_CELL_DIR)
	@for file in $(MBIST_KIT_CELLS); do \
	  for flavour in L R SL; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $$file > $(MBIST_CELL_DIR)/$$(basename $$file .v)_$$flavour.v || exit 1; \
	  done; \
	done
	@touch $@

# Keyed on content, so that a build from other netlists is never reused
$(MBIST_DIR)/netlists.key: mbist-force
	@python3 flow/stamp.py $@ $(TOP_NETLIST) $(WAY_NETLIST) \
	  || { echo "mbist: FAIL, netlist missing"; exit 1; }

$(MBIST_BIN): $(MBIST_DIR)/netlists.key $(MBIST_CELL_DIR)/cells.stamp $(MBIST_SOURCES) checks/mbist.mk
	@echo "mbist: building the netlist simulation with Verilator"
	@start=$$(date +%s); \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module mbist_tb --Mdir $(MBIST_DIR)/obj --build-jobs 2 -o ../mbist_tb \
	  $(MBIST_FILES) > $(MBIST_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(MBIST_DIR)/build.log; echo "mbist: FAIL, the netlist simulation did not build"; exit 1; }; \
	echo "mbist: built in $$(( $$(date +%s) - start )) s"

$(MBIST_VVP): $(MBIST_DIR)/netlists.key $(MBIST_CELL_DIR)/cells.stamp $(MBIST_SOURCES) checks/mbist.mk
	@echo "mbist: building the netlist simulation with Icarus"
	@TMPDIR=/tmp iverilog -g2012 -s mbist_tb -o $@ $(MBIST_FILES) > $(MBIST_DIR)/build_icarus.log 2>&1 \
	  || { tail -n 30 $(MBIST_DIR)/build_icarus.log; echo "mbist: FAIL, the netlist simulation did not build"; exit 1; }

define mbist_run
	@start=$$(date +%s.%N); \
	$(MBIST_RUN) $(2) > $(MBIST_DIR)/$(1)_$(MBIST_SIMULATOR).log 2>&1; \
	code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -e '^engine' -e '^FAULT' -e '^ERROR' $(MBIST_DIR)/$(1)_$(MBIST_SIMULATOR).log; \
	if [ $$code -eq 0 ] && grep -q '^MBIST PASS' $(MBIST_DIR)/$(1)_$(MBIST_SIMULATOR).log; then \
	  echo "$(1): PASS, $$(grep '^MBIST PASS' $(MBIST_DIR)/$(1)_$(MBIST_SIMULATOR).log | sed 's/^MBIST PASS, //'), $(MBIST_SIMULATOR) $$seconds s"; \
	else \
	  echo "$(1): FAIL, exit $$code, log in $(MBIST_DIR)/$(1)_$(MBIST_SIMULATOR).log"; exit 1; \
	fi
endef

check-mbist: $(MBIST_EXE)
	$(call mbist_run,check-mbist,)

check-mbist-fault: $(MBIST_EXE)
	$(call mbist_run,check-mbist-fault,$(MBIST_FAULTS))

# One stuck bit in each macro in turn, each found by its own engine with its own
# macro number and address
check-mbist-macros: $(MBIST_EXE)
	@banks=$(CHECKS_BANKS); found=0; missed=0; table=$(MBIST_DIR)/check-mbist-macros_$(MBIST_SIMULATOR).txt; \
	start=$$(date +%s.%N); : > $$table; \
	run() { \
	  address=$$(( ($$1 * 67 + $$2 * 29 + 13) % 256 )); bit=$$(( address % $$4 )); value=$$(( address % 2 )); \
	  if $(MBIST_RUN) "+fault_path0=$$3" +fault_addr0=$$address +fault_bit0=$$bit +fault_value0=$$value \
	      +expect_macro$$1=$$2 +expect_addr$$1=$$address > $(MBIST_DIR)/check-mbist-macros_$(MBIST_SIMULATOR).log 2>&1; then \
	    result=found; found=$$((found + 1)); \
	  else \
	    result=MISSED; missed=$$((missed + 1)); \
	  fi; \
	  echo "engine $$1 macro $$2 address $$address bit $$bit stuck at $$value $$3: $$result" >> $$table; \
	}; \
	for way in 0 1 2 3; do \
	  for bank in $$(seq 0 $$((banks - 1))); do \
	    run $$way $$bank "u_way$$way.g_bank[$$bank].u_bank.u_key_sram.u_macro" 128; \
	    run $$way $$((banks + bank)) "u_way$$way.g_bank[$$bank].u_bank.u_result_sram.u_macro" 64; \
	  done; \
	done; \
	run 4 0 u_nat.u_bitmap.u_macro 64; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep MISSED $$table || true; \
	if [ $$missed -eq 0 ] && [ $$found -eq $$((8 * banks + 1)) ]; then \
	  echo "check-mbist-macros: PASS, $$found of $$((8 * banks + 1)) macros found at their address, $$seconds s, table in $$table"; \
	else \
	  echo "check-mbist-macros: FAIL, $$missed of $$((8 * banks + 1)) macros missed, table in $$table"; exit 1; \
	fi

.PHONY: check-memory-paths-ste_way check-memory-paths-ste check-mbist check-mbist-fault check-mbist-macros mbist-force
