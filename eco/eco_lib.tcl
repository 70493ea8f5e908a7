# ============================================================================
# eco_lib.tcl : procedures of the revision 2 edit
# ============================================================================

set ::eco_index    0
set ::eco_new      {}
set ::eco_taps     {}
set ::eco_rewired  {}
set ::eco_log      {}
set ::eco_source_cache [dict create]
set ::eco_clocks   {}
set ::eco_tap_of   [dict create]
set ::eco_tap_nets [dict create]
set ::eco_tapped   [dict create]

# ----------------------------------------------------------------------------
# Steps and records
# ----------------------------------------------------------------------------

# Each step is timed and leaves a database of its own
proc eco_step {name body} {
    set start [clock seconds]
    uplevel #0 $body
    set seconds [expr {[clock seconds] - $start}]
    incr ::eco_index
    if {$name ne "start"} {
        write_db [format "%s/eco_%d_%s.odb" $::env(RESULTS_DIR) $::eco_index $name]
    }
    eco_note [format "step %-8s %5d s  %d new cells" $name $seconds [llength $::eco_new]]
}

proc eco_note {text} {
    lappend ::eco_log $text
    utl::report "ECO $text"
    set handle [open $::env(RESULTS_DIR)/eco_steps.txt a]
    puts $handle $text
    close $handle
}

# Pins of every signal net, to find the nets whose pins change
proc eco_net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [$iterm getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names PIN/[$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc eco_record_base {} {
    file delete $::env(RESULTS_DIR)/eco_steps.txt
    set ::base_pins    [eco_net_pins]
    set ::base_masters [dict create]
    foreach inst [$::block getInsts] {
        dict set ::base_masters [$inst getName] [[$inst getMaster] getName]
    }
    set ::base_setup [sta::worst_slack_cmd max]
    set ::base_hold  [sta::worst_slack_cmd min]
    eco_note [format "base: %d instances, %d nets, setup %.1f ps, hold %.1f ps" \
        [dict size $::base_masters] [dict size $::base_pins] \
        [expr {$::base_setup * 1e12}] [expr {$::base_hold * 1e12}]]

    # Setup slack of every net in the base, for the record of tapped paths
    set ::base_slack [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set ::base_slack [$net getName] [eco_net_slack $net]
        }
    }

    eco_write_routing_settings $::env(RESULTS_DIR)/eco_base_routing.txt
}

# ----------------------------------------------------------------------------
# Routing settings
# ----------------------------------------------------------------------------

# What the routing stage left in the database: layer ranges, layer
# adjustments and the non-default rule of each net
proc eco_routing_settings {} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set settings [dict create]
    dict set settings layers       [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
    dict set settings clock_layers [list [$block getMinLayerForClock] [$block getMaxLayerForClock]]
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            dict set settings adjustment [$layer getName] [format %.3f [$layer getLayerAdjustment]]
        }
    }
    dict set settings rules [dict create]
    dict set settings trunk {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            dict set settings rules [$net getName] [$rule getName]
        }
        if {[eco_trunk_net $net]} {
            dict lappend settings trunk [$net getName]
        }
    }
    return $settings
}

proc eco_write_routing_settings {file} {
    set handle [open $file w]
    puts $handle [eco_routing_settings]
    close $handle
}

# Clock nets that drive only buffers and gates, the tree's trunk
proc eco_trunk_net {net} {
    if {[$net getSigType] ne "CLOCK"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set name [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $name] && ![string match ICG* $name]} {
            return 0
        }
    }
    return 1
}

