# ============================================================================
# stall_group.tcl : deliberate test bug, tag-stall flops in another chain
# ============================================================================

set source $::env(PLACED_DB)
set target $source
if {[info exists ::env(FAULT_DB)]} {
    set target $::env(FAULT_DB)
}

# Chain 6 holds none of the control unit's counters. GROUP_CHAIN=7 puts the
# group beside them, as the ECO must, and gives a database that passes.
set chain 6
if {[info exists ::env(GROUP_CHAIN)]} {
    set chain $::env(GROUP_CHAIN)
}

read_db $source
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Next SI pin along the shift path, through buffers and inverters
proc next_scan_input {net} {
    set pending [list $net]
    set seen    {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend pending [output_net [$iterm getInst]]
            }
        }
    }
    return NULL
}

set group_names [list u_coalesce.tag_stall]
for {set bit 0} {$bit < 32} {incr bit} {
    lappend group_names "u_ctrl.tag_stall_count\[$bit\]"
}

# Flops of the group already in the database lose their names first
set renamed 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(u_coalesce\.tag_stall|u_ctrl\.tag_stall_count\[\d+\])($|\$)} $name]} {
        $inst rename "stall_fault_$renamed"
        incr renamed
    }
}

# The first 33 flops of the chain take the group's names
set iterm [next_scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
foreach name $group_names {
    if {$iterm eq "NULL"} {
        error "stall_group.tcl: chain $chain is shorter than the group"
    }
    set inst [$iterm getInst]
    $inst rename $name
    set iterm [next_scan_input [output_net $inst]]
}

file mkdir [file dirname $target]
write_db $target
puts "stall_group.tcl: [llength $group_names] flops at the head of chain $chain named as the tag-stall group, $renamed renamed away, in $target"
