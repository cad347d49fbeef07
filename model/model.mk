# MODEL CHECKING

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS ?= -std=gnu11 -O2 -mcx16
MODEL_NAMES := reassembly pipeline

# The reassembly model ends in quiet states and checks progress with its liveness property.
# The pipeline model always has a next cycle, so a stuttering state is a deadlock.
MODEL_DEADLOCK_reassembly := off
MODEL_DEADLOCK_pipeline := stuttering

.PHONY: model
model: $(MODEL_NAMES:%=model-%)

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

model-%: $(MODEL_BUILD)/%
	rm -f $<.log
	timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1 || { tail -n 40 $<.log; echo "$*: model check failed or ran past $(MODEL_TIMEOUT) s"; exit 1; }
	grep -q 'No error found' $<.log
	grep -A 2 'State Space Explored' $<.log | tail -n 1

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)
