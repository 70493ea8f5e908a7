# ============================================================================
# cts_post.tcl : memories on the tree, clock balance and repair
# ============================================================================

source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Dropped sinks
# ----------------------------------------------------------------------------

# The tree builder can leave a sink's clock pin unconnected (run R7: one
# fine clock gate of slice 2 among the 46 sinks of its macro tree). Each
# such pin goes to the net that now clocks its nearest former sibling, a
# sink of the same net before the tree was built. With no sibling left the
# stage stops.
set siblings [dict create]
set sinks {}
foreach sink $::clock_sinks {
    lassign $sink inst_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        continue
    }
    set iterm [$inst findITerm CLK]
    lappend sinks [list $inst $iterm $net_name]
    if {[$iterm getNet] ne "NULL"} {
        dict lappend siblings $net_name [list $inst $iterm]
    }
}
set dropped 0
foreach sink $sinks {
    lassign $sink inst iterm net_name
    if {[$iterm getNet] ne "NULL"} {
        continue
    }
    if {![dict exists $siblings $net_name]} {
        utl::error FLW 9101 "Clock pin [$inst getName]/CLK was dropped by the tree builder and has no sibling on $net_name"
    }
    lassign [$inst getLocation] x y
    set best     ""
    set distance ""
    foreach other [dict get $siblings $net_name] {
        lassign [[lindex $other 0] getLocation] ox oy
        set d [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance eq "" || $d < $distance} {
            set distance $d
            set best     $other
        }
    }
    set net [[lindex $best 1] getNet]
    $iterm connect $net
    incr dropped
    utl::report [format "Dropped clock pin %s/CLK joins %s, the net of %s, %.1f um away" \
        [$inst getName] [$net getName] [[lindex $best 0] getName] [expr {double($distance) / $units}]]
}
utl::report "Clock pins dropped by the tree builder and joined again: $dropped"

# ----------------------------------------------------------------------------
# Small gated trees
# ----------------------------------------------------------------------------

# The tree builder gives every gated net a root buffer and two leaf
# buffers, however few its registers. In trial T4, 152 of the 272 fine gates
# clocked eight registers or fewer through 456 BUFx24 SLVT buffers, about
# 1.3 mW of the clock network's 8.5 mW at TT, and the block's power rose
# above release 1.1's. Below a gate with at most SGE_GATE_DIRECT_SINKS
# registers and no gate or memory, the root buffer now drives the
# registers, and the buffers under it and the dummy loads on their nets
# are removed. The gate balance below then moves the gate to a later net.
# With the root buffer removed as well, the static timer's first update
# in the balance did not end in 15 minutes (trial T8), so it stays.
set collapsed 0
set freed     0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set loads [[[$gate findITerm GCLK] getNet] getITerms]
    if {[llength $loads] != 2} {
        continue
    }
    set root ""
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]
            && ![string match clkload* [$inst getName]]} {
            set root $inst
        }
    }
    if {$root eq ""} {
        continue
    }
    set output  [[$root findITerm Y] getNet]
    set buffers {}
    set dummies {}
    set sinks   {}
    set other   0
    set pending [list $output]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match clkload* [$inst getName]]} {
                lappend dummies $inst
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]
                      && ![string match ICG* [[$inst getMaster] getName]]} {
                lappend sinks $iterm
            } else {
                incr other
            }
        }
    }
    if {$other || ![llength $buffers] || [llength $sinks] > $::env(SGE_GATE_DIRECT_SINKS)} {
        continue
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $output
    }
    foreach inst $dummies {
        odb::dbInst_destroy $inst
    }
    foreach inst $buffers {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    incr collapsed
    incr freed [expr {[llength $buffers] + [llength $dummies]}]
}
utl::report "Small gated trees: $collapsed root buffers drive their registers directly, $freed buffers and dummy loads removed"

# Nets of a tree below its root, found through buffers only, so that no
# clock gate or inversion lies between the port and the net
proc tree_nets {root} {
    set found   {}
    set pending [list $root]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $found
}

# Clock arrival at a net's driver in ps at the slow corner, midway between
# early and late, or nothing for the port's own net
proc net_arrival {net clock} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {[dict exists $times $clock slow]} {
                return [expr {[dict get $times $clock slow] * 1e12}]
            }
        }
    }
    return ""
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# ----------------------------------------------------------------------------
# Gate balance
# ----------------------------------------------------------------------------

# The tree builder matches the branches across the clock gates with chains
# of delay buffers, a whole buffer at a time, and in trial T3 it left the
# registers behind the crossbar and coalescer gates 20 ps after the mean
# and those behind the slice gates 25 ps before it. Each gate's clock pin
# moves instead to the tree net, upstream of any gate, whose arrival puts
# the gate's registers at the mean, and delay buffers left without a load
# are removed. The stream port gates aim SGE_STREAM_CLOCK_LEAD ahead of the
# mean, so that the port registers' input setup pays for their hold.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {iterm clock} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $times $clock slow]} {
        return [expr {[dict get $times $clock slow] * 1e12}]
    }
    return ""
}

