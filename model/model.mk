# Murphi ordering models, run outside CI

MODEL_DIR := build/model
MODEL_SOURCES := model/murphi/ste_messages.m model/murphi/ste_pipeline.m
RUMUR_FLAGS := --threads 4 --pack-state off
MODEL_CFLAGS := -O2 -mcx16

# Fault runs: model, fault constant, text the checker must print
MODEL_FAULTS := \
  ste_messages:1:deadlock \
  ste_messages:2:one_lock_holder_per_row \
  ste_pipeline:1:deadlock \
  ste_pipeline:2:command_to_a_row_its_owner_does_not_hold \
  ste_pipeline:3:bulk_delete_removed_every_matching_session \
  ste_pipeline:4:refresh_kept \
  ste_pipeline:5:one_event_per_removed_session \
  ste_pipeline:6:write_of_out-of-range_value

.PHONY: model model-faults

model: $(patsubst model/murphi/%.m,$(MODEL_DIR)/%.log,$(MODEL_SOURCES))

$(MODEL_DIR)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# A model passes only if the checker ends with no error
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	./$< > $@.run 2>&1 || (tail -40 $@.run; exit 1)
	grep -q "No error found" $@.run || (tail -40 $@.run; exit 1)
	grep -A2 "State Space Explored" $@.run
	mv $@.run $@

# Each fault copy differs from its model only in the FAULT constant
model-faults: $(MODEL_SOURCES)
	mkdir -p $(MODEL_DIR)/faults
	@set -e; for entry in $(MODEL_FAULTS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; fault=$${rest%%:*}; text=$$(echo $${rest#*:} | tr _ ' '); \
	  base=$(MODEL_DIR)/faults/$${name}_fault$$fault; \
	  sed -e "s/^  FAULT: 0;/  FAULT: $$fault;/" model/murphi/$$name.m > $$base.m; \
	  grep -q "^  FAULT: $$fault;" $$base.m; \
	  rumur $(RUMUR_FLAGS) --output $$base.c $$base.m; \
	  cc $(MODEL_CFLAGS) -o $$base.bin $$base.c -lpthread; \
	  if ./$$base.bin > $$base.log 2>&1; then echo "$$name fault $$fault: passed, expected a failure"; exit 1; fi; \
	  grep -q -- "$$text" $$base.log || { echo "$$name fault $$fault: failed without '$$text'"; tail -20 $$base.log; exit 1; }; \
	  echo "$$name fault $$fault: fails as expected ($$text)"; \
	done
