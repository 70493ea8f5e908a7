# ============================================================================
# clock_trim.tcl : core_clk register skew at global route
# ============================================================================

# The tree is balanced after CTS on placement parasitics. In trial T4 the
# extracted tree ended with 52.0 ps of skew against 46.5 ps at global
# route, with the same outliers at both stages. Extracted arrivals were
# 14.7 ps below the global routes' on average, with 2.3 ps of spread, so
# the window here is 10 ps inside the 50 ps limit. A trim after detailed
# routing made the router take up the whole block again.

set ::trim_block  [ord::get_db_block]
set ::trim_units  [$::trim_block getDbUnitsPerMicron]
set ::trim_notes  {}
set ::trim_report $::env(REPORTS_DIR)/5_1_grt_clock_trim.rpt

proc trim_note {text} {
    lappend ::trim_notes $text
    puts "Clock trim: $text"
}

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

# Arrival in ps at the slow corner of a pin of the clock, or nothing
proc trim_pin_arrival {iterm clock} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $times $clock slow]} {
        return [expr {[dict get $times $clock slow] * 1e12}]
    }
    return ""
}

# Register clock pins of a clock and their arrival in ps at SS, as the
# clock target check counts them (memories left out)
proc trim_arrivals {clock} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $found $clock]} {
        error "clock_trim.tcl: no register of $clock has a propagated arrival"
    }
    set result [dict create]
    dict for {pin corners} [dict get $found $clock] {
        if {![dict exists $corners slow]} {
            error "clock_trim.tcl: no slow-corner arrival at [get_full_name $pin]"
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        dict set result [$inst findITerm [get_property $pin lib_pin_name]] \
            [expr {[dict get $corners slow] * 1e12}]
    }
    return $result
}

proc trim_stats {arrivals} {
    set times [dict values $arrivals]
    set low   [tcl::mathfunc::min {*}$times]
    set high  [tcl::mathfunc::max {*}$times]
    return [dict create count [llength $times] min $low \
        mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] max $high skew [expr {$high - $low}]]
}

# Lower edge of the window of the given width that holds the most arrivals.
# Registers outside it are the outliers.
proc trim_window {arrivals width} {
    set sorted [lsort -real [dict values $arrivals]]
    set count  [llength $sorted]
    set best   0
    set low    [lindex $sorted 0]
    set end    0
    for {set index 0} {$index < $count} {incr index} {
        set start [lindex $sorted $index]
        while {$end < $count && [lindex $sorted $end] <= $start + $width} {
            incr end
        }
        if {$end - $index > $best} {
            set best [expr {$end - $index}]
            set low  $start
        }
    }
    return $low
}

