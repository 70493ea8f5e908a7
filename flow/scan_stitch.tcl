# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set core_chains  15
set max_length   700
set chain_file   $::env(RESULTS_DIR)/scan_chains.txt
set order_file   $::env(RESULTS_DIR)/scan_order.txt
set buffer_cell  $::env(SGE_PORT_BUFFER)

# Clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Order within a group of flops: bands 5 um wide west to east, running
# north and south in turn
proc band_order {flops} {
    set band_width 5000
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {$x / $band_width}]
        set along [expr {$band % 2 ? -$y : $y}]
        lappend keyed [list $inst $band $along]
    }
    return [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $flop 0}]
}

# Flops that share a clock net stay together, because chain steps between
# gated branches of the tree carry their skew and need hold buffers. The
# groups follow one another in columns across the die, and the resulting
# order is cut into chains of equal length.
proc chain_order {flops count} {
    set block  [ord::get_db_block]
    set die    [$block getDieArea]
    set column_width [expr {max([$die dx] / (2 * $count), 1)}]

    set groups [dict create]
    foreach flop $flops {
        set net [[[lindex $flop 0] findITerm CLK] getNet]
        dict lappend groups [$net getName] $flop
    }

    set keyed {}
    dict for {name members} $groups {
        set sum_x 0
        set sum_y 0
        foreach flop $members {
            incr sum_x [lindex $flop 1]
            incr sum_y [lindex $flop 2]
        }
        set centre_x [expr {$sum_x / [llength $members]}]
        set centre_y [expr {$sum_y / [llength $members]}]
        set column [expr {$centre_x / $column_width}]
        set along  [expr {$column % 2 ? -$centre_y : $centre_y}]
        lappend keyed [list $name $column $along]
    }

    set order {}
    foreach group [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
        lappend order {*}[band_order [dict get $groups [lindex $group 0]]]
    }

    set total  [llength $order]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        lappend chains [lrange $order $first $last]
    }
    utl::report "Scan order: $total flops in [dict size $groups] clock groups"
    return $chains
}

# Buffer placed on a pin, inside the core, for detailed placement to legalize
proc pin_buffer {bterm name} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set pin   [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer_cell] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Shift-out net of a flop, created where QN is unused
proc shift_net {inst} {
    set output [$inst findITerm QN]
    set net    [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[string map {\\ {}} [$inst getName]]_scan"]
        $output connect $net
    }
    return $net
}

set ::scan_buffer_cell $buffer_cell

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set domains [dict create core_clk {} ctl_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan_stitch.tcl: [$inst getName] is clocked from '$port'"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}

set chains [concat \
    [chain_order [dict get $domains core_clk] $core_chains] \
    [chain_order [dict get $domains ctl_clk] 1]]
set clocks [concat [lrepeat $core_chains core_clk] ctl_clk]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set chain_handle [open $chain_file w]
set order_handle [open $order_file w]
puts $chain_handle "# chain clock length, from scan_in\[N\] to scan_out\[N\]"

foreach chain $chains clock $clocks index [lsearch -all $clocks *] {
    set length [llength $chain]
    if {$length > $max_length || $length == 0} {
        error "scan_stitch.tcl: chain$index has $length flops"
    }

    # Scan input through a port buffer
    set input_port [$block findBTerm "scan_in\[$index\]"]
    set input_net  [$input_port getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $input_port connect $input_net
    }
    set input_buffer [pin_buffer $input_port "scan_in_buffer_$index"]
    [$input_buffer findITerm A] connect $input_net
    set previous [odb::dbNet_create $block "scan_in_$index"]
    [$input_buffer findITerm Y] connect $previous

    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [shift_net $inst]
        puts $order_handle "chain$index [string map {\\ {}} [$inst getName]]"
    }

    # Scan output through a port buffer, in place of the RTL's tie
    set output_port [$block findBTerm "scan_out\[$index\]"]
    set output_net  [$output_port getNet]
    foreach iterm [$output_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan_stitch.tcl: scan_out\[$index\] is driven by [$tie getName]"
        }
        odb::dbInst_destroy $tie
    }
    set output_buffer [pin_buffer $output_port "scan_out_buffer_$index"]
    [$output_buffer findITerm A] connect $previous
    [$output_buffer findITerm Y] connect $output_net

    puts $chain_handle "chain$index $clock $length"
    utl::report "Scan chain$index: $length flops on $clock"
}

close $chain_handle
close $order_handle
