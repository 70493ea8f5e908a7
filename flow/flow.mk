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
# routing stage: writes 5_2_route_eco.odb and reports/5_2_eco.rpt. A trial
# that does not complete yet (runs section 8, E1 to E5); not part of make signoff.
.PHONY: eco
eco:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_stage.tcl) RUN_LOG_NAME_STEM=5_2_eco \
	    SGE_ECO_TCL=$(abspath flow/eco.tcl)

final: route
	$(ORFS) final

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_DIR = build/handoff
FLOW_VARS   = $(FLOW_WORK)/objects/asap7/sge/base/vars.tcl

VIEW_SESSION = VIEW_VARS=$(FLOW_VARS) VIEW_SDC=$(abspath constraints/sge.sdc) \
	openroad -no_init -no_splash -exit $(abspath flow/views.tcl)

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/sge,.gds .lef _slow.lib _fast.lib .v .spef .sdc)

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

$(HANDOFF_DIR)/sge.sdc:
	mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.sdc $@

$(HANDOFF_DIR)/sge.lef: $(FLOW_VARS)
	mkdir -p $(@D)
	VIEW=lef VIEW_OUTPUT=$(abspath $@) $(VIEW_SESSION) > $(@D)/sge_lef.log

$(HANDOFF_DIR)/sge_%.lib: $(FLOW_VARS)
	mkdir -p $(@D)
	VIEW=lib VIEW_CORNER=$* VIEW_OUTPUT=$(abspath $@) $(VIEW_SESSION) > $(@D)/sge_$*.log

# The GDS comes with the final stage
$(FLOW_RESULTS)/6_final.gds:
	$(MAKE) final

# Picture of the routed block for the run records
.PHONY: layout-picture
layout-picture: $(FLOW_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/layout_picture.py $< $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp runs/layout.png

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole level from a clean flow folder, then sign-off and the project's
# own checks on the final layout. Both run, and either failure fails.
SIGNOFF_OUT  = build/signoff/sge
SIGNOFF_ARGS ?=

signoff:
	rm -rf $(FLOW_WORK) $(HANDOFF_DIR)
	$(MAKE) views
	status=0; \
	signoff run signoff/sge.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k check-floorplan checks CHECK_DB=$(FLOW_RESULTS)/6_final.odb \
	    CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef CHECK_NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_WORK)
