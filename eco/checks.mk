# ============================================================================
# checks.mk : project checks on the revision 2 ECO database
# ============================================================================

ECO_RESULTS    ?= $(abspath $(ECO_FLOW_DIR))/results/asap7/sge/eco
ECO_CHECKS_DIR ?= $(ECO_DIR)/checks
ECO_DESIGN      = eco/design.json
ECO_DB         ?= $(ECO_RESULTS)/6_final.odb
ECO_NETLIST    ?= $(ECO_RESULTS)/6_final.v
ECO_SPEF       ?= $(ECO_RESULTS)/6_final.spef
ECO_CHAINS     ?= $(ECO_RESULTS)/scan_chains.txt
ECO_ORDER      ?= $(ECO_RESULTS)/scan_order.txt
ECO_FLOORPLAN  ?= $(FLOW_RESULTS)/2_floorplan.odb
ECO_GATE_BENCH  = $(ECO_CHECKS_DIR)/gate_bench/tb/sge_gate_tb.sv
ECO_GATES       = 27
ECO_THREADS    ?= 2

# Flops of the tag-stall counter, one group in the chain of the control
# unit's counters
ECO_SCAN_GROUP       ?= u_coalesce.tag_stall u_ctrl.tag_stall_count
ECO_SCAN_GROUP_FLOPS ?= 33
ECO_SCAN_GROUP_HOST  ?= u_ctrl.nz_count

ECO_CHECK_VARS = \
	CHECKS_DIR=$(ECO_CHECKS_DIR) \
	CHECK_DESIGN=$(ECO_DESIGN) \
	CHECK_DB=$(ECO_DB) \
	CHECK_SPEF=$(ECO_SPEF) \
	CHECK_NETLIST=$(ECO_NETLIST) \
	SCAN_NETLIST=$(ECO_NETLIST) \
	SCAN_CHAINS=$(ECO_CHAINS) \
	GATE_BENCH=$(ECO_GATE_BENCH) \
	GATE_COUNT=$(ECO_GATES) \
	IDLE_THREADS=$(ECO_THREADS)

ECO_FLOORPLAN_CHECK = \
	FLOORPLAN_DB=$(ECO_FLOORPLAN) FLOW_CONFIG=flow/config.mk \
	SCAN_CHAINS=$(ECO_CHAINS) SCAN_ORDER=$(ECO_ORDER) \
	SCAN_GROUP="$(ECO_SCAN_GROUP)" SCAN_GROUP_FLOPS=$(ECO_SCAN_GROUP_FLOPS) SCAN_GROUP_HOST=$(ECO_SCAN_GROUP_HOST) \
	$(OPENROAD_CHECK) scripts/check_floorplan.tcl

.PHONY: eco-checks eco-gate-bench eco-check-floorplan eco-checks-fail eco-fail-rtl eco-fail-scan eco-fail-floorplan

# ----------------------------------------------------------------------------
# Checks on the ECO database
# ----------------------------------------------------------------------------

eco-checks: eco-gate-bench macros
	$(MAKE) --no-print-directory -k $(ECO_CHECK_VARS) checks eco-check-floorplan

# The revision 1 gate bench is frozen, so the revision 2 bench is its copy
# in the patched sources with eco/gate_tb.patch applied
eco-gate-bench: eco-src
	rm -rf $(ECO_CHECKS_DIR)/gate_bench
	mkdir -p $(dir $(ECO_GATE_BENCH))
	cp $(ECO_SRC)/tb/sge_gate_tb.sv $(ECO_GATE_BENCH)
	patch -s --fuzz=0 -p1 -d $(ECO_CHECKS_DIR)/gate_bench < eco/gate_tb.patch

# The ECO keeps the base floorplan, so floorplan utilization is read from
# the base floorplan database
eco-check-floorplan:
	PLACED_DB=$(ECO_DB) $(ECO_FLOORPLAN_CHECK)

# ----------------------------------------------------------------------------
# Each check on its bad input
# ----------------------------------------------------------------------------

ECO_FAIL_DIR = $(ECO_CHECKS_DIR)/own-fail

# The base chain file does not hold the group, so it is stale for the ECO
# netlist. For a trial on the base database, give a chain file with the
# ECO's lengths (tests/cases/scan/chains_eco.txt).
ECO_STALE_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt

eco-checks-fail: eco-fail-rtl eco-fail-scan eco-fail-floorplan

eco-fail-rtl eco-fail-scan: CHECKS_DIR = $(ECO_CHECKS_DIR)

eco-fail-rtl: eco-gate-bench macros
	$(call expect_failure,reset_sim,scripts/reset_sim --design $(ECO_DESIGN) --build $(ECO_FAIL_DIR)/reset \
	    --override $(CASES)/reset_x/sge_clock_gate.sv)
	grep -q 'bits X' $(ECO_FAIL_DIR)/reset_sim.log
	$(call expect_failure,gate_sim,scripts/gate_sim --design $(ECO_DESIGN) --testbench $(ECO_GATE_BENCH) \
	    --gates $(ECO_GATES) --build $(ECO_FAIL_DIR)/gates --patch $(CASES)/gate_sim/stall_gate_open.patch)
	grep -q 'gate check: u_ctrl.u_stall_gate clocked' $(ECO_FAIL_DIR)/gate_sim.log

eco-fail-scan: macros
	$(call expect_failure,scan_sim,scripts/scan_sim $(ECO_NETLIST) $(ECO_STALE_CHAINS) --design $(ECO_DESIGN) \
	    --build $(ECO_FAIL_DIR)/scan)
	grep -Eq '^ +chain7 .* FAIL' $(ECO_FAIL_DIR)/scan_sim.log

# A bad database from a case script, then the item that must fail on it
define expect_floorplan_failure
	PLACED_DB=$(ECO_DB) FAULT_DB=$(ECO_FAIL_DIR)/$(1).odb $(3) $(OPENROAD_CHECK) $(CASES)/$(2)
	@if PLACED_DB=$(ECO_FAIL_DIR)/$(1).odb $(ECO_FLOORPLAN_CHECK) > $(ECO_FAIL_DIR)/$(1).log 2>&1; then \
	    echo "check_floorplan: passed on $(1).odb"; exit 1; \
	elif grep -Eq '^FAIL +$(4)' $(ECO_FAIL_DIR)/$(1).log; then \
	    grep -E '^FAIL' $(ECO_FAIL_DIR)/$(1).log; \
	    echo "check_floorplan: failed as expected on $(1).odb"; \
	else \
	    echo "check_floorplan: $(1).odb failed without '$(4)'"; tail -5 $(ECO_FAIL_DIR)/$(1).log; exit 1; \
	fi
endef

eco-fail-floorplan:
	mkdir -p $(ECO_FAIL_DIR)
	$(call expect_floorplan_failure,m8_net,signal_layers/m8_net.tcl,,signal layers +.* M8 .net )
	$(call expect_floorplan_failure,cross_domain,scan_chains/cross_domain.tcl,,chain file +chain0 )
	grep -Eq '^FAIL +chain order +chain0 flop 0 ' $(ECO_FAIL_DIR)/cross_domain.log
	$(call expect_floorplan_failure,stall_group,scan_chains/stall_group.tcl,GROUP_CHAIN=6,scan group +.*chain6 holds them)
