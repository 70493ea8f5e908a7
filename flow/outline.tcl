# ============================================================================
# outline.tcl : block outline from the synthesized area
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Synthesized area
# Flops are counted at the size of their scan twins, which replace them
# once the floorplan is made.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[123])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> size flavour]} {
        set master [[ord::get_db] findMaster "SDFH${size}_$flavour"]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline size
# The die is 1.6:1 and the core sits inside it by a margin that keeps the
# rails and via stacks of the grid clear of the edge pins. The die height
# is a whole number of 2.16 um steps, which keeps rows (0.27 um) and the
# macro pins on M4 tracks (0.048 um) in phase, and the width steps by
# 0.432 um, common to the site (0.054 um) and the M5 pitch (0.048 um).
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect      $::env(FLOORPLAN_ASPECT)
set margin      1.08
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

set linear [expr {2 * $margin * (1 + $aspect)}]
set width  [expr {($linear + sqrt($linear * $linear - 4 * $aspect * (4 * $margin * $margin - $core_area))) / (2 * $aspect)}]
set width  [expr {0.432 * round($width / 0.432)}]
set height [expr {2.16 * round($width * $aspect / 2.16)}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

set core_width  [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
utl::report [format "Outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um (%.3f:1), core utilization %.1f%%" \
    $cell_area $macro_area $width $height [expr {$height / $width}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
