# Model checks of the shared-memory protocol. Not part of CI.

RUMUR   ?= rumur
CC      ?= gcc
CFLAGS  ?= -std=c11 -O2 -mcx16
THREADS ?= 2
BUILD   ?= ../../build/model
MODELS  := shm_messages shm_stall

# Rules of the plan before review; each variant must end in an error.
VARIANTS := shm_messages:PLAN_NO_DEFERRAL shm_messages:PLAN_NO_KEEP \
            shm_stall:PLAN_FIXED_FREEZE shm_stall:PLAN_INPUT_RULE shm_stall:PLAN_NO_KEEP

.PHONY: all check counterexamples clean
.SECONDARY:
all: check

check: $(MODELS:%=$(BUILD)/%.log)
	@for m in $(MODELS); do \
	  grep -q "No error found" $(BUILD)/$$m.log || { echo "$$m: FAILED"; exit 1; }; \
	  echo "$$m: $$(grep -E '[0-9]+ states,' $(BUILD)/$$m.log | tr -d '\t')"; \
	done

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%.bin
	timeout 600 $< > $@.tmp 2>&1 || true
	mv $@.tmp $@

counterexamples: | $(BUILD)
	@for v in $(VARIANTS); do \
	  m=$${v%%:*}; flag=$${v##*:}; name=$${m}_$$flag; \
	  sed "s/^\(  $$flag: *\)false;/\1true;/" $$m.m > $(BUILD)/$$name.m; \
	  $(RUMUR) --threads $(THREADS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m 2>/dev/null || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name.bin $(BUILD)/$$name.c -lpthread || exit 1; \
	  timeout 600 $(BUILD)/$$name.bin > $(BUILD)/$$name.log 2>&1; \
	  if grep -q "No error found" $(BUILD)/$$name.log; then echo "$$name: no counterexample"; exit 1; fi; \
	  echo "$$name: $$(grep -h -m1 -A1 -E 'error trace for the error|violated' $(BUILD)/$$name.log | grep -v 'error trace' | sed 's/^\s*//')"; \
	done

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