# The session's settings against the base's record. Every base net keeps
# its rule, and a new trunk net must carry a rule when the base's trunk
# nets do. Returns the differences.
proc eco_compare_routing_settings {file} {
    if {![file readable $file]} {
        return [list "no record of the base's routing settings in $file"]
    }
    set handle [open $file]
    set base [read $handle]
    close $handle
    set here [eco_routing_settings]
    set problems {}
    foreach key {layers clock_layers adjustment} {
        if {![dict exists $base $key]} {
            lappend problems "the record holds no $key"
        } elseif {[dict get $base $key] ne [dict get $here $key]} {
            lappend problems "$key [dict get $here $key], the base's [dict get $base $key]"
        }
    }
    set base_rules [expr {[dict exists $base rules] ? [dict get $base rules] : {}}]
    set here_rules [dict get $here rules]
    dict for {net rule} $base_rules {
        if {![dict exists $here_rules $net]} {
            lappend problems "$net has lost its rule $rule"
        } elseif {[dict get $here_rules $net] ne $rule} {
            lappend problems "$net has rule [dict get $here_rules $net], the base's $rule"
        }
    }
    set base_trunk [dict create]
    set trunk_rules 0
    foreach name [expr {[dict exists $base trunk] ? [dict get $base trunk] : {}}] {
        dict set base_trunk $name 1
        if {[dict exists $base_rules $name]} {
            incr trunk_rules
        }
    }
    set added {}
    foreach name [dict get $here trunk] {
        if {[dict exists $base_trunk $name]} {
            continue
        }
        if {[dict exists $here_rules $name]} {
            lappend added "$name [dict get $here_rules $name]"
        } elseif {$trunk_rules} {
            lappend problems "new trunk net $name has no rule"
        }
    }
    set ::eco_settings_summary [format "layers %s, clock layers %s, %d nets with rules, new trunk nets with rules: %s" \
        [join [dict get $here layers] -] [join [dict get $here clock_layers] -] \
        [dict size $here_rules] [expr {[llength $added] ? [join $added {, }] : "none"}]]
    return $problems
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Names of escaped identifiers keep their brackets escaped in the database,
# so patterns and chain files are matched against names without backslashes
proc eco_plain {name} {
    return [string map {\\ {}} $name]
}

proc eco_index_names {} {
    if {![info exists ::eco_plain_names]} {
        set ::eco_plain_names {}
        foreach inst [$::block getInsts] {
            set plain [eco_plain [$inst getName]]
            lappend ::eco_plain_names $plain
            set ::eco_by_plain($plain) [$inst getName]
        }
    }
}

proc eco_inst_by_plain {plain} {
    eco_index_names
    if {![info exists ::eco_by_plain($plain)]} {
        return NULL
    }
    return [$::block findInst $::eco_by_plain($plain)]
}

proc eco_find_inst {pattern} {
    eco_index_names
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set found {}
    foreach plain [lsearch -all -inline -glob $::eco_plain_names $pattern] {
        set inst [eco_inst_by_plain $plain]
        if {$inst ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO: $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc eco_output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc eco_register_net {pattern} {
    set iterm [eco_output_iterm [eco_find_inst $pattern]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "ECO: $pattern drives no net"
    }
    return $net
}

proc eco_new_register_net {pattern} {
    return [eco_register_net $pattern]
}

proc eco_port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "ECO: no port $name"
    }
    return [$bterm getNet]
}

proc eco_location {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

proc eco_centroid {pattern} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
            lassign [eco_location $inst] x y
            incr count
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {$count == 0} {
        error "ECO: no placed instance matches $pattern"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Slack (ps) of the worst setup path through a net's driver
proc eco_net_slack {net} {
    set driver [eco_net_driver $net]
    if {$driver eq ""} {
        set bterm [lindex [$net getBTerms] 0]
        set pin [get_ports [$bterm getName]]
    } else {
        set pin [get_pins [$driver getName]]
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} {
        return 1e9
    }
    return $slack
}

# The net and every net behind buffers or delay cells from it, so that a
# new load can join the copy nearest to it
proc eco_equivalent_nets {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [eco_output_iterm $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend found [$output getNet]
                lappend queue [$output getNet]
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# New objects
# ----------------------------------------------------------------------------

proc eco_new_inst {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "ECO: cannot create $name"
    }
    lappend ::eco_new $inst
    if {[info exists ::eco_plain_names]} {
        set plain [eco_plain $name]
        lappend ::eco_plain_names $plain
        set ::eco_by_plain($plain) $name
    }
    return $inst
}

proc eco_new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "ECO: cannot create net $name"
    }
    return $net
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc eco_cut_input {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    lappend ::eco_rewired [$iterm getName]
    return $net
}

# A patch gate of the read path: inputs by pin, output Y on a new net
proc eco_gate {type pins name} {
    set inst [eco_new_inst ${type}_$::patch_flavour eco_$name]
    foreach {pin net} $pins {
        eco_connect $inst $pin $net
    }
    set net [eco_new_net eco_${name}_net]
    eco_connect $inst Y $net
    return $net
}

# The source net that a new load of a group joins. A source with under
# $::tap_slack_ps of setup slack is tapped through a buffer of its own,
# which every group shares, and the choice is made once for each source.
# A tap is never a source itself, so no tap drives another.
proc eco_source {net anchor} {
    set key [list [$net getName] $anchor]
    if {[dict exists $::eco_source_cache $key]} {
        return [dict get $::eco_source_cache $key]
    }
    set candidates [eco_equivalent_nets $net]
    set bterms [$net getBTerms]
    if {[llength $bterms] && [llength $candidates] > 1} {
        set candidates [lrange $candidates 1 end]
    }
    set best ""
    set best_distance 1e18
    foreach candidate $candidates {
        set driver [eco_net_driver $candidate]
        if {$driver eq "" || [dict exists $::eco_tap_nets [$candidate getName]]} {
            continue
        }
        set distance [eco_distance [eco_location [$driver getInst]] $anchor]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set best $net
    }
    set chosen $best
    set source [$best getName]
    if {[dict exists $::eco_tap_of $source]} {
        set chosen [dict get $::eco_tap_of $source]
    } elseif {![dict exists $::eco_tapped $source]} {
        set slack [eco_net_slack $best]
        set name -
        if {$slack < $::tap_slack_ps} {
            set name eco_tap_[dict size $::eco_tap_of]
            set buffer [eco_new_inst $::tap_buffer $name]
            set chosen [eco_new_net ${name}_net]
            eco_connect $buffer A $best
            eco_connect $buffer Y $chosen
            dict set ::eco_tap_of $source $chosen
            dict set ::eco_tap_nets [$chosen getName] 1
        }
        set base_slack ""
        if {[dict exists $::base_slack $source]} {
            set base_slack [dict get $::base_slack $source]
        }
        lappend ::eco_taps [list $source $slack $name $base_slack]
        dict set ::eco_tapped $source 1
    }
    dict set ::eco_source_cache $key $chosen
    return $chosen
}

# ----------------------------------------------------------------------------
# Cone copy
# ----------------------------------------------------------------------------

proc eco_write_masters {file nets_file} {
    set handle [open $file w]
    foreach lib [$::db getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            set kind comb
            if {[$master isBlock]} {
                set kind macro
            } elseif {[string match ICG* $name]} {
                set kind gate
            } elseif {[$master isSequential]} {
                set kind flop
            }
            set outputs {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "OUTPUT"} {
                    lappend outputs [$mterm getName]
                }
            }
            puts $handle "$name $kind [join $outputs { }]"
        }
    }
    close $handle
    set handle [open $nets_file w]
    foreach net [$::block getNets] {
        puts $handle [$net getName]
    }
    close $handle
}

# The cone is copied as synthesis mapped it, its buffers included, since
# they carry the fanout of the reset and enable nets
proc eco_copy_cone {cone} {
    set boundary [dict get $cone boundary]
    set kept     [dict get $cone cone]
    set new      [dict get $cone new]

    # Group of each cell: event if it feeds the event register
    set driver [dict create]
    foreach cell [concat $kept $new] {
        foreach {pin net} [dict get $cell pins] {
            if {$pin in {Y QN GCLK CON SN}} {
                dict set driver $net $cell
            }
        }
    }
    set group [dict create]
    foreach cell $new {
        set name [dict get $cell name]
        set label [expr {[string match u_coalesce.* $name] ? "event" : "counter"}]
        set stack {}
        foreach {pin net} [dict get $cell pins] {
            if {$pin ni {QN GCLK CLK}} {
                lappend stack $net
            }
        }
        while {[llength $stack]} {
            set stack [lassign $stack net]
            if {![dict exists $driver $net]} {
                continue
            }
            set source [dict get $driver $net]
            set source_name [dict get $source name]
            if {[dict exists $group $source_name]} {
                continue
            }
            dict set group $source_name $label
            if {[lsearch -exact $new $source] >= 0} {
                continue
            }
            foreach {pin input} [dict get $source pins] {
                if {$pin ni {Y}} {
                    lappend stack $input
                }
            }
        }
        dict set group $name $label
    }

    # Cells: new flops as scan twins under their own names
    set created [dict create]
    set index 0
    foreach cell [concat $new $kept] {
        set name   [dict get $cell name]
        set master [dict get $cell master]
        if {[regexp {^DFFHQN(x[123])_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
            set master SDFH${size}_$flavour
            set inst_name $name
        } elseif {[lsearch -exact $new $cell] >= 0} {
            set inst_name $name
        } else {
            set inst_name eco_cone_[incr index]
        }
        dict set created $name [eco_new_inst $master $inst_name]
    }

    # Nets: internal nets new, boundary nets found in the database
    set nets [dict create]
    set count [dict create register 0 port 0 named 0 new 0 internal 0]
    foreach cell [concat $new $kept] {
        set name  [dict get $cell name]
        set inst  [dict get $created $name]
        set label [expr {[dict exists $group $name] ? [dict get $group $name] : "counter"}]
        foreach {pin net} [dict get $cell pins] {
            if {$pin eq "CLK"} {
                lappend ::eco_clocks $inst $net
                continue
            }
            if {$pin eq "GCLK"} {
                set ::eco_gate_clock $net
            }
            set key [list $net $label]
            if {![dict exists $nets $key]} {
                if {[dict exists $boundary $net] && [dict get $boundary $net kind] ne "new"} {
                    set entry [dict get $boundary $net]
                    switch [dict get $entry kind] {
                        register {
                            set source [$::block findInst [dict get $entry cell]]
                            if {$source eq "NULL"} {
                                error "ECO: register [dict get $entry cell] is not in the database"
                            }
                            set db_net [[$source findITerm [dict get $entry pin]] getNet]
                        }
                        port {
                            set db_net [eco_port_net [dict get $entry name]]
                        }
                        named {
                            set db_net [$::block findNet [dict get $entry name]]
                        }
                    }
                    dict incr count [dict get $entry kind]
                    dict set nets $key [eco_source $db_net $::anchor($label)]
                } else {
                    set shared ""
                    foreach other {event counter} {
                        if {[dict exists $nets [list $net $other]]} {
                            set shared [dict get $nets [list $net $other]]
                        }
                    }
                    if {$shared eq ""} {
                        set shared [eco_new_net eco_net_[dict get $count internal]]
                        dict incr count internal
                    }
                    dict set nets $key $shared
                }
            }
            eco_connect $inst $pin [dict get $nets $key]
        }
    }
    eco_note [format "cone: %d new registers and gates, %d gates copied, sources %s" \
        [llength $new] [llength $kept] $count]
}

# Gates whose outputs lost every load, repeated until none is left. Only a
# net that had loads in the base counts, so the base's own spare outputs stay.
proc eco_sweep {} {
    set swept 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$::block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                continue
            }
            set output [eco_output_iterm $inst]
            if {$output eq "" || [set net [$output getNet]] eq "NULL"} {
                continue
            }
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                continue
            }
            set name [$net getName]
            if {![dict exists $::base_pins $name] || [llength [dict get $::base_pins $name]] <= 1} {
                continue
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr swept
            set changed 1
        }
    }
    eco_note "sweep: $swept gates without loads removed"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

proc eco_remove_fillers {} {
    set fill_masters $::env(FILL_CELLS)
    set handle [open $::env(RESULTS_DIR)/eco_fillers.txt w]
    set count 0
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $fill_masters} {
            lassign [$inst getLocation] x y
            puts $handle [list [$inst getName] $master $x $y [$inst getOrient]]
            incr count
        }
    }
    close $handle
    remove_fillers
    eco_note "fillers: $count removed and listed for the fill step"
}

