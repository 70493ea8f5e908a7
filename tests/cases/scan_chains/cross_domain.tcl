# ============================================================================
# cross_domain.tcl : deliberate test bug, core flop on ctl chain
# ============================================================================

set source $::env(PLACED_DB)
set target $source
if {[info exists ::env(FAULT_DB)]} {
    set target $::env(FAULT_DB)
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
    error "cross_domain.tcl: no scan input after [$net getName]"
}

proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# First flop of chain 0 moves to the head of chain 15 (ctl_clk)
set moved     [next_scan_input [[$block findBTerm "scan_in\[0\]"] getNet]]
set follower  [next_scan_input [output_net [$moved getInst]]]
set ctl_first [next_scan_input [[$block findBTerm "scan_in\[15\]"] getNet]]

set chain0_head  [$moved getNet]
set chain15_head [$ctl_first getNet]
reconnect $follower  $chain0_head
reconnect $moved     $chain15_head
reconnect $ctl_first [output_net [$moved getInst]]

file mkdir [file dirname $target]
write_db $target
puts "cross_domain.tcl: [string map {\\ {}} [[$moved getInst] getName]] is now first on chain 15 in $target"