proc trim_figures {arrivals} {
    set figures [trim_stats $arrivals]
    set ctl [trim_stats [trim_arrivals ctl_clk]]
    dict set figures ctl_offset [expr {[dict get $ctl mean] - [dict get $figures mean]}]
    dict set figures setup_wns [expr {[sta::worst_slack_scene slow max] * 1e12}]
    dict set figures hold_wns  [expr {[sta::worst_slack_scene fast min] * 1e12}]
    return $figures
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

proc trim_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The net at the top of a pin's domain: up through buffers to a gate's
# output or the port's net
proc trim_domain_root {net} {
    while {1} {
        set driver [trim_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Nets below a root through buffers alone, without the memories' nets
proc trim_domain_nets {root} {
    set found   {}
    set pending [list $root]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set memory  0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                set memory 1
            } elseif {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
        if {!$memory} {
            lappend found $net
        }
    }
    return $found
}

proc trim_pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads of a net with their place and arrival at SS
proc trim_net_loads {net clock} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set arrival [trim_pin_arrival $iterm $clock]
        if {$arrival ne ""} {
            lappend loads [list {*}[trim_pin_location $iterm] $arrival]
        }
    }
    return $loads
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Nets of a domain, cached by the domain's root for the round
proc trim_domain {net} {
    set root [trim_domain_root $net]
    if {![dict exists $::trim_domains $root]} {
        dict set ::trim_domains $root [trim_domain_nets $root]
    }
    return [dict get $::trim_domains $root]
}

# The ways to bring a pin at (x, y) into the window: onto a net of its own
# clock domain (below the same gate or port through buffers alone) that
# has a load within reach, directly, with the arrival of that load, or
# through a new buffer at the pin, with that arrival plus the buffer's
# delay. Each must land the margin inside the window. Returns the cheapest
# as {net buffered arrival distance}, or nothing. A net takes at most two
# new loads a round, and a buffer at the pin counts as none on its own net.
proc trim_best_way {iterm x y low high} {
    set margin  $::env(SGE_CLOCK_TRIM_MARGIN)
    set reach   [expr {$::env(SGE_CLOCK_TRIM_REACH) * $::trim_units}]
    set delay   $::env(SGE_CLOCK_TRIM_BUFFER_DELAY)
    set penalty $::env(SGE_CLOCK_TRIM_BUFFER_PENALTY)
    set centre  [expr {($low + $high) / 2.0}]
    set net     [$iterm getNet]
    set best    ""
    set best_cost 0
    foreach candidate [trim_domain $net] {
        if {[dict exists $::trim_taken $candidate] && [dict get $::trim_taken $candidate] >= 2} {
            continue
        }
        if {![dict exists $::trim_loads $candidate]} {
            dict set ::trim_loads $candidate [trim_net_loads $candidate core_clk]
        }
        set near ""
        foreach load [dict get $::trim_loads $candidate] {
            lassign $load lx ly time
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$near eq "" || $distance < [lindex $near 0]} {
                set near [list $distance $time]
            }
        }
        if {$near eq "" || [lindex $near 0] > $reach} {
            continue
        }
        lassign $near distance time
        set ways {}
        if {$candidate ne $net} {
            lappend ways 0 $time 0
        }
        lappend ways 1 [expr {$time + $delay}] $penalty
        foreach {buffered arrival extra} $ways {
            if {$arrival < $low + $margin || $arrival > $high - $margin} {
                continue
            }
            set cost [expr {abs($arrival - $centre) + 0.5 * $distance / $::trim_units + $extra}]
            if {$best eq "" || $cost < $best_cost} {
                set best      [list $candidate $buffered $arrival $distance]
                set best_cost $cost
            }
        }
    }
    return $best
}

proc trim_reset {} {
    set ::trim_domains [dict create]
    set ::trim_loads   [dict create]
    set ::trim_taken   [dict create]
}

# A late register can move only to an earlier net nearby, which a gated
# region may lack (trial T4: a slice's bank select, alone among the slice
# gate's registers on a trunk leaf 55 um away). The window then rises to
# the latest such register, and the early side is trimmed instead.
proc trim_raise_window {arrivals low high round} {
    trim_reset
    set stuck ""
    dict for {iterm arrival} $arrivals {
        if {$arrival <= $high} {
            continue
        }
        lassign [trim_pin_location $iterm] x y
        if {[trim_best_way $iterm $x $y $low $high] eq ""
            && ($stuck eq "" || $arrival > $stuck)} {
            set stuck $arrival
        }
    }
    if {$stuck eq ""} {
        return [list $low $high]
    }
    set high [expr {$stuck + 0.5}]
    set low  [expr {$high - $::env(SGE_CLOCK_TRIM_SKEW)}]
    trim_note [format "round %d: a late register at %.1f ps has no net in reach, window raised to %.1f to %.1f ps" \
        $round $stuck $low $high]
    return [list $low $high]
}

# The way of each outlier, chosen on the global routes' arrivals before any
# edit
proc trim_plan {arrivals low high round} {
    trim_reset
    set plan {}
    dict for {iterm arrival} $arrivals {
        if {$arrival >= $low && $arrival <= $high} {
            continue
        }
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        lassign [trim_pin_location $iterm] x y
        set way [trim_best_way $iterm $x $y $low $high]
        if {$way eq ""} {
            trim_note [format "round %d: %s at %.1f ps has no net in reach" $round $name $arrival]
            continue
        }
        if {![lindex $way 1] || [lindex $way 0] ne [$iterm getNet]} {
            dict incr ::trim_taken [lindex $way 0]
        }
        lappend plan [list $iterm $name $arrival $x $y {*}$way]
    }
    return $plan
}

# The buffers go in before any pin changes net, since the resizer's
# parasitics stop (EST-0104) on a net whose pins changed since its global
# route
proc trim_apply {plan round} {
    set cell [lindex [get_lib_cells $::env(SGE_CLOCK_TRIM_BUFFER)] 0]
    set moves {}
    foreach entry $plan {
        lassign $entry iterm name arrival x y candidate buffered expected distance
        set how "directly"
        set moving $iterm
        if {$buffered} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
                -buffer_name clock_trim_buffer -net_name clock_trim_net \
                -location [list [expr {double($x) / $::trim_units}] [expr {double($y) / $::trim_units}]]]
            set how "through [get_full_name $buffer]"
            set moving [[sta::sta_to_db_inst $buffer] findITerm A]
        }
        if {$candidate ne [$iterm getNet]} {
            lappend moves $moving $candidate
        }
        trim_note [format "round %d: %s at %.1f ps joins %s %s, %.1f um away, %.1f ps expected" \
            $round $name $arrival [$candidate getName] $how [expr {double($distance) / $::trim_units}] $expected]
    }
    foreach {iterm net} $moves {
        $iterm disconnect
        $iterm connect $net
    }
    return [llength $plan]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Only new and resized cells move