# Register clock pins below a net, through buffers and clock gates
proc registers_below {net} {
    set found   {}
    set pending [list $net]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc mean_arrival {iterms clock} {
    set times {}
    foreach iterm $iterms {
        set time [pin_arrival $iterm $clock]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Buffers whose output drives nothing, such as a delay chain whose gate
# has moved, are removed back to the first buffer that still has a load
proc remove_idle_buffers {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
                continue
            }
            if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
                set found 1
            }
        }
    }
    return $removed
}

# Stream port gates: the gate on the trunk above each register that a
# stream input reaches
proc trunk_gate {iterm} {
    set gate ""
    set net  [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set gate $driver
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    return $gate
}

set ::stream_gates {}
foreach pin [get_fanout -from [get_ports {st_valid* st_last* st_col* st_row* st_value*}] -endpoints_only -flat] {
    set clock_pin [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    if {$clock_pin ne "NULL"} {
        set gate [trunk_gate $clock_pin]
        if {$gate ne ""} {
            dict set ::stream_gates [$gate getName] 1
        }
    }
}
utl::report "Stream port gates: [dict size $::stream_gates]"

# A unit is a clock gate's clock pin, or a load of a delay buffer's net.
# It may move only to a net of its own domain, the trunk for a gate on the
# trunk and the buffers below a root gate for the units behind it, and
# never into its own subtree.
proc balance_units {root} {
    set units {}
    foreach net [tree_nets $root] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set delayed [expr {$driver ne "" && [string match delaybuf_* [$driver getName]]}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend units [list $iterm [[$inst findITerm GCLK] getNet] {}]
            } elseif {$delayed && [string match BUF* $master] && ![string match delaybuf_* [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend units [list $iterm $output [tree_nets $output]]
                }
            }
        }
    }
    return $units
}

# Moves each unit of the domain whose registers stray from the target
# (ps) to the domain's net that brings them nearest it, and returns the
# count of units moved
proc balance_domain {root target lead} {
    sta::worst_slack_cmd max
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {20 * $units}]
    set arrivals {}
    foreach net [tree_nets $root] {
        set arrival [net_arrival $net core_clk]
        if {$arrival ne ""} {
            lappend arrivals [list $net $arrival {*}[driver_location $net]]
        }
    }
    # One new load a net and round: each load slows the net for the next
    set moved 0
    set taken {}
    foreach unit [balance_units $root] {
        lassign $unit iterm output below
        set inst [$iterm getInst]
        set aim  $target
        if {[dict exists $::stream_gates [$inst getName]]} {
            set aim [expr {$target - $lead}]
        }
        set mean [mean_arrival [registers_below $output] core_clk]
        set now  [pin_arrival $iterm core_clk]
        if {$mean eq "" || $now eq "" || abs($mean - $aim) < $::env(SGE_GATE_BALANCE_TOLERANCE)} {
            continue
        }
        set wanted [expr {$now + $aim - $mean}]
        set net    [$iterm getNet]
        lassign [$inst getLocation] x y
        set best      $net
        set best_cost [expr {abs($now - $wanted)}]
        foreach entry $arrivals {
            lassign $entry candidate arrival cx cy
            if {$candidate in $below || [dict exists $taken $candidate]} {
                continue
            }
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            set cost [expr {abs($arrival - $wanted) + 2.0 * max($distance - $reach, 0) / $units}]
            if {$cost < $best_cost - 3.0} {
                set best      $candidate
                set best_cost $cost
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            dict set taken $best 1
            incr moved
            utl::report [format "Clock balance: %s at %.1f ps for %.1f, from %s" \
                [string map {\\ {}} [$inst getName]] $mean $aim [$best getName]]
        }
    }
    return $moved
}

# Each root gate's domain is made even first, around its own mean, and
# the root gates and the trunk's own branches are then brought to the
# mean of all registers
set core_root [[$block findBTerm core_clk] getNet]
set root_gates {}
foreach net [tree_nets $core_root] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
            lappend root_gates $inst
        }
    }
}
for {set round 0} {$round < 3} {incr round} {
    set moved 0
    foreach gate $root_gates {
        sta::worst_slack_cmd max
        set output [[$gate findITerm GCLK] getNet]
        set mean [mean_arrival [registers_below $output] core_clk]
        if {$mean ne ""} {
            incr moved [balance_domain $output $mean 0]
        }
    }
    set removed [remove_idle_buffers]
    estimate_parasitics -placement
    utl::report [format "Clock balance, gate domains, round %d: %d units moved, %d idle buffers removed" \
        $round $moved $removed]
    if {!$moved} {
        break
    }
}
for {set round 0} {$round < 3} {incr round} {
    set moved [balance_domain $core_root [mean_clock_arrival core_clk slow] $::env(SGE_STREAM_CLOCK_LEAD)]
    set removed [remove_idle_buffers]
    estimate_parasitics -placement
    utl::report [format "Clock balance, trunk, round %d: %d units moved, %d idle buffers removed" \
        $round $moved $removed]
    if {!$moved} {
        break
    }
}

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# Each pin gets a buffer of its own, driven from the tree net whose
# arrival is nearest the mean arrival of the registers that feed the
# memory's inputs, less the buffer and its wire (95 ps measured on this
# block). The slices' registers sit deeper in the tree than the mean
# register, and a memory clocked with the mean register missed setup at its
# write data by 95 ps. The buffer sits at that net's driver and keeps
# the memory's pin and wire off the trunk. Drivers beyond 40 um cost 2 ps a
# micron. Parasitics are estimated with propagated clocks first, because
# the estimate leaves ideal clock nets without wires.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc feeding_arrival {inst_name clock} {
    mean_clock_arrival $clock slow
    set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
    set times {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $pin is_port]} {
            continue
        }
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrival $clock slow]} {
            lappend times [expr {[dict get $arrival $clock slow] * 1e12}]
        }
    }
    if {![llength $times]} {
        error "cts_post.tcl: no register of $clock feeds $inst_name"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set reach        [expr {40 * $units}]
set buffer_delay 95.0
set buffer_cell  [[ord::get_db] findMaster $::env(SGE_BALANCE_BUFFER)]
set index        0
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name port
    set target [expr {[feeding_arrival $inst_name $port] - $buffer_delay}]
    set iterm  [[$block findInst $inst_name] findITerm $pin_name]
    set box    [$iterm getBBox]
    set pin_x  [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y  [expr {([$box yMin] + [$box yMax]) / 2}]
    set best   NULL
    set best_cost 0
    foreach net [tree_nets [[$block findBTerm $port] getNet]] {
        set arrival [net_arrival $net $port]
        if {$arrival eq ""} {
            continue
        }
        lassign [driver_location $net] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set cost [expr {abs($arrival - $target) + 2.0 * max($distance - $reach, 0) / $units}]
        if {$best eq "NULL" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_arrival $arrival
            set best_x $x
            set best_y $y
        }
    }
    if {$best eq "NULL"} {
        error "cts_post.tcl: no net of $port for $inst_name/$pin_name"
    }

    set buffer [odb::dbInst_create $block $buffer_cell memory_clock_buffer_$index]
    set memory_net [odb::dbNet_create $block memory_clock_$index]
    $memory_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $memory_net
    $iterm connect $memory_net
    $buffer setLocation $best_x $best_y
    $buffer setPlacementStatus PLACED
    incr index
    utl::report [format "Memory clock %s/%s from %s at %.1f ps, target %.1f ps" \
        [string map {\\ {}} $inst_name] $pin_name [$best getName] $best_arrival $target]
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------

# ctl_clk has a few dozen registers against the core's thousands, so its
# tree is much shorter. Buffers at its root bring its mean register
# arrival up to the core's at the slow corner, because the two clocks are
# timed as one synchronous family.
set root_net [[$block findBTerm ctl_clk] getNet]
set root_box [[lindex [$root_net getBTerms] 0] getBBox]
set root_x   [expr {double([$root_box xMin]) / $units}]
set root_y   [expr {double([[$block getCoreArea] yMin]) / $units + 0.5}]

set core_mean [mean_clock_arrival core_clk slow]
set ctl_mean  [mean_clock_arrival ctl_clk slow]
utl::report [format "Clock balance: core_clk %.1f ps, ctl_clk %.1f ps before" $core_mean $ctl_mean]

# Each round adds the buffers that the last stage delay calls for. Later
# buffers drive less than the first, so the delay is measured each round.
proc balance_buffer {net x y index} {
    insert_buffer -buffer_cell $::env(SGE_CTL_BALANCE_BUFFER) -net $net -location [list $x $y] \
        -buffer_name ctl_clk_balance_$index -net_name ctl_clk_balance_$index
}

set count 0
set stage_delay 25.0
for {set round 0} {$round < 4} {incr round} {
    set gap [expr {$core_mean - $ctl_mean}]
    if {$gap < max(0.5 * $stage_delay, 5.0)} {
        break
    }
    set needed [expr {max(1, min(round($gap / $stage_delay), 40 - $count))}]
    for {set index 0} {$index < $needed} {incr index} {
        balance_buffer [$root_net getName] $root_x $root_y $count
        incr count
    }
    estimate_parasitics -placement
    set previous $ctl_mean
    set ctl_mean [mean_clock_arrival ctl_clk slow]
    set stage_delay [expr {max(($ctl_mean - $previous) / $needed, 1.0)}]
    utl::report [format "Clock balance: %d buffers, %.1f ps a stage, ctl_clk %.1f ps" $needed $stage_delay $ctl_mean]
}
utl::report [format "Clock balance: core_clk %.1f ps, ctl_clk %.1f ps after %d buffers" \
    $core_mean $ctl_mean $count]

# ----------------------------------------------------------------------------
# Constraints with the tree, repair
# ----------------------------------------------------------------------------

source $::env(SGE_SDC_FILE)

# Sign-off holds scan_en low in functional mode, and the flow leaves it
# free so that shift paths get hold repair. Its setup paths through the
# enable tree would only grow that tree, so they are cut here.
set_false_path -setup -from [get_ports scan_en]

repair_timing_helper -setup

# Hold repair alone may use the HB delay cells, which the platform bars. In
# place of chains of buffers they cut the hold buffers of run R1 from 8,662
# to 1,010, but freed for the whole flow they became port buffers.
unset_dont_use HB*_ASAP7*
repair_timing_helper -hold

# Endpoints that hold repair leaves (RSZ-0064) get delay cells in front of
# their pin, one at a time, while the pin keeps its setup margin plus the
# cell's delay. In run R8, repair at the tree and at global route stopped
# at the response ports' tag registers (-49.5 ps at global route), where an
# input port reaches the register through its port buffer alone and the
# register is clocked about 40 ps after the mean at FF, with over 200 ps of
# setup slack on the same pin.
# Endpoints reached from an input port are held to a wider margin. In run
# R9 the input st_last[5] read +9.6 ps of hold at global route and -4.4 ps
# at sign-off (FF, extracted), where every other endpoint kept its margin.
proc hold_delay_cells {} {
    set cell   [lindex [get_lib_cells $::env(SGE_HOLD_DELAY_CELL)] 0]
    set margin $::env(HOLD_SLACK_MARGIN)
    set wide   [expr {$margin + $::env(SGE_INPUT_HOLD_EXTRA)}]
    set keep   [expr {$::env(SETUP_SLACK_MARGIN) + $::env(SGE_HOLD_SETUP_RESERVE)}]
    set added  0
    set left   {}
    set ends   {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $wide] {
        set start [get_property $path startpoint]
        set limit $margin
        if {[get_property $start is_port]} {
            set limit $wide
        }
        if {[get_property $path slack] < $limit} {
            lappend ends [list [get_property $path endpoint] $limit]
        }
    }
    foreach end $ends {
        lassign $end pin limit
        for {set count 0} {$count < $::env(SGE_HOLD_CELLS_PER_PIN)} {incr count} {
            set hold  [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$hold eq "INF" || $hold >= $limit} {
                break
            }
            if {$setup eq "INF" || $setup < $keep} {
                lappend left [get_full_name $pin]
                break
            }
            set name hold_delay_[incr added]
            insert_buffer -buffer_cell $cell -load_pins $pin \
                -buffer_name $name -net_name ${name}_net
        }
    }
    # puts, since the logger reads braces in cell names as format fields
    puts [format "Hold delay cells: %d endpoints under %s ps (%s ps from inputs), %d cells, %d left for want of setup slack %s" \
        [llength $ends] $margin $wide $added [llength $left] [join [lrange $left 0 4] {, }]]
}
hold_delay_cells
set_dont_use HB*_ASAP7*

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

set ::clock_report_file 4_cts_clock.txt
source $::env(SGE_CLOCK_REPORT)

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------

# The five worst enable paths of every root and fine gate at SS, worst gate
# first
set gate_rows {}
foreach inst [get_cells -hierarchical *] {
    if {![string match ICG* [get_property $inst ref_name]]} {
        continue
    }
    set enable [get_pins -of_objects $inst -filter "lib_pin_name == ENA"]
    set paths [find_timing_paths -path_delay max -to $enable -group_path_count 5 \
                   -endpoint_path_count 5 -unique_paths_to_endpoint -sort_by_slack]
    set lines {}
    foreach path $paths {
        lappend lines [format "    %9.1f  %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]]]
    }
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
    lappend gate_rows [list $worst [get_full_name $inst] [get_property $inst ref_name] $lines]
}
set handle [open $::env(REPORTS_DIR)/4_cts_gates.txt w]
puts $handle "Clock gate enable paths at SS after the tree (slack in ps, startpoint)"
foreach row [lsort -real -index 0 $gate_rows] {
    lassign $row worst name cell lines
    puts $handle "[string map {\\ {}} $name] ($cell)"
    if {![llength $lines]} {
        puts $handle "    no timed path"
    }
    foreach line $lines {
        puts $handle [string map {\\ {}} $line]
    }
}
close $handle
utl::report "Clock gate enable paths of [llength $gate_rows] gates written to 4_cts_gates.txt"
