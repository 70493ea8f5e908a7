# ============================================================================
# config.mk : flow settings for the sge block
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

export PLATFORM        = asap7
export DESIGN_NAME     = sge
export DESIGN_NICKNAME = sge

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL_DIR   ?= $(PROJECT_ROOT)/rtl
MACRO_DIR ?= $(PROJECT_ROOT)/build/macros
MACROS     = fakeram7_128x64 fakeregfile_128x64

# The RTL clock gate is a behavioural latch and AND, which the flow
# replaces by the kit ICG cell.
RTL_FILES = $(filter-out %/sge_pkg.sv %/sge_clock_gate.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

export SYNTH_HDL_FRONTEND   = slang
export VERILOG_FILES        = $(RTL_DIR)/sge_pkg.sv $(RTL_FILES) $(FLOW_SCRIPTS)/sge_clock_gate.v
export VERILOG_INCLUDE_DIRS = $(RTL_DIR)
export SDC_FILE             = $(PROJECT_ROOT)/constraints/sge.sdc

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(MACRO_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(MACRO_DIR)/lib/$(macro).lib)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The first threshold flavour gives the flops, clock buffers and taps.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_SCRIPT           = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 0
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 909

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is fixed at RTL freeze (outline.tcl). Utilization and aspect
# stay as the targets that the floorplan check holds the outline to.
export PRE_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/outline.tcl
export SGE_DIE_WIDTH         = 106.704
export SGE_DIE_HEIGHT        = 170.64
export FLOORPLAN_UTILIZATION = 54
export FLOORPLAN_ASPECT      = 1.6
export MACRO_HALO            = 2

export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO    = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_ROWS_HALO_X   = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO)
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Flops become scan flops once the floorplan is made, and the chains are
# stitched by location after global placement.
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SGE_PORT_BUFFER       = BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Levels are balanced across the clock gates, because the root gates of
# the slices and the tag pool carry fine gates of their own below them.
# Leaf clusters are held to 25 um: run R9 broke the 60 ps clock slew limit
# at TT on 11 pins of slice 0's product register, whose leaf net had 12
# sinks over 74 um of half-perimeter after the tree.
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_max_diameter 25 \
                                -repair_clock_nets -buf_list $(SGE_CLOCK_BUFFER) \
                                -root_buf $(SGE_CLOCK_ROOT_BUFFER)

# SLVT tree buffers and fine gates (section 12 of the specification): the
# tree builder's default, BUFx24 LVT throughout, put 422 ps of insertion on
# the registers at placement, and these took it to 327 ps (trial T3).
export SGE_CLOCK_BUFFER       = BUFx16f_ASAP7_75t_SL
export SGE_CLOCK_ROOT_BUFFER  = BUFx24_ASAP7_75t_SL
export SGE_FINE_GATE_CELL     = ICGx4_ASAP7_75t_SL

export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SGE_SDC_FILE           = $(PROJECT_ROOT)/constraints/sge.sdc
export SGE_CLOCK_REPORT       = $(PROJECT_ROOT)/scripts/clock_report.tcl
export SGE_BALANCE_BUFFER     = BUFx4_ASAP7_75t_L
# Gate balance (cts_post.tcl): a gate whose registers are further than the
# tolerance (ps) from the mean arrival is clocked from another tree net.
# The stream port gates aim ahead of the mean by the lead (ps), within the
# 45.45 ps port skew limit.
export SGE_GATE_BALANCE_TOLERANCE = 6
export SGE_STREAM_CLOCK_LEAD      = 10
# A gate with at most this many registers drives them through one buffer
export SGE_GATE_DIRECT_SINKS      = 8
# ctl_clk's balance buffers are of the core tree's threshold flavour, so
# that its offset from the core mean stays small at FF as well as at SS
# (release 1.1's LVT buffers: +11.7 ps at SS, -8.8 ps at FF)
export SGE_CTL_BALANCE_BUFFER     = BUFx4_ASAP7_75t_SL
# Hold delay cells after the tree's hold repair (cts_post.tcl): the cell,
# at most this many a pin, and the setup slack (ps) kept above the margin
export SGE_HOLD_DELAY_CELL    = HB2xp67_ASAP7_75t_L
export SGE_HOLD_CELLS_PER_PIN = 4
export SGE_HOLD_SETUP_RESERVE = 40
# Extra hold margin (ps) for endpoints reached from an input port
export SGE_INPUT_HOLD_EXTRA   = 15

# Repair margins (ps). Run R7's flow read setup 7.3 ps better than
# sign-off (-17.3 against -24.6 ps); the setup margin covers that gap. R8
# (602a717) tried a 20 ps hold margin: hold repair at the tree grew the
# area by 10.1% (57,312 cells at global route against R7's 50,395) and
# still stopped at the response ports, so the margin is 10 ps again and
# the endpoints that repair leaves get delay cells (hold_delay_cells in
# cts_post.tcl; trial T1 on R8's placement: hold +8.9 ps after the tree,
# 53 cells).
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 30
# Slew repair aims 15% under the Liberty limit: R7's sign-off found three
# pins over 320 ps at SS after detailed routing (395.6 ps worst, a scan
# input of a crossbar FIFO register).
export SLEW_MARGIN = 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# More of M2 and M3 kept free for pin access (reason in the script)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
# Slew repair again once fanout repair has split nets (reason in the script)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl

# ----------------------------------------------------------------------------
# Final report and GDS
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_post.tcl

# The register file views carry no layout
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Routed-block repair (make eco)
# ----------------------------------------------------------------------------

export SGE_ECO_SETUP_MARGIN = 5
export SGE_ECO_HOLD_MARGIN  = 10
export SGE_ECO_DELAY_CELL   = HB2xp67_ASAP7_75t_L
