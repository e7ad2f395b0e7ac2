# The reserved third of M6 over each way: none of the top's signal routing in
# the bands that the floorplan blocks (doc/plan.rst). Reads the top's routed DEF.

BANDS_TOP_DEF ?= build/flow/ste/6_final.def

check-m6-bands-ste:
	@python3 checks/m6_bands.py --name $@ --def $(BANDS_TOP_DEF)

.PHONY: check-m6-bands-ste
