# ============================================================================
# clock_power.tcl : clock network power of one activity window
# ============================================================================

proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail_power {reason} {
    puts "error: $reason"
    puts "CLOCK_POWER FAIL"
    exit 1
}

proc milliwatts {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}

set netlist_path [input POWER_NETLIST ""]
set vcd_path     [input POWER_VCD ""]
set spef_path    [input POWER_SPEF ""]
set scope        [input POWER_SCOPE dut]
set sdc_path     [input POWER_SDC constraints/sge.sdc]
set top          [input POWER_TOP sge]
set window       [input POWER_WINDOW [file rootname [file tail $vcd_path]]]
set table_path   [input POWER_TABLE build/diagnosis/clock_power_$window.txt]
set macro_dir    [input MACRO_DIR build/macros]
set lib_dir      [file join [input FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]

foreach {what path} [list netlist $netlist_path VCD $vcd_path SPEF $spef_path SDC $sdc_path] {
    if {$path eq "" || ![file isfile $path]} {
        fail_power "$what '$path' not found"
    }
}

# ----------------------------------------------------------------------------
# Typical-corner views and netlist
# ----------------------------------------------------------------------------

suppress_msg 1212

if {[catch {
    foreach flavour {RVT LVT SLVT} {
        foreach group {AO OA SIMPLE} {
            read_liberty [file join $lib_dir asap7sc7p5t_${group}_${flavour}_TT_nldm_211120.lib.gz]
        }
        read_liberty [file join $lib_dir asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz]
        read_liberty [file join $lib_dir asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib]
    }
    foreach lib [lsort [glob -nocomplain [file join $macro_dir lib *.lib]]] {
        read_liberty $lib
    }
    read_verilog $netlist_path
    link_design $top
} message]} {
    fail_power "cannot read the netlist or its views: $message"
}

# The port delays would refer to a register clock pin once the tree is
# marked built, and deleting their clock below would then crash OpenSTA
set ::clock_tree_built 0
set ::SIGNOFF_MODE func
if {[catch {read_sdc $sdc_path} message]} {
    fail_power "cannot read $sdc_path: $message"
}
if {[catch {read_spef $spef_path} message]} {
    fail_power "cannot read $spef_path: $message"
}

# ----------------------------------------------------------------------------
# Clock network from the ports
# ----------------------------------------------------------------------------

proc tree_role {name cell} {
    if {[string match ICG* $cell]} {
        return [expr {[string match *u_icg $name] ? "root gates" : "fine gates"}]
    }
    switch -glob -- $name {
        *delay*               { return "delay buffers" }
        ctl_clk_balance_*     { return "balance buffers" }
        memory_clock_buffer_* { return "memory clock buffers" }
        clkbuf_*              { return "tree buffers" }
        clkload*              { return "dummy loads" }
    }
    return "other buffers"
}

set tree      {}
set registers {}
set pending   {}
foreach port {core_clk ctl_clk} {
    set net [get_nets -quiet $port]
    if {$net eq ""} {
        fail_power "no net on clock port $port"
    }
    lappend pending $net
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [$pin instance]
        set cell [get_property $inst ref_name]
        set name [get_full_name $inst]
        set pin_name [get_property $pin lib_pin_name]
        if {([regexp {^(BUF|INV|CKINV|HB)} $cell] && $pin_name eq "A")
            || ([string match ICG* $cell] && $pin_name eq "CLK")} {
            dict set tree $name [list $inst [tree_role $name $cell]]
            foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                if {[$output net] ne "NULL"} {
                    lappend pending [$output net]
                }
            }
        } elseif {$pin_name eq "CLK"} {
            dict set registers $name $inst
        }
    }
}
if {![dict size $tree] || ![dict size $registers]} {
    fail_power "no clock network found from core_clk and ctl_clk"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Clocks become virtual at their periods, so that every clock network pin
# takes its toggles from the trace and the gates keep their effect
set periods {}
foreach clock [all_clocks] {
    lappend periods [get_name $clock] [get_property $clock period]
}
delete_clock [all_clocks]
foreach {name period} $periods {
    create_clock -name $name -period $period
}

if {[catch {read_vcd -scope $scope $vcd_path} message]} {
    fail_power "cannot read $vcd_path: $message"
}

# Every pin of the clock network must carry its trace
set missing {}
dict for {name entry} $tree {
    foreach pin [get_pins -of_objects [lindex $entry 0]] {
        if {[get_property $pin direction] ni {input output} || [$pin net] eq "NULL"} {
            continue
        }
        if {[lindex [get_property $pin activity] 2] ne "vcd"} {
            lappend missing [get_full_name $pin]
        }
    }
}
if {[llength $missing]} {
    fail_power "[llength $missing] clock network pins without trace activity, such as [lindex $missing 0]"
}

# ----------------------------------------------------------------------------
# Power by part of the clock network
# ----------------------------------------------------------------------------

set scene [sta::cmd_scene]
set design [sta::design_power $scene]
set total [lindex $design 3]
set macro [lindex $design 19]
set cells [expr {$total - $macro}]

proc add_power {sums key inst} {
    upvar $sums table
    set power [sta::instance_power $inst $::scene]
    set old [expr {[dict exists $table $key] ? [dict get $table $key] : {0 0 0 0 0}}]
    dict set table $key [list [expr {[lindex $old 0] + 1}] {*}[lmap part {0 1 2 3} {
        expr {[lindex $old [expr {$part + 1}]] + [lindex $power $part]}
    }]]
}

set sums {}
dict for {name entry} $tree {
    add_power sums [lindex $entry 1] [lindex $entry 0]
}
dict for {name inst} $registers {
    add_power sums "registers, all pins" $inst
}

# The register clock pin's share: the same registers once every other pin
# is held still, leakage taken out. A register's clock pin power cannot be
# read apart from its other pins any other way.
# Duties are read first, since reading an activity after a change
# propagates the whole design again.
set still {}
foreach inst [dict values $registers] {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq "CLK" || [get_property $pin direction] ni {input output}} {
            continue
        }
        set duty [lindex [get_property $pin activity] 1]
        lappend still $pin [expr {$duty eq "" ? 0.5 : $duty}]
    }
}
foreach {pin duty} $still {
    set_power_activity -pins $pin -activity 0 -duty $duty
}
dict for {name inst} $registers {
    add_power sums "registers, clock pin" $inst
}
lassign [dict get $sums "registers, clock pin"] count internal switching leakage
dict set sums "registers, clock pin" [list $count $internal $switching 0.0 [expr {$internal + $switching}]]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set order {"root gates" "fine gates" "tree buffers" "delay buffers" "balance buffers" "memory clock buffers" \
    "dummy loads" "other buffers"}
