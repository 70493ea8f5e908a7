# ============================================================================
# eco_stage.tcl : the routed-block repair as a stage of its own
# ============================================================================
# Loads the routed database of a finished flow (5_2_route.odb), builds the
# detailed router's arguments as the routing stage does, runs eco.tcl and
# writes 5_2_route_eco.odb beside it. Called by 'make eco'.

utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
    lappend ::all_args -db_process_node $::env(dbProcessNode)
}
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend ::all_args -or_seed $::env(OR_SEED)
}

source $::env(SGE_ECO_TCL)

if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