proc trim_legalise {masters} {
    set locked {}
    foreach inst [$::trim_block getInsts] {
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
}

proc trim_write_report {rows} {
    set handle [open $::trim_report w]
    puts $handle "Clock trim of core_clk at global route, arrivals at SS on the global routes"
    puts $handle [format "Window %s ps, margin %s ps, reach %s um, buffer %s (%s ps), hold margin %s ps" \
        $::env(SGE_CLOCK_TRIM_SKEW) $::env(SGE_CLOCK_TRIM_MARGIN) $::env(SGE_CLOCK_TRIM_REACH) \
        $::env(SGE_CLOCK_TRIM_BUFFER) $::env(SGE_CLOCK_TRIM_BUFFER_DELAY) $::env(HOLD_SLACK_MARGIN)]
    puts $handle ""
    set rule "=====  =====  ========  =========  ========  =========  ============  =========  ========"
    puts $handle $rule
    puts $handle "Round  Sinks  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  ctl_clk (ps)  Setup SS   Hold FF"
    puts $handle $rule
    foreach row $rows {
        lassign $row round figures
        puts $handle [format "%-5s  %-5d  %-8.1f  %-9.1f  %-8.1f  %-9.1f  %+-12.1f  %+-9.1f  %+.1f" $round \
            [dict get $figures count] [dict get $figures min] [dict get $figures mean] \
            [dict get $figures max] [dict get $figures skew] [dict get $figures ctl_offset] \
            [dict get $figures setup_wns] [dict get $figures hold_wns]]
    }
    puts $handle $rule
    puts $handle ""
    foreach note $::trim_notes {
        puts $handle $note
    }
    close $handle
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set arrivals [trim_arrivals core_clk]
set rows [list [list 0 [trim_figures $arrivals]]]

for {set round 1} {$round <= $::env(SGE_CLOCK_TRIM_ROUNDS)} {incr round} {
    set stats [trim_stats $arrivals]
    if {[dict get $stats skew] <= $::env(SGE_CLOCK_TRIM_SKEW)} {
        trim_note [format "round %d: skew %.1f ps within %s ps, nothing to trim" $round \
            [dict get $stats skew] $::env(SGE_CLOCK_TRIM_SKEW)]
        break
    }
    set low  [trim_window $arrivals $::env(SGE_CLOCK_TRIM_SKEW)]
    set high [expr {$low + $::env(SGE_CLOCK_TRIM_SKEW)}]
    trim_note [format "round %d: window %.1f to %.1f ps" $round $low $high]
    lassign [trim_raise_window $arrivals $low $high $round] low high

    # Edits
    set before  [llength [$::trim_block getInsts]]
    set masters [dict create]
    foreach inst [$::trim_block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set plan [trim_plan $arrivals $low $high $round]

    # The edits run on placement parasitics, and every net is then routed
    # globally again. Inside an incremental global route, a round that only
    # moved pins stopped the route's end (EST-0104) in trial T9.
    estimate_parasitics -placement
    set edits [trim_apply $plan $round]
    trim_legalise $masters
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_trim_$round.rpt \
        {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing

    # The new global routes cost setup (trial T9: +29.2 to +5.6 ps), and
    # the moved registers' paths hold, so both are repaired as the stage
    # repairs them
    if {[sta::worst_slack_scene slow max] * 1e12 < $::env(SETUP_SLACK_MARGIN)
        || [sta::worst_slack_scene fast min] * 1e12 < $::env(HOLD_SLACK_MARGIN)} {
        foreach inst [$::trim_block getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
        repair_timing_helper
        global_route -start_incremental
        trim_legalise $masters
        global_route -end_incremental
        estimate_parasitics -global_routing
    }

    set added [expr {[llength [$::trim_block getInsts]] - $before}]
    trim_note "round $round: $edits clock pins edited, $added cells added"
    set arrivals [trim_arrivals core_clk]
    lappend rows [list $round [trim_figures $arrivals]]
    trim_write_report $rows
    if {!$edits} {
        break
    }
}
trim_write_report $rows
