# ============================================================================
# checks.mk : project checks of the targets outside signoff
# ============================================================================

CHECKS_DIR    ?= build/checks
CHECK_DB      ?= $(FLOW_RESULTS)/3_place.odb
CHECK_SPEF    ?=
CHECK_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
SCAN_NETLIST  ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS   ?= $(FLOW_RESULTS)/scan_chains.txt
CHECK_DESIGN  ?= design.json
GATE_BENCH    ?= tb/sge_gate_tb.sv
GATE_COUNT    ?= 26
IDLE_THREADS  ?= 4

OPENROAD_CHECK = openroad -no_init -no_splash -exit
CASES          = tests/cases

.PHONY: checks check-waiter-path check-idle-power check-vt check-reset check-gates check-scan check-scan-case check-clock \
        check-own-fail check-memory-paths check-memory-paths-fail

checks: check-waiter-path check-vt check-reset check-gates check-scan check-idle-power check-clock \
        check-memory-paths

# ----------------------------------------------------------------------------
# Checks on the design
# ----------------------------------------------------------------------------

check-waiter-path: macros
	WAITER_DB=$(CHECK_DB) WAITER_SPEF=$(CHECK_SPEF) WAITER_TABLE=$(CHECKS_DIR)/waiter_path.rst \
	    $(OPENROAD_CHECK) scripts/waiter_path.tcl

check-idle-power: macros
	scripts/idle_power $(CHECK_NETLIST) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --design $(CHECK_DESIGN) \
	    --threads $(IDLE_THREADS) --build $(CHECKS_DIR)/idle

# Skew and mean insertion of the core_clk registers, final and extracted:
# limits at SS, figures at FF
check-clock: macros
	for corner in SS FF; do \
	    CLOCK_DB=$(CHECK_DB) CLOCK_SPEF=$(CHECK_SPEF) CLOCK_CORNER=$$corner \
	        CLOCK_TABLE=$(CHECKS_DIR)/clock_targets_$$corner.rst $(OPENROAD_CHECK) scripts/clock_targets.tcl || exit 1; \
	done

# Worst slack of the paths that start or end at a memory, at SS and FF, as
# constrained and with the memories scaled like the kit's cells
check-memory-paths: macros
	for corner in SS FF; do \
	    MEMORY_DB=$(CHECK_DB) MEMORY_SPEF=$(CHECK_SPEF) MEMORY_CORNER=$$corner \
	        MEMORY_TABLE=$(CHECKS_DIR)/memory_paths_$$corner.rst $(OPENROAD_CHECK) scripts/memory_paths.tcl || exit 1; \
	done

check-vt: macros
	VT_DESIGN=$(CHECK_DB) $(OPENROAD_CHECK) scripts/vt_share.tcl

check-reset:
	scripts/reset_sim --design $(CHECK_DESIGN) --build $(CHECKS_DIR)/reset

check-gates:
	scripts/gate_sim --design $(CHECK_DESIGN) --testbench $(GATE_BENCH) --gates $(GATE_COUNT) \
	    --build $(CHECKS_DIR)/gates

check-scan:
	scripts/scan_sim $(SCAN_NETLIST) $(SCAN_CHAINS) --design $(CHECK_DESIGN) --build $(CHECKS_DIR)/scan

check-scan-case:
	scripts/scan_sim $(CASES)/scan/sge_scan.v $(CASES)/scan/chains.txt --build $(CHECKS_DIR)/scan-case

# ----------------------------------------------------------------------------
# Each check on its bad input
# ----------------------------------------------------------------------------

# A run passes here only when the check fails on its figure. A failure
# without a figure (a crash, a missing file) is itself a failure.
define expect_failure
	@mkdir -p $(CHECKS_DIR)/own-fail
	@if $(2) > $(CHECKS_DIR)/own-fail/$(1).log 2>&1; then \
	    echo "$(1): passed on its bad input"; exit 1; \
	elif grep -Eq '^CHECK [a-z_]+ [-0-9.]+ \S+ FAIL$$' $(CHECKS_DIR)/own-fail/$(1).log; then \
	    echo "$(1): failed as expected: `grep '^CHECK' $(CHECKS_DIR)/own-fail/$(1).log`"; \
	else \
	    echo "$(1): failed without its figure"; tail -5 $(CHECKS_DIR)/own-fail/$(1).log; exit 1; \
	fi
endef

