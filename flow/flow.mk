# ============================================================================
# flow.mk : physical flow targets from synthesis to hand-off
# ============================================================================

NUM_CORES := 8
FLOW_DIR  ?= build/flow
RTL_DIR   ?= rtl
MACRO_DIR ?= build/macros

FLOW_WORK    = $(abspath $(FLOW_DIR))
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/sge/base

# The platform assigns DONT_USE_CELLS itself, so the list is given on the
# command line. DFFHQx4 has no scan twin and is kept out of mapping. Scan
# flops are kept out of synthesis only, so that the resizer can size them
# once they replace the plain flops.
DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
DONT_USE_SYNTH = $(DONT_USE) SDF*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_WORK) \
	RTL_DIR=$(abspath $(RTL_DIR)) \
	MACRO_DIR=$(abspath $(MACRO_DIR)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: macros synth floorplan place check-floorplan cts route final views signoff clean-flow

# Macro set
macros: $(MACRO_DIR)/macros.txt

$(MACRO_DIR)/macros.txt: scripts/macro_set.tcl
	tclsh scripts/macro_set.tcl $(MACRO_DIR)

# Stages
synth: macros
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# A single stage again, for example: make flow-do-3_3_place_gp
flow-%:
	$(ORFS) $*

check-floorplan:
	PLACED_DB=$(FLOW_RESULTS)/3_place.odb FLOW_CONFIG=flow/config.mk \
	    openroad -no_init -exit scripts/check_floorplan.tcl

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

# Timing repair on the routed block, as a stage of its own on a finished
# routing stage: extracts 5_2_route.odb in one session, repairs and routes
# in a second, and writes 5_2_route_eco.odb and reports/5_2_eco.rpt. Its
# detailed routing passes over the whole block, so a round costs about as
# much as the routing stage. Not part of make signoff.
.PHONY: repair
repair:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_stage.tcl) RUN_LOG_NAME_STEM=5_2_eco_extract \
	    SGE_ECO_STEP=extract
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_stage.tcl) RUN_LOG_NAME_STEM=5_2_eco \
	    SGE_ECO_STEP=repair SGE_ECO_TCL=$(abspath flow/eco.tcl)

final: route
	$(ORFS) final

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_DIR ?= build/handoff
FLOW_VARS    = $(FLOW_WORK)/objects/asap7/sge/base/vars.tcl

VIEW_SESSION = VIEW_VARS=$(FLOW_VARS) VIEW_SDC=$(abspath constraints/sge.sdc) \
	openroad -no_init -no_splash -exit $(abspath flow/views.tcl)

# The kit's extraction rules hold a single process corner, so one SPEF
# serves both timing corners.
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/sge,.gds .lef _slow.lib _fast.lib .v .spef _func.sdc _scan_shift.sdc)

views: $(HANDOFF_VIEWS)

$(HANDOFF_VIEWS): $(FLOW_RESULTS)/6_final.gds

$(FLOW_VARS): $(FLOW_RESULTS)/6_final.gds
	$(ORFS) vars

$(HANDOFF_DIR)/sge.gds:
	mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.gds $@

$(HANDOFF_DIR)/sge.v:
	mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.v $@

$(HANDOFF_DIR)/sge.spef:
	mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.spef $@

$(HANDOFF_DIR)/sge.lef: $(FLOW_VARS)
	mkdir -p $(@D)
	VIEW=lef VIEW_OUTPUT=$(abspath $@) $(VIEW_SESSION) > $(@D)/sge_lef.log

$(HANDOFF_DIR)/sge_%.lib: $(FLOW_VARS)
	mkdir -p $(@D)
	VIEW=lib VIEW_CORNER=$* VIEW_OUTPUT=$(abspath $@) $(VIEW_SESSION) > $(@D)/sge_$*.log

$(HANDOFF_DIR)/sge_%.sdc: $(FLOW_VARS)
	mkdir -p $(@D)
	VIEW=sdc VIEW_MODE=$* VIEW_OUTPUT=$(abspath $@) $(VIEW_SESSION) > $(@D)/sge_$*.log

