# ============================================================================
# flow.mk : physical flow targets through placement
# ============================================================================

NUM_CORES := 8
FLOW_DIR  ?= build/flow
RTL_DIR   ?= rtl
MACRO_DIR ?= build/macros

FLOW_WORK    = $(abspath $(FLOW_DIR))
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/sge/base

# The platform assigns DONT_USE_CELLS itself, so the list is given on the
# command line. DFFHQx4 has no scan twin and is kept out of mapping.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_WORK) \
	RTL_DIR=$(abspath $(RTL_DIR)) \
	MACRO_DIR=$(abspath $(MACRO_DIR)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: macros synth floorplan place check-floorplan cts route final clean-flow

# Macro set
macros: $(MACRO_DIR)/macros.txt

$(MACRO_DIR)/macros.txt: scripts/macro_set.tcl
	tclsh scripts/macro_set.tcl $(MACRO_DIR)

# Stages
synth: macros
	$(ORFS) synth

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

cts route final:
	@echo "$@: not yet in the flow"
	@exit 1

clean-flow:
	rm -rf $(FLOW_WORK)
