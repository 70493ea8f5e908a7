# ============================================================================
# Makefile : build entry points for the sge block
# ============================================================================

.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "targets: macros synth floorplan place check-floorplan cts route final views signoff clean-flow"

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk
include eco/checks.mk

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/sge.toml

.PHONY: bench mutants coverage workload model early ci check-floorplan-fail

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

# The floorplan check must fail on a placed database with one bank column flipped
check-floorplan-fail:
	mkdir -p build/checks/own-fail
	PLACED_DB=$(FLOW_RESULTS)/3_place.odb FAULT_DB=build/checks/own-fail/flipped_bank.odb \
	    openroad -no_init -exit tests/cases/flipped_bank.tcl
	if PLACED_DB=build/checks/own-fail/flipped_bank.odb FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb \
	    FLOW_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl \
	    > build/checks/own-fail/floorplan.log 2>&1; then \
	    echo "check_floorplan: passed on its bad input"; exit 1; \
	fi
	grep -Eq "^FAIL +bank column east" build/checks/own-fail/floorplan.log
	@echo "check_floorplan: failed as expected on the flipped bank column"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The source checks run beside the flow, and the checks on the placed
# database run together once placement is done. CI_JOBS must cover the
# flow and the seven source checks at once.
CI_JOBS           = 11
CI_SOURCE_CHECKS  = mutants bench coverage check-own-fail workload check-reset check-gates \
                    eco-source-checks bench-exit
CI_PLACED_CHECKS  = early check-waiter-path check-chains-fail check-floorplan-fail check-vt check-floorplan \
                    check-memory-paths check-memory-paths-fail

.PHONY: ci-placed eco-source-checks

# Revision 2: the patched copy is made once, then its checks run side by side
eco-source-checks: eco-src
	$(MAKE) --no-print-directory -j4 --output-sync=target eco-bench eco-coverage eco-mutants tag-stall

ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target ci-placed $(CI_SOURCE_CHECKS)

# The flow runs in a serial make of its own. Its makefile gives the
# synthesized netlist and SDC one recipe as two separate targets, and a
# parallel make starts that synthesis twice.
ci-placed: macros
	$(MAKE) --no-print-directory -j1 place
	$(MAKE) --no-print-directory $(CI_PLACED_CHECKS)