# Read-back of the views, as an integrator would: results in
# $(HANDOFF_DIR)/readback.txt and readback_summary.rst
READBACK_DIR     = $(HANDOFF_DIR)/readback
READBACK_VIEWS   = $(abspath $(HANDOFF_DIR))
READBACK_SESSION = READBACK_VIEWS=$(READBACK_VIEWS) READBACK_DIR=$(abspath $(READBACK_DIR)) \
	VIEW_VARS=$(FLOW_VARS) RESULTS=$(FLOW_RESULTS)

.PHONY: views-readback
views-readback:
	rm -rf $(READBACK_DIR)
	mkdir -p $(READBACK_DIR)
	$(READBACK_SESSION) STEP=lef openroad -no_init -no_splash -exit scripts/views_readback.tcl \
	    > $(READBACK_DIR)/lef.log 2>&1
	$(READBACK_SESSION) klayout -b -rd gds=$(READBACK_VIEWS)/sge.gds \
	    -rd expected=$(abspath $(READBACK_DIR))/layout.txt -r scripts/views_gds.py \
	    > $(READBACK_DIR)/gds.log 2>&1
	for corner in slow fast; do \
	    for mode in plain func scan_shift; do \
	        $(READBACK_SESSION) STEP=block READBACK_CORNER=$$corner READBACK_MODE=$$mode \
	            sta -no_init -no_splash -exit scripts/views_readback.tcl \
	            > $(READBACK_DIR)/block_$${corner}_$$mode.log 2>&1 || exit 1; \
	    done; \
	    $(READBACK_SESSION) STEP=model READBACK_CORNER=$$corner sta -no_init -no_splash -exit \
	        scripts/views_readback.tcl > $(READBACK_DIR)/model_$$corner.log 2>&1 || exit 1; \
	done
	$(READBACK_SESSION) STEP=summary tclsh scripts/views_readback.tcl

# The GDS comes with the final stage
$(FLOW_RESULTS)/6_final.gds:
	$(MAKE) final

# Picture of the routed block for the run records
.PHONY: layout-picture
layout-picture: $(FLOW_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/layout_picture.py $< $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp runs/layout.png

# Picture of the routed block by unit, with the macros and the pin edges.
# Cells without a unit in their name take their neighbours' unit (--spread).
.PHONY: block-picture
block-picture: $(FLOW_RESULTS)/6_final.gds
	openroad -python -no_init -no_splash -exit scripts/block_picture.py \
	    $(FLOW_RESULTS)/6_final.odb runs/block.png --key runs/block.txt --spread

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels from a clean build: the frozen block to GDS and its sign-off
# beside the revision 2 ECO on its routed database, the ECO's sign-off and
# hand-off views, then the project's own checks on both databases. Every
# part runs, and any failure fails.
SIGNOFF_OUT  = build/signoff/sge
SIGNOFF_ARGS ?=

signoff:
	rm -rf $(FLOW_WORK) $(HANDOFF_DIR) $(ECO_DIR) build/signoff build/checks build/checks-eco
	$(MAKE) final
	$(MAKE) -k -j2 --output-sync=target signoff-base signoff-eco; \
	status=$$?; \
	for level in base eco; do \
	    echo "make signoff: $$level `cat build/signoff/$$level.status 2>/dev/null || echo missing`"; \
	    grep -qx 0 build/signoff/$$level.status 2>/dev/null || status=1; \
	done; \
	exit $$status

.PHONY: signoff-base signoff-eco

signoff-base:
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/sge.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k check-floorplan checks CHECK_DB=$(FLOW_RESULTS)/6_final.odb \
	    CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef CHECK_NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
	echo $$status > build/signoff/base.status

# The ECO part runs its own steps one at a time (-j1): under the -j2 of
# make signoff, the final stage's report and GDS, and the views and their
# read-back, would otherwise start together (run R15 streamed the GDS
# before the final DEF was written).
signoff-eco:
	mkdir -p build/signoff
	status=0; \
	$(MAKE) -j1 eco && \
	{ signoff run signoff/sge_eco.toml --out $(SIGNOFF_OUT)_eco $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) -j1 -k eco-checks || status=1; \
	  $(MAKE) -j1 eco-views || status=1; } || status=1; \
	echo $$status > build/signoff/eco.status

clean-flow:
	rm -rf $(FLOW_WORK)
