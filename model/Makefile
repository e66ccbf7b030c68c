# ----------------------------------------------------------------
# Makefile: build and run the Murphi models with rumur
# ----------------------------------------------------------------

BUILD   ?= /var/cache/tully/model_build
THREADS ?= 4
LIMIT   ?= 300
CC      := gcc
CFLAGS  ?= -O2 -mcx16

MODELS  := ordering tag_pipeline

# Ordering checks drain by a liveness property, so a final idle state is
# no deadlock there. The tag model runs forever and must never get stuck.
DEADLOCK_ordering     := off
DEADLOCK_tag_pipeline := stuck

.PHONY: all clean $(MODELS)

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error; timeout stops a run past the limit.
$(MODELS): %: $(BUILD)/%
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || { tail -n 40 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep -A 2 "State Space Explored" $(BUILD)/$*.log | tail -n 1

clean:
	rm -rf $(BUILD)