set network {0 0 0 0 0}
foreach key $order {
    if {[dict exists $sums $key]} {
        set network [lmap old $network new [dict get $sums $key] {expr {$old + $new}}]
    }
}

file mkdir [file dirname $table_path]
set handle [open $table_path w]
puts $handle "Clock network power at TT, window $window"
puts $handle "[file tail $netlist_path], SPEF [file tail $spef_path], trace [file tail $vcd_path], clocks virtual"
puts $handle ""
set line "%-26s %6s %10s %10s %10s %10s %9s %9s"
puts $handle [format $line Part Cells "Internal" "Switching" "Leakage" "Total (mW)" "Of cells" "Of all"]
puts $handle [format $line [string repeat - 26] ------ ---------- ---------- ---------- ---------- --------- ---------]
proc power_line {handle line label values cells total} {
    lassign $values count internal switching leakage sum
    puts $handle [format $line $label $count [milliwatts $internal] [milliwatts $switching] \
        [milliwatts $leakage] [milliwatts $sum] [format %.1f%% [expr {100.0 * $sum / $cells}]] \
        [format %.1f%% [expr {100.0 * $sum / $total}]]]
}
foreach key $order {
    if {[dict exists $sums $key]} {
        power_line $handle $line $key [dict get $sums $key] $cells $total
    }
}
power_line $handle $line "clock network" $network $cells $total
power_line $handle $line "registers, clock pin" [dict get $sums "registers, clock pin"] $cells $total
power_line $handle $line "registers, all pins" [dict get $sums "registers, all pins"] $cells $total
puts $handle ""
puts $handle [format "Standard cells %s mW, memories %s mW, total %s mW" \
    [milliwatts $cells] [milliwatts $macro] [milliwatts $total]]
puts $handle [format "Clock network with the register clock pins %s mW, %.1f%% of the standard cells" \
    [milliwatts [expr {[lindex $network 4] + [lindex [dict get $sums "registers, clock pin"] 4]}]] \
    [expr {100.0 * ([lindex $network 4] + [lindex [dict get $sums "registers, clock pin"] 4]) / $cells}]]
puts $handle ""
puts $handle "The switching power of a clock net, register pins and wire included, sits with its driver. The"
puts $handle "register clock pin is the registers' internal power with every other pin held still. Memory"
puts $handle "clock pins stay in the memories' power."
close $handle

puts "note: table in $table_path"
puts [format "CLOCK_POWER %s network %s mW, register clock pins %s mW, standard cells %s mW, total %s mW" $window \
    [milliwatts [lindex $network 4]] [milliwatts [lindex [dict get $sums "registers, clock pin"] 4]] \
    [milliwatts $cells] [milliwatts $total]]
