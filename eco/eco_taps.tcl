# ============================================================================
# eco_taps.tcl : setup slack of the tapped sources before and after
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        return [get_ports [$bterm getName]]
    }
    error "eco_taps.tcl: [$net getName] has no driver"
}

proc slack_ps {pin} {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} {
        return INF
    }
    return [format %.1f $slack]
}

# ----------------------------------------------------------------------------
# Taps of the edit
# ----------------------------------------------------------------------------

set taps_file $::env(RESULTS_DIR)/eco_taps.txt
if {![file readable $taps_file]} {
    error "eco_taps.tcl: no list of taps in $taps_file"
}
set handle [open $taps_file]
set taps {}
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
        lappend taps $line
    }
}
close $handle

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Setup slack in ps at each source's driver: in the base (the edit's start,
# with the base's SPEF), when the edit tapped it, and on the ECO database
# with its own SPEF. A source with a buffer of its own also gives the slack
# at the buffer's output.
set table $::env(RESULTS_DIR)/eco_tapped_paths.txt
set out [open $table w]
puts $out "# setup slack (ps), worst corner (SS), extracted parasitics; INF where no path is timed"
puts $out [format "%-56s %-10s %8s %8s %8s %8s %8s" source buffer base edit eco change buffer_out]
set worst ""
set buffered 0
foreach line $taps {
    lassign $line source buffer base edit
    set net [$block findNet $source]
    if {$net eq "NULL"} {
        error "eco_taps.tcl: tapped source $source is not in the ECO database"
    }
    set output -
    if {$buffer ne "-"} {
        set inst [$block findInst $buffer]
        if {$inst eq "NULL" || [[$inst findITerm A] getNet] ne $net} {
            error "eco_taps.tcl: $buffer is not a tap of $source in the ECO database"
        }
        set output [slack_ps [get_pins [$inst getName]/Y]]
        incr buffered
    }
    set eco [slack_ps [driver_pin $net]]
    set change -
    if {$base eq ""} {
        set base -
    } elseif {$base >= 1e8} {
        set base INF
    } else {
        set base [format %.1f $base]
        if {$eco ne "INF"} {
            set change [format %+.1f [expr {$eco - $base}]]
        }
    }
    if {$edit >= 1e8} {
        set edit INF
    } else {
        set edit [format %.1f $edit]
    }
    if {$eco ne "INF" && ($worst eq "" || $eco < $worst)} {
        set worst $eco
    }
    puts $out [format "%-56s %-10s %8s %8s %8s %8s %8s" [string map {\\ {}} $source] $buffer \
        $base $edit $eco $change $output]
}
close $out
utl::report [format "Tapped paths: %d sources, %d through a buffer, worst source slack on the ECO database %s ps, table in %s" \
    [llength $taps] $buffered [expr {$worst eq "" ? "-" : $worst}] $table]
