# ============================================================================
# eco.tcl : timing repair on the routed block (POST_DETAIL_ROUTE_TCL)
# ============================================================================
# After detailed routing the block is extracted, timed at both corners from
# that extraction, and its hold misses are mended by delay cells (setup is
# not repaired here). Only new cells may move in legalisation; every net whose pins changed loses its
# wires and is routed again, incrementally, with the stage's own router
# arguments. The slack before and after, both from extracted parasitics,
# goes to reports/5_2_eco.rpt.
#
# Status: a trial that does not complete in the time a session gives it.
# On run R7's routed database: trial E1 stopped in repair_timing with
# RSZ-0074 (the resizer asks for global routes, which a routed database
# does not bring into the session) and crashed with placement estimates;
# E2 (threshold-voltage swaps off) crashed in the global router's database
# callback on the first resize (GlobalRouter::addDirtyNet); E3 (a
# global_route first, which routes no net) and E4 (the global-route guides
# read back with read_guides) stopped with RSZ-0074 again. E5, this
# version, leaves repair_timing out and puts delay cells in front of each
# pin whose hold slack is under the margin: 121 endpoints took 121 cells
# and 242 nets lost their wires, but detailed routing then took 12.7 min
# for the first 10% of its first pass on 4 threads, about as long as a
# whole routing stage, and was stopped. make signoff does not use it.
#
# Sourced inside a procedure by the flow, so shared names are global.

set ::eco_report_file $::env(REPORTS_DIR)/5_2_eco.rpt
set ::eco_spef        $::env(RESULTS_DIR)/5_2_eco.spef
set ::eco_rounds      [expr {[info exists ::env(SGE_ECO_ROUNDS)] ? $::env(SGE_ECO_ROUNDS) : 1}]

proc eco_log {text} {
    set fh [open $::eco_report_file a]
    puts $fh $text
    close $fh
    utl::report "ECO: $text"
}

# Parasitics of the routed wires, read once for each corner
proc eco_extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::eco_spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::eco_spef
    }
}

proc eco_figures {label} {
    set setup [sta::worst_slack_cmd max]
    set hold  [sta::worst_slack_cmd min]
    set tns   [sta::total_negative_slack_cmd max]
    set hns   [sta::total_negative_slack_cmd min]
    set count [llength [$::block getInsts]]
    eco_log [format "%-12s setup %8.1f ps  TNS %10.1f ps  hold %8.1f ps  hold TNS %10.1f ps  instances %d" \
        $label [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}] [expr {$hns * 1e12}] $count]
    return [list $setup $hold]
}

# Pins of each signal net with their cell, master, place and orientation
proc eco_net_signatures {} {
    set signatures [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Hold by delay cells. repair_timing cannot run on a routed database that
# has no global routes in the session (see the header), so each endpoint
# whose hold slack lies under the margin at either corner gets delay cells
# in front of its pin, one at a time, while the pin's setup slack keeps the
# setup margin plus the cell's delay. The pin's slack is read again after
# each cell, from the extraction for unchanged nets and placement estimates
# for new ones.
proc eco_hold {} {
    set cell  [get_lib_cells $::env(SGE_ECO_DELAY_CELL)]
    set added 0
    set left  {}
    unset_dont_use $cell
    set ends {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max $::env(SGE_ECO_HOLD_MARGIN)] {
        lappend ends [get_property $end endpoint]
    }
    foreach pin $ends {
        for {set count 0} {$count < 6} {incr count} {
            set hold  [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$hold eq "INF" || $hold >= $::env(SGE_ECO_HOLD_MARGIN)} {
                break
            }
            if {$setup eq "INF" || $setup < $::env(SGE_ECO_SETUP_MARGIN) + 40} {
                lappend left [get_full_name $pin]
                break
            }
            set name eco_hold_[incr added]
            insert_buffer -buffer_cell [lindex $cell 0] -load_pins $pin \
                -buffer_name $name -net_name ${name}_net
        }
    }
    set_dont_use $cell
    eco_log "hold: [llength $ends] endpoints under the margin, $added delay cells; left for want of setup slack: [llength $left] [lrange $left 0 4]"
}

proc eco_round {round} {
    set masters [dict create]
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set before [eco_net_signatures]

    # The global router is set up on the routed nets (it routes none), so
    # that its database callbacks have data when cells are added
    global_route
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::eco_spef
    }
    eco_hold

    # Only new and resized cells move
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Nets whose pins were added, removed, resized or moved are routed again
    set after   [eco_net_signatures]
    set changed 0
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net  [$::block findNet $name]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr changed
        }
    }
    set new_cells [expr {[llength [$::block getInsts]] - [dict size $masters]}]
    eco_log "round $round: $new_cells cells added, $changed nets routed again"

    # The global router routes only the nets that have no wires
    global_route
    detailed_route {*}$::all_args
    eco_extract
}

set ::block [ord::get_db_block]
file delete $::eco_report_file

define_process_corner -ext_model_index 0 X
eco_extract
set figures [eco_figures "routed"]

for {set round 1} {$round <= $::eco_rounds} {incr round} {
    lassign $figures setup hold
    if {$setup >= 0 && $hold >= 0} {
        eco_log "round $round: nothing to repair"
        break
    }
    eco_round $round
    set figures [eco_figures "round $round"]
}
