# ============================================================================
# eco.tcl : timing repair on the routed block (POST_DETAIL_ROUTE_TCL)
# ============================================================================
# After detailed routing the block is extracted, timed at both corners from
# that extraction, and repaired for setup and hold. Only new and resized
# cells may move in legalisation; every net whose pins changed loses its
# wires and is routed again, incrementally, with the stage's own router
# arguments. The slack before and after, both from extracted parasitics,
# goes to reports/5_2_eco.rpt.
#
# Status: a trial that does not complete yet. On run R7's routed database
# (trial E1) the extraction and the figures before repair ran; repair then
# stopped twice with RSZ-0074 (the resizer asked for global routes that a
# routed database does not bring) and, with placement estimates and no
# incremental global routing, crashed in a threshold-voltage swap
# (dbInst::swapMaster). make signoff does not use it.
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

# Hold at the memories' inputs. The tree hangs each memory at its feeding
# registers' mean arrival, so the earliest of them (the slices' next-link
# registers in run R6) reach the address pins through two muxes ahead of the
# 50 ps hold time, while the long paths into the same pins keep over 400 ps
# of setup slack. repair_timing stops there (RSZ-0064), so delay cells go in
# front of each such pin, one at a time, while setup keeps its margin.
proc eco_macro_hold {} {
    set cell  [get_lib_cells $::env(SGE_ECO_DELAY_CELL)]
    set added 0
    unset_dont_use $cell
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            for {set count 0} {$count < 4} {incr count} {
                set hold  [get_property $pin slack_min]
                set setup [get_property $pin slack_max]
                if {$hold eq "INF" || $hold >= $::env(SGE_ECO_HOLD_MARGIN)
                    || $setup eq "INF" || $setup < 100} {
                    break
                }
                set name eco_hold_[incr added]
                insert_buffer -buffer_cell $cell -load_pins $pin \
                    -buffer_name $name -net_name ${name}_net
            }
        }
    }
    set_dont_use $cell
    eco_log "memory input hold: $added delay cells"
}

proc eco_round {round} {
    set masters [dict create]
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set before [eco_net_signatures]

    # The resizer estimates changed nets from placement. Incremental global
    # routing would make it estimate them from global routes, which a routed
    # database does not bring into the session (RSZ-0074 in trial E1). The
    # extraction is read again on top, so every unchanged net keeps its
    # extracted parasitics.
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::eco_spef
    }
    repair_timing -setup -setup_margin $::env(SGE_ECO_SETUP_MARGIN) \
        -hold -hold_margin $::env(SGE_ECO_HOLD_MARGIN) -verbose
    eco_macro_hold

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
