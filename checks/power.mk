# Each SRAM macro's power in a level's sign-off run against its full-load
# estimate (doc/plan.rst, Power grid). Runs after that level's sign-off run.

SIGNOFF_OUT ?= build/signoff
POWER_WAY_NETLIST ?= build/flow/ste_way/6_final.v
POWER_TOP_NETLIST ?= build/flow/ste/6_final.v

check-macro-power-ste_way:
	@python3 checks/macro_power.py --name $@ --netlist $(POWER_WAY_NETLIST) \
	  --watts $(SIGNOFF_OUT)/ste_way/ir/VDD.tcl --count $$(( 2 * $(CHECKS_BANKS) ))

check-macro-power-ste:
	@python3 checks/macro_power.py --name $@ --netlist $(POWER_TOP_NETLIST) \
	  --watts $(SIGNOFF_OUT)/ste/ir/VDD.tcl --count 1

.PHONY: check-macro-power-ste_way check-macro-power-ste