check-own-fail: macros
	$(call expect_failure,waiter_path,WAITER_DB=$(CASES)/waiter_path/sge_stage.v \
	    WAITER_SDC=$(CASES)/waiter_path/sge_stage.sdc WAITER_TABLE=$(CHECKS_DIR)/own-fail/waiter_path.rst \
	    $(OPENROAD_CHECK) scripts/waiter_path.tcl)
	$(call expect_failure,idle_power,scripts/idle_power $(CASES)/idle_power/sge_toggle.v \
	    --sdc $(CASES)/idle_power/sge_toggle.sdc --build $(CHECKS_DIR)/own-fail/idle \
	    --windows $(CASES)/idle_power/full.vcd $(CASES)/idle_power/idle_busy.vcd)
	$(call expect_failure,vt_share,VT_DESIGN=$(CASES)/vt_share/sge_slvt.v $(OPENROAD_CHECK) scripts/vt_share.tcl)
	$(call expect_failure,reset_sim,scripts/reset_sim --build $(CHECKS_DIR)/own-fail/reset \
	    --override $(CASES)/reset_x/sge_clock_gate.sv)
	$(call expect_failure,gate_sim,scripts/gate_sim --build $(CHECKS_DIR)/own-fail/gates \
	    --patch $(CASES)/gate_sim/pool_gate_open.patch)
	$(call expect_failure,scan_sim,scripts/scan_sim $(CASES)/scan/sge_scan.v $(CASES)/scan/chains_bad.txt \
	    --build $(CHECKS_DIR)/own-fail/scan)

# Constraints without clocks leave every memory path unconstrained
check-memory-paths-fail: macros
	$(call expect_failure,memory_paths,MEMORY_DB=$(CHECK_DB) MEMORY_SDC=$(CASES)/memory_paths/unclocked.sdc \
	    MEMORY_TABLE=$(CHECKS_DIR)/own-fail/memory_paths.rst $(OPENROAD_CHECK) scripts/memory_paths.tcl)

# ----------------------------------------------------------------------------
# Scan chains on a crossed domain
# ----------------------------------------------------------------------------

.PHONY: check-chains-fail

check-chains-fail:
	mkdir -p $(CHECKS_DIR)/own-fail
	PLACED_DB=$(CHECK_DB) FAULT_DB=$(CHECKS_DIR)/own-fail/cross_domain.odb \
	    $(OPENROAD_CHECK) $(CASES)/scan_chains/cross_domain.tcl
	if PLACED_DB=$(CHECKS_DIR)/own-fail/cross_domain.odb FLOORPLAN_DB=$(dir $(CHECK_DB))2_floorplan.odb \
	    FLOW_CONFIG=flow/config.mk $(OPENROAD_CHECK) scripts/check_floorplan.tcl \
	    > $(CHECKS_DIR)/own-fail/chains.log 2>&1; then \
	    echo "check_floorplan: passed on its bad input"; exit 1; \
	fi
	grep -Eq "^FAIL +chain domain +chain 15 on core_clk \(1\) and ctl_clk" $(CHECKS_DIR)/own-fail/chains.log
	@grep -E "^(FAIL|PASS) +(chain|scan)" $(CHECKS_DIR)/own-fail/chains.log
	@echo "check_floorplan: failed as expected on a core_clk flop in the ctl_clk chain"

# ----------------------------------------------------------------------------
# Clock tree diagnosis
# ----------------------------------------------------------------------------

DIAG_DIR      ?= build/diagnosis
DIAG_NETLIST  ?= $(FLOW_RESULTS)/6_final.v
DIAG_FULL_VCD ?= $(CHECKS_DIR)/idle/full.vcd
DIAG_IDLE_VCD ?= $(CHECKS_DIR)/idle/idle.vcd

.PHONY: clock-diagnosis

clock-diagnosis: macros
	for corner in SS FF; do \
	    DIAG_DB=$(CHECK_DB) DIAG_SPEF=$(CHECK_SPEF) DIAG_OUT=$(DIAG_DIR) DIAG_CORNER=$$corner \
	        MACRO_DIR=$(MACRO_DIR) $(OPENROAD_CHECK) scripts/clock_diagnosis.tcl || exit 1; \
	done
	POWER_NETLIST=$(DIAG_NETLIST) POWER_SPEF=$(CHECK_SPEF) POWER_VCD=$(DIAG_FULL_VCD) POWER_WINDOW=full \
	    POWER_TABLE=$(DIAG_DIR)/clock_power_full.txt MACRO_DIR=$(MACRO_DIR) sta -no_init -no_splash -exit scripts/clock_power.tcl
	POWER_NETLIST=$(DIAG_NETLIST) POWER_SPEF=$(CHECK_SPEF) POWER_VCD=$(DIAG_IDLE_VCD) POWER_WINDOW=idle \
	    POWER_TABLE=$(DIAG_DIR)/clock_power_idle.txt MACRO_DIR=$(MACRO_DIR) sta -no_init -no_splash -exit scripts/clock_power.tcl
