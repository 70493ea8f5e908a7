# ============================================================================
# eco_route.tcl : routing and fill of the revision 2 edit
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_SCRIPTS)/eco_lib.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_EDITED)
read_sdc $::env(ECO_BASE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set ::block [ord::get_db_block]
set ::db    [ord::get_db]

# ----------------------------------------------------------------------------
# Routing settings of the base
# ----------------------------------------------------------------------------

# The global router reads its layer ranges and adjustments from the
# database, where the base's routing stage left those of
# PRE_GLOBAL_ROUTE_TCL. They are set again here and must equal the base's,
# the clock layers and the clock nets' non-default rules with them
# (design review, DR31).
source $::env(PRE_GLOBAL_ROUTE_TCL)
set problems [eco_compare_routing_settings $::env(RESULTS_DIR)/eco_base_routing.txt]
if {[llength $problems]} {
    error "ECO: routing settings differ from the base's:\n  [join [lrange $problems 0 19] "\n  "]"
}
eco_note "settings: those of the base, $::eco_settings_summary"

# Layers of the wires of each changed clock net, for the record
proc eco_note_clock_routes {} {
    foreach name $::changed {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
            continue
        }
        set lengths [dict create]
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set piece [odb::dbWirePathShape]
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [odb::dbWirePathShape_shape_get $piece]
                if {![$shape isVia]} {
                    set box [$shape getBox]
                    dict incr lengths [[$shape getTechLayer] getName] [expr {max([$box dx], [$box dy])}]
                }
            }
        }
        set rule [$net getNonDefaultRule]
        set layers [lmap {layer length} [lsort -stride 2 -index 0 $lengths] {format "%s %.1f" $layer [expr {$length / 1000.0}]}]
        eco_note [format "clock route: %s, %s, rule %s, um by layer: %s" [eco_plain $name] \
            [expr {[eco_trunk_net $net] ? "trunk" : "leaf"}] \
            [expr {$rule eq "NULL" ? "default" : [$rule getName]}] [join $layers {, }]]
    }
}

proc eco_row_index {boxes} {
    set index [dict create]
    foreach box $boxes {
        dict lappend index [lindex $box 1] $box
    }
    return $index
}

proc eco_overlaps {box} {
    lassign $box x0 y0 x1 y1
    if {![dict exists $::occupied_index $y0]} {
        return 0
    }
    foreach other [dict get $::occupied_index $y0] {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Nets whose pins changed lose their wires
# ----------------------------------------------------------------------------

set handle [open $::env(RESULTS_DIR)/eco_changed_nets.txt]
set ::changed [split [string trim [read $handle]] "\n"]
close $handle

# A run may resume at the check from the saved route (ECO_ROUTE_FROM=check,
# ECO_EDITED=eco_3_route.odb)
set ::resume [expr {[info exists ::env(ECO_ROUTE_FROM)] ? $::env(ECO_ROUTE_FROM) : ""}]
set ::eco_check_strips 4
if {$::resume ni {"" check}} {
    error "ECO: ECO_ROUTE_FROM is $::resume, not check"
}
if {$::resume eq "check"} {
    set ::eco_index 3
}

proc eco_route_arguments {} {
    set arguments {}
    append_env_var arguments dbProcessNode -db_process_node 1
    append_env_var arguments OR_SEED -or_seed 1
    append_env_var arguments OR_K -or_k 1
    append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    lappend arguments -droute_end_iter $::env(ECO_ROUTE_PASSES)
    return $arguments
}

if {$::resume eq ""} {
eco_step unwire {
    set destroyed 0
    foreach name $::changed {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            error "ECO: changed net $name is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    write_def $::env(RESULTS_DIR)/eco_before_route.def
    eco_note "unwire: [llength $::changed] changed nets, $destroyed of them had wires"
}
}

# ----------------------------------------------------------------------------
# Every other net held as special wiring
# ----------------------------------------------------------------------------

# Read back from the database, the untouched block shows the detailed
# router about 1,800 M1 and M2 spacing markers that the routing stage did
# not leave and sign-off does not find, and from its fourth pass the router
# rips up nets at markers, which reworked the whole block in trial E6. The
# router leaves special nets alone and reports no marker between two of
# them, so every net that keeps its wire is held as special wiring of the
# same shapes, with its own wire set aside, until the changed nets are
# routed. A held net also lets go of its cell pins, because the router
# crashes writing access points for the pins of a special signal net.
proc eco_hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [odb::dbWirePathShape_point_get $piece]
                odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
            } else {
                # The router reads a box as a centre line and a width, so a
                # box odd in both directions is widened by one unit.
                set box [$shape getBox]
                set x1 [$box xMax]
                if {[$box dx] % 2 && [$box dy] % 2} {
                    incr x1
                }
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] $x1 [$box yMax] STRIPE
            }
        }
    }
    $wire detach
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    $net clearGuides
    set pins [$net getITerms]
    foreach iterm $pins {
        $iterm disconnect
    }
    $net setSpecial
    return [list $wire $pins $guides]
}