# Each new cell starts at the centre of the placed cells it connects to
# A new cell's connections: the driver of each input net and the loads of
# its output net. Supply, clock and wide nets (more than eco_wide_net pins,
# such as resets and scan enable) give no pull, so that a cell lands beside
# the logic it talks to rather than at the centre of a broadcast net.
set ::eco_wide_net 12

proc eco_pull {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $::eco_wide_net} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set peers [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        } else {
            set driver [eco_net_driver $net]
            set peers [expr {$driver eq "" ? {} : [list $driver]}]
        }
        foreach other $peers {
            set peer [$other getInst]
            if {$peer eq $inst} {
                continue
            }
            # An existing cell counts once placed; a new one once seeded
            if {[dict exists $::eco_seed_new $peer]} {
                if {[dict exists $::eco_seeded $peer]} {
                    lappend points [eco_location $peer]
                }
            } elseif {[$peer isPlaced]} {
                lappend points [eco_location $peer]
            }
        }
    }
    return $points
}

proc eco_seed_locations {} {
    set ::eco_seed_new [dict create]
    set ::eco_seeded [dict create]
    foreach inst $::eco_new {
        dict set ::eco_seed_new $inst 1
    }
    # First placement: outward from the existing cells, round by round
    set pending $::eco_new
    for {set round 0} {$round < 8 && [llength $pending]} {incr round} {
        set left {}
        set done {}
        foreach inst $pending {
            set points [eco_pull $inst]
            if {[llength $points]} {
                eco_set_location $inst {*}[eco_mean $points]
                lappend done $inst
            } else {
                lappend left $inst
            }
        }
        foreach inst $done {
            dict set ::eco_seeded $inst 1
        }
        set pending $left
    }
    foreach inst $pending {
        eco_set_location $inst {*}$::anchor(counter)
        dict set ::eco_seeded $inst 1
    }
    # Then a few rounds in which each new cell moves to the mean of all its
    # connections, old and new, which draws chains of new cells together
    for {set round 0} {$round < 6} {incr round} {
        foreach inst $::eco_new {
            set points [eco_pull $inst]
            if {[llength $points]} {
                eco_set_location $inst {*}[eco_mean $points]
            }
        }
    }
    # The new clock gate sits among the flops that it clocks
    set flops {}
    foreach {inst net} $::eco_clocks {
        if {$net eq $::eco_gate_clock} {
            lappend flops [eco_location $inst]
        }
    }
    set gate [eco_find_inst "u_ctrl.u_stall_gate.*"]
    eco_set_location $gate {*}[eco_mean $flops]
}

