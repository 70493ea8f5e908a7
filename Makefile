# ============================================================================
# Makefile : build entry points for the sge block
# ============================================================================

.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "targets: macros synth floorplan place check-floorplan cts route final clean-flow"

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

include flow/flow.mk
include scripts/checks.mk

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/sge.toml

.PHONY: bench mutants coverage workload model early ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff-mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff-coverage

# The committed workload must be what the model generates
workload:
	python3 model/gen_workload.py --output build/workload
	diff -r tests/cases/workload build/workload

model:
	cd model && python3 -m unittest -q
	$(MAKE) -C model/murphi

early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff-early

ci: bench mutants coverage workload check-reset check-own-fail place early check-floorplan check-vt check-waiter-path
