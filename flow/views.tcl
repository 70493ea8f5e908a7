# ============================================================================
# views.tcl : abstract, timing models and mode constraints of the block
# ============================================================================

source $::env(VIEW_VARS)

read_db $::env(RESULTS_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)
    exit
}

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# Both corners are loaded, as in sign-off, because the port budgets refer
# to the register nearest the mean clock arrival at every corner.
if {$::env(VIEW) eq "sdc"} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach library $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $library
        }
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }

    set ::SIGNOFF_MODE     $::env(VIEW_MODE)
    set ::clock_tree_built 1
    source $::env(VIEW_SDC)

    write_sdc -no_timestamp -digits 3 $::env(VIEW_OUTPUT)
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# One corner a session, because with several loaded the fast model gets
# the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_spef $::env(RESULTS_DIR)/6_final.spef

# Without port drivers or loads (sge_views), as the constraints say. The
# mode is left unset, so scan_en stays free and the scan ports keep their
# arcs.
set ::clock_tree_built 1
set ::sge_views        1
source $::env(VIEW_SDC)

write_timing_model -library_name sge_$corner -cell_name sge $::env(VIEW_OUTPUT)