proc eco_mean {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set count [llength $points]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc eco_set_location {inst x y} {
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc eco_place_between {inst iterms} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [eco_location [$iterm getInst]] x y
        incr count
        incr sum_x $x
        incr sum_y $y
    }
    eco_set_location $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Legalization moves only the new cells
proc eco_legalize {} {
    set new [dict create]
    foreach inst $::eco_new {
        dict set new [$inst getName] 1
    }
    set status [dict create]
    foreach inst [$::block getInsts] {
        if {![dict exists $new [$inst getName]]} {
            dict set status $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
        set_placement_padding -global \
            -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
            -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    }
    detailed_placement
    dict for {inst value} $status {
        $inst setPlacementStatus $value
    }
    check_placement
    set moved 0
    foreach inst $::eco_new {
        lassign [$inst getLocation] x y
        set ::eco_place([$inst getName]) [list $x $y]
    }
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Nets of the core_clk tree whose path to the port passes buffers only
proc eco_buffer_only {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
        }
        set driver [eco_net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc eco_clock_leaf {inst kind} {
    set here [eco_location $inst]
    set best ""
    set best_distance 1e18
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![dict exists $::base_pins [$net getName]]} {
            continue
        }
        set serves 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {$kind eq "flop" && [$master isSequential] && ![string match ICG* [$master getName]]} {
                set serves 1
            }
            if {$kind eq "gate" && [string match ICG* [$master getName]]} {
                set serves 1
            }
        }
        if {!$serves || ![eco_buffer_only $net]} {
            continue
        }
        set distance [eco_distance [eco_location [[eco_net_driver $net] getInst]] $here]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: no buffer-only core_clk net serves a $kind"
    }
    eco_note [format "clock: [$inst getName] joins [$best getName], driver %.1f um away" \
        [expr {$best_distance / 1000.0}]]
    return $best
}

# Arrival in ps of core_clk at a clock pin at SS, midway between early and
# late, as the clock target check takes it
proc eco_clock_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk slow]} {
        error "ECO: no core_clk arrival at SS on [eco_plain [$iterm getName]]"
    }
    return [expr {[dict get $times core_clk slow] * 1e12}]
}

