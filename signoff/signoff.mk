# Sign-off runs, each in its own output folder

SIGNOFF_CORES ?= 8
SIGNOFF_LEVELS := ste_way ste

# Function checks on the sources alone, as CI runs them
signoff-function:
	signoff run signoff/ste.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/ste.function
	signoff run signoff/ste_way.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/ste_way.function

# Constraints and taps before routing
signoff-early: early-ste_way early-ste

early-ste_way: place-ste_way
	signoff run signoff/ste_way.toml -j $(SIGNOFF_CORES) --early build/flow/ste_way/3_place.odb

early-ste: synth-ste
	signoff run signoff/ste.toml -j $(SIGNOFF_CORES) --early build/flow/ste/1_synth.v

# Whole sign-off, partition first
signoff: $(addprefix final-,$(SIGNOFF_LEVELS))
	signoff run signoff/ste_way.toml -j $(SIGNOFF_CORES)
	signoff run signoff/ste.toml -j $(SIGNOFF_CORES)

.PHONY: signoff-function signoff-early early-ste_way early-ste signoff
