# ============================================================================
# Makefile : Murphi checks of the tag protocol and the slice
# ============================================================================

BUILD   := $(abspath $(CURDIR)/../../build/murphi)
THREADS := 2
LIMIT   := 300

RUMUR       := rumur
RUMUR_FLAGS := --threads $(THREADS) --pack-state off
CC          := gcc
CFLAGS      := -O2 -mcx16

CHECKS := sge_tags sge_slice sge_slice_deep

.PHONY: all clean $(CHECKS)
.SECONDARY:
.DELETE_ON_ERROR:

all: $(CHECKS)

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# Five entries and no crossbar stall, so that a walk can queue behind a join
# onto a nonempty chain within the time limit.
$(BUILD)/sge_slice_deep.m: sge_slice.m | $(BUILD)
	sed -e 's/^  ENTRIES         : 4;/  ENTRIES         : 5;/' \
	    -e 's/^  CROSSBAR_STALLS : true;/  CROSSBAR_STALLS : false;/' $< > $@
	grep -q '^  ENTRIES         : 5;' $@
	grep -q '^  CROSSBAR_STALLS : false;' $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -pthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run fails on any error, on a run past the limit and on a missing summary.
$(CHECKS): %: $(BUILD)/%.verifier
	@echo "== $@"
	@timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  grep -v 'states explored' $(BUILD)/$@.log | tail -n 200; \
	  [ $$status -eq 124 ] && echo "$@: stopped after $(LIMIT) s"; \
	  echo "$@: FAIL (log in $(BUILD)/$@.log)"; \
	  exit 1; \
	fi
	@grep -E 'cover|states, .* rules fired' $(BUILD)/$@.log
	@echo "$@: PASS"

clean:
	rm -f $(foreach check,$(CHECKS),$(BUILD)/$(check).m $(BUILD)/$(check).c \
	  $(BUILD)/$(check).verifier $(BUILD)/$(check).log)