proc eco_mean_clock_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [eco_clock_arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# Clock pins of registers and gates on a net, memories aside
proc eco_clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] || [string match ICG* [$master getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Nets of the base's core_clk tree, reached through buffers alone, that
# clock registers or gates and no memory. Nets that drive buffers alone are
# left out: the net that the gate joins is routed again, and such a net
# would take whole branches of the tree with it.
proc eco_gate_candidates {} {
    set found {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![dict exists $::base_pins [$net getName]]} {
            continue
        }
        set memory 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set memory 1
            }
        }
        if {!$memory && [llength [eco_clock_loads $net]] && [eco_buffer_only $net]} {
            lappend found $net
        }
    }
    return $found
}

# The tree net for a clock pin that should see the wanted arrival. A
# net's arrival is that of its load nearest the pin, and a load further
# than the reach costs 2 ps a micron, as in the tree's own gate balance.
# The pin moves only for a gain of over 3 ps. Returns the net, the
# arrival and the distance in um.
set ::eco_clock_reach_um 20.0

proc eco_clock_net_for {iterm wanted candidates} {
    set units   [$::block getDbUnitsPerMicron]
    set here    [eco_location [$iterm getInst]]
    set current [$iterm getNet]
    set now     [eco_clock_arrival $iterm]
    set best    [list $current $now 0.0]
    set best_cost [expr {abs($now - $wanted)}]
    foreach net $candidates {
        if {$net eq $current} {
            continue
        }
        set near ""
        foreach load [eco_clock_loads $net] {
            set distance [eco_distance [eco_location [$load getInst]] $here]
            if {$near eq "" || $distance < [lindex $near 0]} {
                set near [list $distance $load]
            }
        }
        lassign $near distance load
        set um   [expr {double($distance) / $units}]
        set time [eco_clock_arrival $load]
        set cost [expr {abs($time - $wanted) + 2.0 * max($um - $::eco_clock_reach_um, 0.0)}]
        if {$cost < $best_cost - 3.0} {
            set best [list $net $time $um]
            set best_cost $cost
        }
    }
    return $best
}

