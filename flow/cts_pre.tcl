# ============================================================================
# cts_pre.tcl : clock wire model, gate sizes and memory clock pins
# ============================================================================

# Clock nets are routed on M4 and above, so the tree is estimated with M5
# in place of the platform's mean clock wire (51 ohm/um against 19).
set_wire_rc -clock -layer M5

# The tree builder gives the memories a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off here and hung on
# the register tree once it is built.
set clock_ports {core_clk ctl_clk}
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $clock_ports} {
                lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$bterm getName]]
                $iterm disconnect
                break
            }
        }
    }
}
utl::report "Memory clock pins held off the tree: [llength $::macro_clock_pins]"

# Every clock pin of a cell with its net, so that cts_post.tcl can find a
# sink that the tree builder dropped (run R7 lost the clock pin of one fine
# clock gate in slice 2, and its eight registers were left unclocked).
set ::clock_sinks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend ::clock_sinks [list [$inst getName] [$net getName]]
        }
    }
}
utl::report "Clock pins of cells recorded: [llength $::clock_sinks]"

# ----------------------------------------------------------------------------
# Fine clock gates
# ----------------------------------------------------------------------------

# Synthesis maps the register-enable gates to ICGx1 RVT, and each of them
# drives the first buffer of its own subtree. At SS that cell took about
# 35 ps and left a slow edge at a BUFx24 input, on the deepest branch of
# the tree (root gate, fine gate, leaf). The SLVT x4 gate cuts the branch
# by about 40 ps at a cost of 272 SLVT cells.
set fine_gate [[ord::get_db] findMaster $::env(SGE_FINE_GATE_CELL)]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $fine_gate
        incr resized
    }
}
utl::report "Fine clock gates resized to $::env(SGE_FINE_GATE_CELL): $resized"
