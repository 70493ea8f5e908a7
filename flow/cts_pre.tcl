# ============================================================================
# cts_pre.tcl : clock wire model and memory clock pins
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