# The pin joins the tree net that puts the sinks at the target arrival:
# the target less the delay from the pin to the sinks, measured where the
# cells stand. Returns the sinks' mean arrival less the target.
proc eco_balance_clock {iterm sinks target} {
    set candidates [eco_gate_candidates]
    set name [eco_plain [$iterm getName]]
    for {set round 1} {$round <= 3} {incr round} {
        eco_wire_loads
        sta::worst_slack_cmd max
        set now     [eco_clock_arrival $iterm]
        set delay   [expr {[eco_mean_clock_arrival $sinks] - $now}]
        set wanted  [expr {$target - $delay}]
        set current [$iterm getNet]
        eco_note [format "clock: round %d, %s wanted at %.1f ps (%.1f ps to the counter flops), now %.1f ps on %s" \
            $round $name $wanted $delay $now [$current getName]]
        lassign [eco_clock_net_for $iterm $wanted $candidates] net time um
        if {$net eq $current} {
            break
        }
        $iterm disconnect
        $iterm connect $net
        eco_note [format "clock: %s joins %s, nearest load %.1f um away at %.1f ps" $name [$net getName] $um $time]
    }
    eco_wire_loads
    sta::worst_slack_cmd max
    set flops [eco_mean_clock_arrival $sinks]
    eco_note [format "clock: counter flops at %.1f ps before routing, %+.1f ps from the target" \
        $flops [expr {$flops - $target}]]
    return [expr {$flops - $target}]
}

