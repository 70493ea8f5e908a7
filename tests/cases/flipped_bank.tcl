# ============================================================================
# flipped_bank.tcl : deliberate test bug, east bank turned to R0
# ============================================================================

set source $::env(PLACED_DB)
set target $source
if {[info exists ::env(FAULT_DB)]} {
    set target $::env(FAULT_DB)
}

read_db $source
set block [ord::get_db_block]

# Slice 2 bank 0 loses its mirror, so its pins face the shared channel
set bank ""
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "gen_slice\[2\].u_slice.u_store.u_bank0.u_macro"} {
        set bank $inst
    }
}
if {$bank eq ""} {
    error "flipped_bank.tcl: no slice 2 bank 0 in $source"
}
set before [$bank getBBox]
set left   [$before xMin]
set bottom [$before yMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
lassign [$bank getLocation] x y
set after [$bank getBBox]
$bank setLocation [expr {$x + $left - [$after xMin]}] [expr {$y + $bottom - [$after yMin]}]
$bank setPlacementStatus LOCKED

file mkdir [file dirname $target]
write_db $target
puts "flipped_bank.tcl: [$bank getName] is now [$bank getOrient] in $target"
