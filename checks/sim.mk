# Four-state netlist runs after reset, and scan flush through every chain

SIM_DIR := build/checks
SIM_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := $(SIM_DIR)/cells/asap7_cells.v
SIM_MODELS := $(SIM_CELLS) checks/sram_models.v
IVERILOG := TMPDIR=/tmp iverilog -g2012

# Netlists and chain reports under check
WAY_NETLIST ?= build/flow/ste_way/6_final.v
TOP_NETLIST ?= build/flow/ste/6_final.v
WAY_CHAINS ?= build/flow/ste_way/reports/scan_chains.txt
TOP_CHAINS ?= build/flow/ste/reports/scan_chains.txt

# Chains per level and their limit come from the layout flow. The flush
# fills a chain at the limit and then compares 200 bits through it, and a
# longer chain fails as never known.
SCAN_LIMIT := $(SCAN_MAX_LENGTH)
SCAN_LEVEL_CHAINS := $(SCAN_CHAINS)
SCAN_ENGINE_CHAINS := $(shell echo $$(( 5 * $(SCAN_LEVEL_CHAINS) )))
SCAN_CYCLES := $(shell echo $$(( $(SCAN_LIMIT) + 200 )))

$(SIM_CELLS): checks/cell_models.py
	@mkdir -p $(dir $@)
	@python3 checks/cell_models.py --kit $(SIM_KIT_MODELS) --out $@ > /dev/null

# Compile and run one netlist simulation: name, top module, sources, options
define sim_run
	@mkdir -p $(SIM_DIR)/$(1)
	@for file in $(3); do \
	  test -f $$file || { echo "FAIL $(1): no file $$file"; exit 1; }; \
	done
	@start=$$(date +%s.%N); \
	$(IVERILOG) -s $(2) $(4) -o $(SIM_DIR)/$(1)/sim $(3) > $(SIM_DIR)/$(1)/build.log 2>&1 \
	  || { tail -n 20 $(SIM_DIR)/$(1)/build.log; echo "FAIL $(1): the simulation did not build"; exit 1; }; \
	vvp -n $(SIM_DIR)/$(1)/sim > $(SIM_DIR)/$(1)/run.log 2>&1; \
	code=$$?; \
	printf "%.1f" $$(echo "$$(date +%s.%N) - $$start" | bc) > $(SIM_DIR)/$(1)/seconds; \
	test $$code -eq 0 || { tail -n 20 $(SIM_DIR)/$(1)/run.log; echo "FAIL $(1): vvp exit $$code"; exit 1; }
endef

# The bench closes with one FOURSTATE line
define fourstate_judge
	@grep -e '^FIGURE' -e '^ERROR' $(SIM_DIR)/$(1)/run.log; \
	seconds=$$(cat $(SIM_DIR)/$(1)/seconds); \
	result=$$(grep '^FOURSTATE ' $(SIM_DIR)/$(1)/run.log | tail -n 1); \
	case "$$result" in \
	  "FOURSTATE PASS "*) echo "PASS $(1): $${result#FOURSTATE PASS }, $$seconds s";; \
	  "FOURSTATE FAIL "*) echo "FAIL $(1): $${result#FOURSTATE FAIL }, $$seconds s"; exit 1;; \
	  *) echo "FAIL $(1): no result in $(SIM_DIR)/$(1)/run.log"; exit 1;; \
	esac
endef

check-fourstate-ste_way: $(SIM_MODELS)
	$(call sim_run,check-fourstate-ste_way,fourstate_way_tb, \
	  rtl/ste_pkg.sv checks/fourstate_way_tb.sv $(WAY_NETLIST) $(SIM_MODELS),)
	$(call fourstate_judge,check-fourstate-ste_way)

check-fourstate-ste: $(SIM_MODELS)
	$(call sim_run,check-fourstate-ste,fourstate_tb, \
	  rtl/ste_pkg.sv checks/fourstate_tb.sv $(TOP_NETLIST) $(WAY_NETLIST) $(SIM_MODELS),)
	$(call fourstate_judge,check-fourstate-ste)

check-scan-ste_way: $(SIM_MODELS)
	@test -n "$(SCAN_LIMIT)" -a -n "$(SCAN_LEVEL_CHAINS)" || { echo "FAIL check-scan-ste_way: no scan settings"; exit 1; }
	$(call sim_run,check-scan-ste_way,scan_flush_tb, \
	  checks/scan_flush_tb.sv $(WAY_NETLIST) $(SIM_MODELS), \
	  -DSCAN_DUT=ste_way -Pscan_flush_tb.CHAINS=$(SCAN_LEVEL_CHAINS) -Pscan_flush_tb.CYCLES=$(SCAN_CYCLES))
	@python3 checks/scan_chains.py --name check-scan-ste_way --log $(SIM_DIR)/check-scan-ste_way/run.log \
	  --report $(WAY_CHAINS) --chains $(SCAN_LEVEL_CHAINS) --max-length $(SCAN_LIMIT) --seconds $$(cat $(SIM_DIR)/check-scan-ste_way/seconds)

check-scan-ste: $(SIM_MODELS)
	@test -n "$(SCAN_LIMIT)" -a -n "$(SCAN_LEVEL_CHAINS)" || { echo "FAIL check-scan-ste: no scan settings"; exit 1; }
	$(call sim_run,check-scan-ste,scan_flush_tb, \
	  checks/scan_flush_tb.sv $(TOP_NETLIST) $(WAY_NETLIST) $(SIM_MODELS), \
	  -DSCAN_DUT=ste -Pscan_flush_tb.CHAINS=$(SCAN_ENGINE_CHAINS) -Pscan_flush_tb.CYCLES=$(SCAN_CYCLES))
	@python3 checks/scan_chains.py --name check-scan-ste --log $(SIM_DIR)/check-scan-ste/run.log \
	  --report $(TOP_CHAINS) --way-report $(WAY_CHAINS) --ways 4 --chains $(SCAN_LEVEL_CHAINS) --max-length $(SCAN_LIMIT) \
	  --seconds $$(cat $(SIM_DIR)/check-scan-ste/seconds)

check-sim: check-fourstate-ste_way check-fourstate-ste check-scan-ste_way check-scan-ste

# Netlist of an earlier stage, from a copy of its database, for runs before routing ends
NETLIST_DB ?=
NETLIST_NAME ?= $(notdir $(patsubst %/,%,$(dir $(NETLIST_DB))))_$(basename $(notdir $(NETLIST_DB)))

check-netlist:
	@test -f "$(NETLIST_DB)" || { echo "check-netlist: NETLIST_DB must name a database"; exit 1; }
	@mkdir -p $(SIM_DIR)/netlists
	@cp $(NETLIST_DB) $(SIM_DIR)/netlists/$(NETLIST_NAME).odb
	@NETLIST_DB=$(SIM_DIR)/netlists/$(NETLIST_NAME).odb NETLIST_OUT=$(SIM_DIR)/netlists/$(NETLIST_NAME).v \
	  openroad -no_init -no_splash -exit checks/write_netlist.tcl > $(SIM_DIR)/netlists/$(NETLIST_NAME).log 2>&1 \
	  || { tail -n 20 $(SIM_DIR)/netlists/$(NETLIST_NAME).log; exit 1; }
	@echo "netlist in $(SIM_DIR)/netlists/$(NETLIST_NAME).v"

.PHONY: check-fourstate-ste_way check-fourstate-ste check-scan-ste_way check-scan-ste check-sim check-netlist