# The non-default rule of the nearest net above, through buffers, that
# carries one
proc eco_rule_above {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        if {[$net getNonDefaultRule] ne "NULL"} {
            return [$net getNonDefaultRule]
        }
        set driver [eco_net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

proc eco_stitch_scan {order_in chains_in order_out chains_out} {
    set chains [dict create]
    set handle [open $order_in]
    while {[gets $handle line] >= 0} {
        if {[llength $line] == 2} {
            dict lappend chains [lindex $line 0] [lindex $line 1]
        }
    }
    close $handle

    # The chain that holds most of the control unit's counters
    set target ""
    set most 0
    dict for {chain flops} $chains {
        set count [llength [lsearch -all -glob $flops {u_ctrl.*_count\[*}]]
        if {$count > $most} {
            set target $chain
            set most $count
        }
    }
    if {$target eq ""} {
        error "ECO: no chain holds the control counters"
    }

    set group {}
    foreach inst $::eco_new {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend group $inst
        }
    }

    # Entry after the chain flop nearest to the counter
    set centre [eco_centroid {u_ctrl.tag_stall_count*}]
    set flops [dict get $chains $target]
    set best_index -1
    set best_distance 1e18
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
        set inst [eco_inst_by_plain [lindex $flops $index]]
        set distance [eco_distance [eco_location $inst] $centre]
        if {$distance < $best_distance} {
            set best_index $index
            set best_distance $distance
        }
    }
    set entry [eco_inst_by_plain [lindex $flops $best_index]]
    set after [eco_inst_by_plain [lindex $flops [expr {$best_index + 1}]]]

    # Nearest neighbour order from the entry flop
    set ordered {}
    set here [eco_location $entry]
    set left $group
    while {[llength $left]} {
        set pick 0
        set pick_distance 1e18
        for {set index 0} {$index < [llength $left]} {incr index} {
            set distance [eco_distance [eco_location [lindex $left $index]] $here]
            if {$distance < $pick_distance} {
                set pick $index
                set pick_distance $distance
            }
        }
        set inst [lindex $left $pick]
        lappend ordered $inst
        set left [lreplace $left $pick $pick]
        set here [eco_location $inst]
    }

    # Stitch: entry QN, the group, then the flop that followed the entry
    set scan_enable [eco_source [eco_port_net scan_en] $::anchor(counter)]
    set previous [[$entry findITerm QN] getNet]
    if {[[$after findITerm SI] getNet] ne $previous} {
        error "ECO: [$after getName] is not fed by [$entry getName] in the netlist"
    }
    foreach inst $ordered {
        eco_connect $inst SI $previous
        eco_connect $inst SE [eco_source [eco_port_net scan_en] [eco_location $inst]]
        set previous [[$inst findITerm QN] getNet]
    }
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect $previous
    lappend ::eco_rewired [$after getName]/SI
    set ::eco_scan_rewired [$after getName]

    # Chain files of the edited block
    set names [lmap inst $ordered {eco_plain [$inst getName]}]
    dict set chains $target [concat [lrange $flops 0 $best_index] $names \
        [lrange $flops [expr {$best_index + 1}] end]]
    set handle [open $order_out w]
    dict for {chain flops} $chains {
        foreach flop $flops {
            puts $handle "$chain $flop"
        }
    }
    close $handle
    set input [open $chains_in]
    set output [open $chains_out w]
    while {[gets $input line] >= 0} {
        if {[llength $line] == 3 && [lindex $line 0] eq $target} {
            set line [list $target [lindex $line 1] [llength [dict get $chains $target]]]
        }
        puts $output $line
    }
    close $input
    close $output
    eco_note [format "scan: %d flops into %s after %s, ahead of %s (scan input rewired), chain length %d" \
        [llength $ordered] $target [eco_plain [$entry getName]] [eco_plain [$after getName]] \
        [llength [dict get $chains $target]]]
}

# ----------------------------------------------------------------------------
# Repair of new and touched nets
# ----------------------------------------------------------------------------

# Nets whose pins differ from the base
proc eco_changed_nets {} {
    set changed {}
    dict for {name pins} [eco_net_pins] {
        if {![dict exists $::base_pins $name] || [dict get $::base_pins $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# Wire capacitance of each new or changed net, clock nets included, until
# it is routed: the half-perimeter of its pins times the platform's signal
# wire capacitance (0.173 fF/um) and a detour of 1.3. Without it the new
# nets time with pin loads only, which showed 13 ps of setup slack on the
# stall counter before routing and -896 ps after (runs/eco.rst).
proc eco_wire_loads {} {
    set count 0
    foreach name [eco_changed_nets] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [eco_location [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        if {[llength $xs] < 2} {
            continue
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set um [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
        set sta_net [get_nets -quiet $name]
        if {$sta_net eq ""} {
            error "ECO: net $name not found for its wire load"
        }
        set_load [expr {$um * 0.173 * 1.3}] $sta_net
        incr count
    }
    eco_note "loads: wire capacitance estimated on $count new or changed nets"
}

# Drive strength of an ASAP7 master name, for ordering sizes
proc eco_drive {name} {
    if {![regexp {x(\d+)(?:p(\d+))?_ASAP7} $name -> whole part]} {
        return 0
    }
    return [expr {$whole + ($part eq "" ? 0 : "0.$part")}]
}

# Larger masters of the same function, smallest first, in the SLVT flavour
proc eco_larger_masters {master} {
    set name [$master getName]
    if {![regexp {^(.+)x[\dp]+_ASAP7_75t_\w+$} $name -> function]} {
        return {}
    }
    set drive [eco_drive $name]
    set found {}
    foreach lib [$::db getLibs] {
        foreach other [$lib getMasters] {
            set other_name [$other getName]
            if {![regexp "^${function}x\[\\dp\]+_ASAP7_75t_SL\$" $other_name]} {
                continue
            }
            if {[eco_drive $other_name] <= $drive} {
                continue
            }
            set barred 0
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $other_name]} {
                    set barred 1
                }
            }
            if {!$barred} {
                lappend found [list [eco_drive $other_name] $other]
            }
        }
    }
    return [lmap pair [lsort -real -index 0 $found] {lindex $pair 1}]
}

# Setup repair of the new logic only: each round takes the endpoints with
# less than margin ps of setup slack and gives every new combinational cell
# on their worst paths the next larger drive. Existing cells are never
# changed, and no buffer is added.
proc eco_size_setup {margin} {
    set sized 0
    for {set round 0} {$round < 8} {incr round} {
        set chosen [dict create]
        foreach path [find_timing_paths -path_delay max -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $margin] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set inst [eco_inst_by_plain [file dirname [eco_plain [get_full_name $pin]]]]
                if {$inst eq "NULL" || [lsearch -exact $::eco_new $inst] < 0} {
                    continue
                }
                if {[string match ICG* [[$inst getMaster] getName]]
                    || [string match HB* [[$inst getMaster] getName]]} {
                    continue
                }
                dict set chosen $inst 1
            }
        }
        set changed 0
        foreach inst [dict keys $chosen] {
            set larger [eco_larger_masters [$inst getMaster]]
            if {[llength $larger]} {
                set from [[$inst getMaster] getName]
                $inst swapMaster [lindex $larger 0]
                eco_note "size: [$inst getName] $from to [[lindex $larger 0] getName]"
                incr changed
            }
        }
        if {!$changed} {
            break
        }
        incr sized $changed
        eco_legalize
        eco_wire_loads
    }
    set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
    eco_note "size: $sized size steps on new cells; worst setup slack [format %.2f [get_property $worst slack]] ps at [get_full_name [get_property $worst endpoint]]"
}

proc eco_repair {} {
    set changed [eco_changed_nets]
    eco_note "repair: [llength $changed] nets with new or changed pins"

    # Electrical limits: only new or touched nets can break them, since the
    # base meets them with its parasitics
    eco_wire_loads
    set before [llength $::eco_new]
    repair_design -verbose
    foreach inst [$::block getInsts] {
        if {![dict exists $::base_masters [$inst getName]] && [lsearch -exact $::eco_new $inst] < 0} {
            lappend ::eco_new $inst
            set output [eco_output_iterm $inst]
            eco_note "repair: [$inst getName] ([[$inst getMaster] getName]) drives [[$output getNet] getName]"
        }
    }
    eco_note "repair: electrical repair added [expr {[llength $::eco_new] - $before}] cells"

    # Setup on the new logic, by larger drives
    eco_legalize
    eco_wire_loads
    eco_size_setup 20.0

    # Hold on the new and rewired endpoints, by delay cells in front of them
    eco_hold_cells 15.0
}

proc eco_is_touched_pin {pin} {
    set name [eco_plain [get_full_name $pin]]
    if {[lsearch -exact [lmap rewired $::eco_rewired {eco_plain $rewired}] $name] >= 0} {
        return 1
    }
    set inst [eco_inst_by_plain [file dirname $name]]
    if {$inst ne "NULL" && [lsearch -exact $::eco_new $inst] >= 0} {
        return 1
    }
    return 0
}

proc eco_hold_cells {margin} {
    set cell HB2xp67_ASAP7_75t_L
    set added 0
    for {set round 0} {$round < 6} {incr round} {
        set ends {}
        foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_property $path endpoint]
            if {[eco_is_touched_pin $pin]} {
                lappend ends $pin
            }
        }
        if {![llength $ends]} {
            break
        }
        foreach pin $ends {
            set setup [get_property $pin slack_max]
            if {$setup ne "INF" && $setup < 60.0} {
                eco_note "hold: [get_full_name $pin] left, setup slack $setup ps"
                continue
            }
            set name eco_hold_[incr added]
            set full [eco_plain [get_full_name $pin]]
            set load [eco_inst_by_plain [file dirname $full]]
            set iterm [$load findITerm [file tail $full]]
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net
            set buffer [[eco_net_driver [$iterm getNet]] getInst]
            lappend ::eco_new $buffer
            eco_note "hold: [$buffer getName] in front of [eco_plain [$iterm getName]]"
        }
    }
    eco_note "hold: $added delay cells on new and rewired endpoints"
}

proc eco_report_cells {} {
    set added 0
    set resized 0
    set removed 0
    set names [dict create]
    set handle [open $::env(RESULTS_DIR)/eco_new_cells.txt w]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        dict set names $name 1
        if {![dict exists $::base_masters $name]} {
            incr added
            puts $handle [eco_plain $name]
        } elseif {[dict get $::base_masters $name] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    close $handle
    dict for {name master} $::base_masters {
        if {![dict exists $names $name] && $master ni $::env(FILL_CELLS)} {
            incr removed
        }
    }
    eco_note "cells: $added added, $removed removed (fillers aside), $resized resized"
    # Every source that new logic taps, with its slack in the base and the
    # buffer if it has one, for the final step's record of tapped paths
    set handle [open $::env(RESULTS_DIR)/eco_taps.txt w]
    foreach tap $::eco_taps {
        lassign $tap source slack name base_slack
        if {$name ne "-"} {
            eco_note [format "tap: %s (%.1f ps) through %s" $source $slack $name]
        }
        puts $handle [list $source $name $base_slack $slack]
    }
    close $handle
    eco_note [format "taps: %d sources tapped, %d of them through a buffer (under %.0f ps)" \
        [llength $::eco_taps] [dict size $::eco_tap_of] $::tap_slack_ps]
    set handle [open $::env(RESULTS_DIR)/eco_changed_nets.txt w]
    foreach name [eco_changed_nets] {
        puts $handle $name
    }
    close $handle
}
