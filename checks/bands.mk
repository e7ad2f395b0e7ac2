# The reserved third of M6 at the ways' band heights, across the whole die:
# no M6 shape of the top there, signal or supply, and a routing blockage over
# every band (doc/plan.rst). Reads the top's routed DEF.

BANDS_TOP_DEF ?= build/flow/ste/6_final.def
BANDS_WAY_LEF ?= build/flow/ste_way/views/ste_way.lef

check-m6-bands-ste:
	@python3 checks/m6_bands.py --name $@ --def $(BANDS_TOP_DEF) --way-lef $(BANDS_WAY_LEF) \
	  --offset $(M6_BAND_OFFSET) --pitch $(M6_BAND_PITCH) --height $(M6_BAND_HEIGHT)

.PHONY: check-m6-bands-ste
