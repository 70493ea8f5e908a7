# ============================================================================
# macros.tcl : memory placement from the data flow
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $units}]
set core_y0 [expr {double([$core yMin]) / $units}]
set core_x1 [expr {double([$core xMax]) / $units}]
set core_y1 [expr {double([$core yMax]) / $units}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set halo $::env(MACRO_HALO)

# Macro instance by hierarchical name, with or without escaped brackets
proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] eq $name} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros.tcl: [llength $found] instances named $name"
    }
    return [lindex $found 0]
}

# Macro origins: x on the site grid (0.054 um), y on the M4 track pitch
# (0.048 um) so that the macro pins stay on tracks
proc snap_up {value step} {
    return [expr {$step * ceil($value / $step - 1e-9)}]
}

proc place_at {inst x y orientation} {
    set x [snap_up $x 0.054]
    set y [snap_up $y 0.048]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    utl::report [format "Macro %-50s %-2s at %8.3f %8.3f" [string map {\\ {}} [$inst getName]] $orientation $x $y]
    return [list $x $y]
}

# ----------------------------------------------------------------------------
# Waiter banks
# ----------------------------------------------------------------------------

# Two back-to-back columns in the east half. The west column (slices 0
# and 1) faces its pins west and the mirrored east column (slices 2 and 3)
# faces them east, so each slice's logic sits beside its own banks and the
# columns share the pinless channel. Each slice's two banks are stacked.
set sample [find_macro "gen_slice\[0\].u_slice.u_store.u_bank0.u_macro"]
set bank_width  [expr {double([[$sample getMaster] getWidth]) / $units}]
set bank_height [expr {double([[$sample getMaster] getHeight]) / $units}]

set pair_width   [expr {2 * $bank_width + 2 * $halo}]
set stack_height [expr {4 * $bank_height + 3 * 2 * $halo}]
set west_x [expr {$core_x0 + 0.75 * $core_width - $pair_width / 2}]
set east_x [expr {$west_x + $bank_width + 2 * $halo}]
set top_y  [expr {$core_y0 + ($core_height + $stack_height) / 2}]

set columns {
    west R0 {0 1}
    east MY {2 3}
}
set bank_boxes {}
foreach {side orientation slices} $columns {
    set x [expr {$side eq "west" ? $west_x : $east_x}]
    set y $top_y
    foreach slice $slices {
        foreach bank {0 1} {
            set inst [find_macro "gen_slice\[$slice\].u_slice.u_store.u_bank$bank.u_macro"]
            set y [expr {$y - $bank_height}]
            lassign [place_at $inst $x $y $orientation] placed_x placed_y
            lappend bank_boxes [list $placed_x $placed_y [expr {$placed_x + $bank_width}] [expr {$placed_y + $bank_height}]]
            set y [expr {$placed_y - 2 * $halo}]
        }
    }
}

# ----------------------------------------------------------------------------
# Tag table
# ----------------------------------------------------------------------------

# North of the centre, under the north ports, with its pins facing east to
# the coalescer and the response unit at the centre line.
set table [find_macro "u_tag_table.u_macro"]
set table_width  [expr {double([[$table getMaster] getWidth]) / $units}]
set table_height [expr {double([[$table getMaster] getHeight]) / $units}]
set table_x [expr {$core_x0 + $core_width / 2 - $halo - $table_width}]
set table_y [expr {$core_y0 + 0.75 * $core_height - $table_height / 2}]
lassign [place_at $table $table_x $table_y MY] placed_x placed_y

set table_right [expr {$placed_x + $table_width + $halo}]
foreach box $bank_boxes {
    if {$table_right > [lindex $box 0] - $halo
        && $placed_y + $table_height + $halo > [lindex $box 1] - $halo
        && $placed_y - $halo < [lindex $box 3] + $halo} {
        error "macros.tcl: tag table halo meets a waiter bank at $box"
    }
}

# ----------------------------------------------------------------------------
# Halos and bounds
# ----------------------------------------------------------------------------

set halo_dbu [expr {round($halo * $units)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    set box [$inst getBBox]
    if {[$box xMin] - $halo_dbu < [$core xMin] || [$box xMax] + $halo_dbu > [$core xMax]
        || [$box yMin] - $halo_dbu < [$core yMin] || [$box yMax] + $halo_dbu > [$core yMax]} {
        error "macros.tcl: [$inst getName] and its halo leave the core"
    }
}
