# Flat timing across both levels: the top's routed netlist and each way
# instance's routed netlist, with extracted parasitics on every copy, in
# every mode at the slow and fast corners. Each run writes its verdict lines
# and the five worst paths of each side to build/checks/flat_timing.

FLAT_DIR := build/checks/flat_timing
FLAT_TOP_NETLIST ?= build/flow/ste/6_final.v
FLAT_WAY_NETLIST ?= build/flow/ste_way/6_final.v
FLAT_TOP_SPEF ?= build/flow/ste/6_final.spef
FLAT_WAY_SPEF ?= build/flow/ste_way/6_final.spef
FLAT_TOP_DEF ?= build/flow/ste/6_final.def
FLAT_WAY_VIEW_DIR ?= build/flow/ste_way/views
FLAT_MODES := func shift mbist
FLAT_CORNERS := slow fast
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))

$(addprefix check-flat-timing-,$(FLAT_RUNS)): check-flat-timing-%:
	@mkdir -p $(FLAT_DIR)
	@run=$*; mode=$${run%-*}; corner=$${run#*-}; \
	MODE=$$mode CORNER=$$corner TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  WAY_VIEW=$(FLAT_WAY_VIEW_DIR)/ste_way_$${corner}_clk50.lib timeout 900 sta -no_init -no_splash -exit checks/port_reference.tcl \
	  > $(FLAT_DIR)/$*.reference.log 2>&1; \
	reference=$$(sed -n 's/^PORT_REFERENCE //p' $(FLAT_DIR)/$*.reference.log); \
	if [ -z "$$reference" ]; then \
	  tail -n 5 $(FLAT_DIR)/$*.reference.log; echo "FAIL check-flat-timing-$*: no port reference register"; exit 1; \
	fi; \
	PORT_REFERENCE="$$reference" MODE=$$mode CORNER=$$corner TOP_NETLIST=$(FLAT_TOP_NETLIST) WAY_NETLIST=$(FLAT_WAY_NETLIST) \
	  TOP_SPEF=$(FLAT_TOP_SPEF) WAY_SPEF=$(FLAT_WAY_SPEF) TOP_DEF=$(FLAT_TOP_DEF) \
	  OUT=$(FLAT_DIR)/$*.txt timeout 1800 sta -no_init -no_splash -exit checks/flat_timing.tcl \
	  > $(FLAT_DIR)/$*.log 2>&1; \
	code=$$?; \
	grep -e '^PASS' -e '^FAIL' $(FLAT_DIR)/$*.log; \
	if [ $$code -ne 0 ] || ! grep -q '^FLAT PASS' $(FLAT_DIR)/$*.log; then \
	  tail -n 5 $(FLAT_DIR)/$*.log; echo "FAIL check-flat-timing-$* (exit $$code), log in $(FLAT_DIR)/$*.log"; exit 1; \
	fi

# All six runs, side by side under make -j6. A failing run must not stop the
# others, so they run under -k and the tally comes after.
check-flat-timing:
	@if $(MAKE) --no-print-directory -k $(addprefix check-flat-timing-,$(FLAT_RUNS)); then \
	  echo "PASS check-flat-timing: $(words $(FLAT_RUNS)) runs"; \
	else \
	  echo "FAIL check-flat-timing: not every one of the $(words $(FLAT_RUNS)) runs passed"; exit 1; \
	fi

.PHONY: check-flat-timing $(addprefix check-flat-timing-,$(FLAT_RUNS))
