# ============================================================================
# m8_net.tcl : deliberate test bug, one signal net routed on M8
# ============================================================================

set source $::env(PLACED_DB)
set target $source
if {[info exists ::env(FAULT_DB)]} {
    set target $::env(FAULT_DB)
}

read_db $source
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M8]

# First routed signal net between two cell pins
set victim NULL
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && [llength [$net getITerms]] == 2} {
        set victim $net
        break
    }
}
if {$victim eq "NULL"} {
    error "m8_net.tcl: no routed two-pin signal net in $source"
}

# Its wire is replaced by a single M8 path between the two pins
set points {}
foreach iterm [$victim getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points $x $y
}
lassign $points x0 y0 x1 y1
odb::dbWire_destroy [$victim getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $victim]
$encoder newPath $layer ROUTED
$encoder addPoint $x0 $y0
$encoder addPoint $x1 $y0
$encoder addPoint $x1 $y1
$encoder end

file mkdir [file dirname $target]
write_db $target
puts "m8_net.tcl: [string map {\\ {}} [$victim getName]] is now routed on M8 in $target"
