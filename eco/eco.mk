# ============================================================================
# eco.mk : revision 2 as a functional ECO on the routed block
# ============================================================================

ECO_DIR      ?= build/eco
ECO_SRC       = $(ECO_DIR)/src
ECO_FLOW_DIR  = $(ECO_DIR)/flow
ECO_PATCHES   = eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch)
ECO_SYNTH     = $(abspath $(ECO_FLOW_DIR))/results/asap7/sge/base/1_2_yosys.v

.PHONY: eco-src eco-synth eco-bench eco-coverage eco-mutants tag-stall bench-exit

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# The frozen sources are never patched in place
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl macros model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done

# The frozen synthesis script on the patched RTL
eco-synth: eco-src macros
	rm -rf $(ECO_FLOW_DIR)
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_FLOW_DIR) RTL_DIR=$(ECO_SRC)/rtl

# ----------------------------------------------------------------------------
# Verification of the patched copy
# ----------------------------------------------------------------------------

ECO_CONFIG := signoff/sge_eco.toml

eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff-eco-bench

eco-coverage: eco-src
	signoff run $(ECO_CONFIG) --only coverage --out build/signoff-eco-coverage

eco-mutants: eco-src
	signoff run $(ECO_CONFIG) --only mutants --out build/signoff-eco-mutants

# The committed tag-stall case must be what the patched model generates
tag-stall: eco-src
	python3 $(ECO_SRC)/model/gen_tag_stall.py --output $(ECO_DIR)/tag_stall
	diff -r tests/cases/tag_stall $(ECO_DIR)/tag_stall

# A failing bench run must end with a non-zero exit status
bench-exit:
	BUILD=build/bench_exit bash tests/cases/bench_exit/check.sh

# ----------------------------------------------------------------------------
# Edit of the routed block
# ----------------------------------------------------------------------------

ECO_RESULTS = $(abspath $(ECO_FLOW_DIR))/results/asap7/sge/eco
ECO_ORFS    = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(ECO_FLOW_DIR)) \
	FLOW_VARIANT=eco \
	RTL_DIR=$(abspath $(ECO_SRC)/rtl) \
	MACRO_DIR=$(abspath $(MACRO_DIR)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" \
	ECO_BASE=$(FLOW_RESULTS) \
	ECO_SCRIPTS=$(abspath eco) \
	ECO_PATCHED=$(ECO_SYNTH) \
	ECO_FROZEN=$(FLOW_RESULTS)/1_2_yosys.v

.PHONY: eco-edit

eco-edit:
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=eco_1_edit

.PHONY: eco eco-route eco-final

# Detailed-route passes at most; the stage allows 64, and the ECO route
# converges in under ten when it converges
ECO_ROUTE_PASSES ?= 20

# Two sessions: the route, saved as eco_3_route.odb, then the check of the
# changed nets and the fill from it. eco-route-check alone resumes there.
eco-route:
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_route.tcl) RUN_LOG_NAME_STEM=eco_2_route \
	    ECO_EDITED=eco_7_repair.odb ECO_ROUTE_FROM= ECO_ROUTE_STOP=route ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES)
	$(MAKE) --no-print-directory eco-route-check

.PHONY: eco-route-check
eco-route-check:
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_route.tcl) RUN_LOG_NAME_STEM=eco_3_check \
	    ECO_EDITED=eco_3_route.odb ECO_ROUTE_FROM=check ECO_ROUTE_STOP= ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES)

# Extraction, final reports and GDS as the flow's final stage makes them,
# one goal at a time, since the GDS is streamed from the report's DEF. The
# record of tapped paths (eco_tapped_paths.txt) is read from the extracted
# database.
eco-final:
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-6_final.sdc
	$(ECO_ORFS) do-gds
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_taps.tcl) RUN_LOG_NAME_STEM=eco_4_taps

eco: eco-synth
	$(MAKE) --no-print-directory eco-edit
	$(MAKE) --no-print-directory eco-route
	$(MAKE) --no-print-directory eco-final

# The untouched base in the route session's settings: the settings against
# the routing stage's, a global route against its guides, and the router's
# check of its wires in strips (design review, DR31)
ECO_NO_CHANGE_STRIPS ?= 8

.PHONY: eco-no-change
eco-no-change:
	$(ECO_ORFS) FLOW_VARIANT=no_change run RUN_SCRIPT=$(abspath eco/eco_no_change.tcl) \
	    RUN_LOG_NAME_STEM=eco_no_change ECO_NO_CHANGE_STRIPS=$(ECO_NO_CHANGE_STRIPS)

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1, from the ECO database
# ----------------------------------------------------------------------------

ECO_VARS = $(abspath $(ECO_FLOW_DIR))/objects/asap7/sge/eco/vars.tcl

.PHONY: eco-views

eco-views:
	$(ECO_ORFS) vars
	$(MAKE) --no-print-directory views FLOW_RESULTS=$(ECO_RESULTS) FLOW_VARS=$(ECO_VARS)
	$(MAKE) --no-print-directory views-readback FLOW_RESULTS=$(ECO_RESULTS) FLOW_VARS=$(ECO_VARS)

# Picture of the revision 2 block, the new cells in a colour of their own
.PHONY: eco-block-picture

eco-block-picture:
	openroad -python -no_init -no_splash -exit scripts/block_picture.py \
	    $(ECO_RESULTS)/6_final.odb runs/block.png --key runs/block.txt --spread \
	    --new-cells $(ECO_RESULTS)/eco_new_cells.txt
