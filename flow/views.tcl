# ============================================================================
# views.tcl : abstract and timing model of the routed block
# ============================================================================

source $::env(VIEW_VARS)

read_db $::env(RESULTS_DIR)/6_final.odb

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)
    exit
}

# One corner a session, because with several loaded the fast model gets
# the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}

# Without port drivers (sge_views), as the constraints say
set ::clock_tree_built 1
set ::sge_views        1
source $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -library_name sge_$corner -cell_name sge $::env(VIEW_OUTPUT)
