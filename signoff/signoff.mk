# Sign-off runs, each in its own output folder

SIGNOFF_CORES ?= 8
SIGNOFF_LEVELS := ste_way ste

# Function checks on the sources alone, as CI runs them
signoff-function:
	signoff run signoff/ste.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/ste.function
	signoff run signoff/ste_way.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/ste_way.function

# Constraints and taps before routing
signoff-early: early-ste_way early-ste

early-ste_way: place-ste_way
	signoff run signoff/ste_way.toml -j $(SIGNOFF_CORES) --early build/flow/ste_way/3_place.odb

early-ste: synth-ste
	signoff run signoff/ste.toml -j $(SIGNOFF_CORES) --early build/flow/ste/1_synth.v

# Whole sign-off, partition first, then the project's own checks on the
# final netlists, and last the hand-off views, which ship the parasitics of
# both sign-off runs. The way's run starts as soon as its GDS is written, beside
# the top's layout (make -j2), with fewer cores so that the two together stay
# within the machine. Each run's outcome is kept, so that every step runs and
# the tally fails on any run whose verdict is not SIGNOFF PASS (an OPEN run
# exits with 0). Each run writes its figures to runs/signoff.csv, which the
# record check compares with the next run.
SIGNOFF_CORES_ste_way ?= 6
SIGNOFF_CORES_ste ?= $(SIGNOFF_CORES)
SIGNOFF_STATUS := build/signoff/status
OWN_CHECKS := check-memory-paths-ste_way check-memory-paths-ste check-sim check-mbist check-mbist-fault \
  check-mbist-macros check-floorplan-ste_way check-floorplan-ste \
  check-macro-power-ste_way check-macro-power-ste check-m6-bands-ste check-flat-timing

signoff-run-ste_way: final-ste_way
signoff-run-ste: final-ste views-ste_way signoff-run-ste_way

$(addprefix signoff-run-,$(SIGNOFF_LEVELS)): signoff-run-%:
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/$*
	@signoff run signoff/$*.toml -j $(SIGNOFF_CORES_$*) --record 2>&1 | tee $(SIGNOFF_STATUS)/$*.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ] && ! grep -q '^SIGNOFF PASS' $(SIGNOFF_STATUS)/$*.log; then \
	  status="$$(grep -o '^SIGNOFF [A-Z]*' $(SIGNOFF_STATUS)/$*.log || echo 'no verdict')"; \
	fi; \
	echo "$$status" > $(SIGNOFF_STATUS)/$*

signoff: $(addprefix signoff-run-,$(SIGNOFF_LEVELS))
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  status=$$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null || echo missing); \
	  if [ "$$status" != 0 ]; then failed=$$((failed + 1)); echo "signoff run of $$level FAILED (status $$status)"; fi; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "$$check FAILED"; }; \
	done; \
	$(MAKE) --no-print-directory handoff || { failed=$$((failed + 1)); echo "handoff FAILED"; }; \
	echo "signoff: $$failed steps failed"; \
	test $$failed -eq 0

.PHONY: signoff-function signoff-early early-ste_way early-ste signoff $(addprefix signoff-run-,$(SIGNOFF_LEVELS))

# Feed points of the top's [power] section in signoff/ste.toml, from its grid
bumps-ste: $(FLOW_BUILD)/ste/2_2_pdn.odb
	@rm -f $(FLOW_BUILD)/ste/bumps.txt
	@BUMP_DB=$< BUMP_OUT=$(FLOW_BUILD)/ste/bumps.txt openroad -no_init -no_splash -exit flow/bumps.tcl > $(FLOW_BUILD)/ste/logs/bumps.log 2>&1 \
	  || { tail $(FLOW_BUILD)/ste/logs/bumps.log; echo "bumps-ste: no sources written"; exit 1; }
	@test $$(grep -c '^sources\.' $(FLOW_BUILD)/ste/bumps.txt) -eq 2 || { echo "bumps-ste: sources.VDD and sources.VSS expected"; exit 1; }
	@echo "bumps-ste: sources in $(FLOW_BUILD)/ste/bumps.txt, for the [power] section of signoff/ste.toml"

.PHONY: bumps-ste