proc eco_release_net {net held} {
    lassign $held wire pins guides
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm $pins {
        $iterm connect $net
    }
    foreach guide $guides {
        lassign $guide layer via x1 y1 x2 y2 congested
        odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested
    }
    $wire attach $net
}

# Nets with wiring on M1 to M3 over a new cell stay free, so that the
# router can move them where they meet a new cell's pin access
proc eco_new_cell_bins {margin bin} {
    set handle [open $::env(RESULTS_DIR)/eco_new_cells.txt]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    set ::new_boxes [dict create]
    foreach plain $names {
        set inst [eco_inst_by_plain $plain]
        if {$inst eq "NULL"} {
            error "ECO: new cell $plain is not in the database"
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
            for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
                dict lappend ::new_boxes "$i,$j" [list $x0 $y0 $x1 $y1]
            }
        }
    }
    return [llength $names]
}

proc eco_over_new_cell {net bin} {
    set wire [$net getWire]
    set box [$net getTermBBox]
    set near {}
    for {set i [expr {([$box xMin] - $bin) / $bin}]} {$i <= ([$box xMax] + $bin) / $bin} {incr i} {
        for {set j [expr {([$box yMin] - $bin) / $bin}]} {$j <= ([$box yMax] + $bin) / $bin} {incr j} {
            if {[dict exists $::new_boxes "$i,$j"]} {
                lappend near {*}[dict get $::new_boxes "$i,$j"]
            }
        }
    }
    if {![llength $near]} {
        return 0
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {[$shape isVia]} {
                continue
            }
            if {[[$shape getTechLayer] getName] ni {M1 M2 M3}} {
                continue
            }
            set rect [$shape getBox]
            foreach other $near {
                lassign $other x0 y0 x1 y1
                if {[$rect xMin] < $x1 && $x0 < [$rect xMax] && [$rect yMin] < $y1 && $y0 < [$rect yMax]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set ::new_cell_count [eco_new_cell_bins 500 5000]

# Every net with a wire is held but those over new cells and those named
# in free (a dict of net names)
proc eco_hold_all {free} {
    set bin 5000
    set ::held {}
    set left 0
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        if {[dict exists $free [eco_plain [$net getName]]] || [eco_over_new_cell $net $bin]} {
            incr left
            continue
        }
        lappend ::held $net [eco_hold_net $net]
    }
    return $left
}

proc eco_release_all {} {
    foreach {net saved} $::held {
        eco_release_net $net $saved
    }
    set ::held {}
}

if {$::resume eq ""} {
eco_step hold {
    set free [eco_hold_all [dict create]]
    eco_note "hold: [expr {[llength $::held] / 2}] nets held as special wiring, $free nets over the $::new_cell_count new cells left free"
}

# ----------------------------------------------------------------------------
# Global and detailed routing of the changed nets
# ----------------------------------------------------------------------------

# Guides come from a global route with the routing stage's layer settings,
# and the detailed router runs with the stage's arguments.
eco_step route {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    set arguments [eco_route_arguments]
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt -verbose

    set report $::env(REPORTS_DIR)/eco_route_drc.rpt
    file delete $report
    detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/eco_maze.log \
        -verbose 1 {*}$arguments
    eco_release_all
    eco_note_clock_routes
    write_def $::env(RESULTS_DIR)/eco_after_route.def
    exec python3 $::env(ECO_SCRIPTS)/net_diff.py $::env(RESULTS_DIR)/eco_before_route.def \
        $::env(RESULTS_DIR)/eco_after_route.def $::env(RESULTS_DIR)/eco_changed_nets.txt \
        $report > $::env(REPORTS_DIR)/eco_rerouted.txt
    set handle [open $::env(REPORTS_DIR)/eco_rerouted.txt]
    foreach line [split [string trim [read $handle]] "\n"] {
        if {[string match ROUTE* $line]} {
            eco_note $line
        }
    }
    close $handle
    if {![design_is_routed -verbose]} {
        error "ECO: unrouted nets after the detailed route"
    }
}
}

# The route session ends here: the check runs in a fresh session from the
# saved route (ECO_ROUTE_FROM=check), since the router's memory and the
# checker's together ran the machine out of memory (run R14)
if {[info exists ::env(ECO_ROUTE_STOP)] && $::env(ECO_ROUTE_STOP) eq "route"} {
    exit 0
}

# ----------------------------------------------------------------------------
# Check of the changed nets against their neighbours, and repair
# ----------------------------------------------------------------------------

# The router keeps spacing to special wiring only in part: in trial E12,
# sign-off's routing check found five markers (corner spacing on M2 and M5,
# end-of-line keep-out on M2) between changed nets and held ones, which the
# router had not reported. The whole block, read back from the database,
# shows the checker markers between unchanged nets that the routing stage did
# not leave and sign-off does not find (section 2 of the ECO record), so
# only markers with a changed net among their sources count. Each round
# unwires both nets of each such marker, the changed net and its partner,
# and routes them again, global route first, with every other net held as
# in the route step. A partner that kept its wire was given the guides it
# had in the base, which no longer covered its pins (DRT-0218, trial E14).
proc eco_changed_box {names margin} {
    set box ""
    foreach name $names {
        set net [$::block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        # The box of the net's pins; the margin covers wiring outside it
        set bbox [$net getTermBBox]
        lassign [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] x0 y0 x1 y1
        if {$box eq ""} {
            set box [list $x0 $y0 $x1 $y1]
        } else {
            lassign $box a0 b0 a1 b1
            set box [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
        }
    }
    set die [$::block getDieArea]
    lassign $box x0 y0 x1 y1
    return [list [expr {max([$die xMin], $x0 - $margin)}] [expr {max([$die yMin], $y0 - $margin)}] \
                 [expr {min([$die xMax], $x1 + $margin)}] [expr {min([$die yMax], $y1 + $margin)}]]
}

proc eco_net_by_plain {plain} {
    if {![info exists ::eco_net_plain]} {
        foreach net [$::block getNets] {
            set ::eco_net_plain([eco_plain [$net getName]]) $net
        }
    }
    if {![info exists ::eco_net_plain($plain)]} {
        error "ECO: no net $plain"
    }
    return $::eco_net_plain($plain)
}

# Markers with a changed net among their sources: a list of source lists
proc eco_changed_markers {report} {
    set changed [dict create]
    foreach name $::changed {
        dict set changed [eco_plain $name] 1
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set found {}
    set total 0
    foreach block [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        incr total
        set sources [lmap {all name} [regexp -all -inline {net:(\S+)} $block] {eco_plain $name}]
        foreach name $sources {
            if {[dict exists $changed $name]} {
                lappend found $sources
                break
            }
        }
    }
    return [list $total $found]
}

eco_step check {
    set ::eco_check_rounds 4
    for {set round 1} {$round <= $::eco_check_rounds} {incr round} {
        set report $::env(REPORTS_DIR)/eco_check_$round.rpt
        file delete $report
        set box [eco_changed_box $::changed 2000]
        set checked $::env(RESULTS_DIR)/eco_check_$round.odb
        write_db $checked
        # The checker takes about 29 GB over the whole block with 12
        # threads, which beside the routing session ran the machine out of
        # memory (run R14), so it checks the box in strips, each in a
        # session of its own, the strips overlapping by 2 um
        lassign $box x0 y0 x1 y1
        set strips $::eco_check_strips
        set step [expr {($y1 - $y0 + $strips - 1) / $strips}]
        set handle [open $report w]
        for {set strip 0} {$strip < $strips} {incr strip} {
            set low  [expr {max($y0, $y0 + $strip * $step - 2000)}]
            set high [expr {min($y1, $y0 + ($strip + 1) * $step + 2000)}]
            set part $::env(REPORTS_DIR)/eco_check_${round}_$strip.rpt
            file delete $part
            set ::env(ECO_CHECK_DB) $checked
            set ::env(ECO_CHECK_BOX) [list $x0 $low $x1 $high]
            set ::env(ECO_CHECK_REPORT) $part
            set ::env(ECO_CHECK_THREADS) $::env(NUM_CORES)
            set output [exec $::env(OPENROAD_EXE) -no_init -no_splash -exit \
                            $::env(ECO_SCRIPTS)/eco_check.tcl 2>@ stderr]
            if {![regexp {ECO_CHECK markers (\d+)} $output -> count]} {
                error "ECO: the routing checker gave no count:\n$output"
            }
            if {[file exists $part]} {
                set in [open $part]
                puts -nonewline $handle [read $in]
                close $in
                file delete $part
            } elseif {$count != 0} {
                error "ECO: the routing checker counted $count markers and wrote no report"
            }
        }
        close $handle
        file delete $checked
        lassign [eco_changed_markers $report] total found
        eco_note "check: round $round, [llength $found] markers on changed nets ($total in the box of the changed nets)"
        if {![llength $found]} {
            break
        }
        if {$round == $::eco_check_rounds} {
            error "ECO: [llength $found] markers on changed nets after $round rounds"
        }
        set free [dict create]
        set unwired {}
        foreach sources $found {
            foreach name $sources {
                set net [eco_net_by_plain $name]
                if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                dict set free $name 1
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    $net clearGuides
                    lappend unwired [$net getName]
                }
            }
        }
        # As in the route step: the rest held, then global and detailed
        # routing
        set left [eco_hold_all $free]
        eco_note "check: [llength [lsort -unique $unwired]] nets at those markers unwired and routed again, $left nets free"
        source $::env(PRE_GLOBAL_ROUTE_TCL)
        global_route -congestion_report_file $::env(REPORTS_DIR)/eco_check_congestion_$round.rpt
        detailed_route -output_drc $::env(REPORTS_DIR)/eco_check_route_$round.rpt \
            -verbose 1 {*}[eco_route_arguments]
        eco_release_all
    }
    if {![design_is_routed -verbose]} {
        error "ECO: unrouted nets after the check"
    }
    eco_note_clock_routes
    write_def $::env(RESULTS_DIR)/eco_after_check.def
    exec python3 $::env(ECO_SCRIPTS)/net_diff.py $::env(RESULTS_DIR)/eco_before_route.def \
        $::env(RESULTS_DIR)/eco_after_check.def $::env(RESULTS_DIR)/eco_changed_nets.txt \
        $::env(REPORTS_DIR)/eco_check_$round.rpt > $::env(REPORTS_DIR)/eco_rerouted_checked.txt
    set handle [open $::env(REPORTS_DIR)/eco_rerouted_checked.txt]
    foreach line [split [string trim [read $handle]] "\n"] {
        if {[string match "ROUTE nets*" $line]} {
            eco_note "check: after the check, $line"
        }
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Fill: the base's fillers where they still fit, then new ones
# ----------------------------------------------------------------------------

eco_step fill {
    set handle [open $::env(RESULTS_DIR)/eco_fillers.txt]
    set restored 0
    set dropped 0
    set occupied {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            set box [$inst getBBox]
            lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set ::occupied_index [eco_row_index $occupied]
    while {[gets $handle line] >= 0} {
        lassign $line name master x y orient
        set cell [$::db findMaster $master]
        set box [list $x $y [expr {$x + [$cell getWidth]}] [expr {$y + [$cell getHeight]}]]
        if {[eco_overlaps $box]} {
            incr dropped
            continue
        }
        set inst [odb::dbInst_create $::block $cell $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    close $handle
    filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
    check_placement
    global_connect
    eco_note "fill: $restored fillers of the base kept, $dropped under new cells, gaps filled anew"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(ECO_BASE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    # The final stage copies the routing stage's constraints to 6_final.sdc
    file copy -force $::env(ECO_BASE)/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
}
