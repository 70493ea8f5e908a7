# ============================================================================
# waiter_path.tcl : waiter path slack per slice, slow corner
# ============================================================================

set check_name  "waiter_path_slack_ps"
set limit       0
set bank_master fakeram7_128x64

proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail_check {reason} {
    puts "error: $reason"
    puts "CHECK $::check_name error $::limit FAIL"
    exit 1
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

set design_path [input WAITER_DB ""]
set spef_path   [input WAITER_SPEF ""]
set sdc_path    [input WAITER_SDC constraints/sge.sdc]
set table_path  [input WAITER_TABLE build/checks/waiter_path.rst]
set report_path [input WAITER_REPORT [file rootname $table_path].rpt]
set macro_dir   [input MACRO_DIR build/macros]
set platform    [file join [input FLOW_HOME /opt/orfs/flow] platforms asap7]
set lib_dir     [file join $platform lib NLDM]

foreach {what path} [list database $design_path SDC $sdc_path] {
    if {$path eq "" || ![file isfile $path]} {
        fail_check "$what '$path' not found"
    }
}
if {$spef_path ne "" && ![file isfile $spef_path]} {
    fail_check "SPEF '$spef_path' not found"
}

# ----------------------------------------------------------------------------
# Design and slow-corner views
# ----------------------------------------------------------------------------

suppress_message ORD 2011
suppress_message STA 1212

if {[catch {
    if {[file extension $design_path] eq ".odb"} {
        read_db $design_path
    } else {
        read_lef [file join $platform lef asap7_tech_1x_201209.lef]
        foreach flavour {R L SL} {
            read_lef [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
        }
        foreach lef [lsort [glob -nocomplain [file join $macro_dir lef *.lef]]] {
            read_lef $lef
        }
        read_verilog $design_path
        link_design [input WAITER_TOP sge]
    }
} message]} {
    fail_check "cannot read $design_path: $message"
}
set block [ord::get_db_block]

if {[catch {
    foreach flavour {RVT LVT SLVT} {
        foreach group {AO OA SIMPLE} {
            read_liberty [file join $lib_dir asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz]
        }
        read_liberty [file join $lib_dir asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz]
        read_liberty [file join $lib_dir asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
    }
} message]} {
    fail_check "cannot read the slow-corner Liberty: $message"
}

# Macro views by the masters that the block uses
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
foreach name [dict keys $masters] {
    if {[[dict get $masters $name] isBlock]} {
        set lib [file join $macro_dir lib $name.lib]
        if {![file isfile $lib]} {
            fail_check "no Liberty view $lib for macro $name"
        }
        read_liberty $lib
    }
}

# Every logic cell needs a timing view
set missing {}
foreach name [dict keys $masters] {
    set type [[dict get $masters $name] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        continue
    }
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail_check "no Liberty view for [join [lrange $missing 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# A routed database has its clock tree, so the SDC propagates the clocks
if {$spef_path ne "" || [input WAITER_PROPAGATED 0]} {
    set ::clock_tree_built 1
}
set ::SIGNOFF_MODE func
if {[catch {read_sdc $sdc_path} message]} {
    fail_check "cannot read $sdc_path: $message"
}

if {$spef_path ne ""} {
    if {[catch {read_spef $spef_path} message]} {
        fail_check "cannot read $spef_path: $message"
    }
    set parasitics "SPEF [file tail $spef_path]"
} elseif {[file extension $design_path] eq ".odb"} {
    source [file join $platform setRC.tcl]
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    set parasitics "none (netlist)"
}
puts "note: $design_path, slow corner, parasitics $parasitics"

set clock [sta::find_clock core_clk]
if {$clock eq "NULL" || $clock eq ""} {
    fail_check "no core_clk in $sdc_path"
}
set period [ps [$clock period]]

# ----------------------------------------------------------------------------
# Paths per slice
# ----------------------------------------------------------------------------

# Banks and next-link registers by master and name. A scan flop has more
# data pins, and only D is on the waiter path.
set banks {}
set link_pins {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $bank_master
        && [regexp {^gen_slice\[(\d+)\]\..*u_bank(\d)\.} $name -> slice bank]} {
        dict lappend banks $slice [list $bank $name]
    }
}
foreach pin [all_registers -edge_triggered -data_pins] {
    set name [get_full_name $pin]
    if {[regexp {^gen_slice\[(\d+)\]\.u_slice\.next_link.*/D$} $name -> slice]} {
        dict lappend link_pins $slice $pin
    }
}

set slices    [input WAITER_SLICES 4]
set rows      {}
set worst_all ""
set failures  0
file mkdir [file dirname $report_path]
file delete $report_path
for {set slice 0} {$slice < $slices} {incr slice} {
    set slice_banks [expr {[dict exists $banks $slice] ? [lsort -index 0 [dict get $banks $slice]] : {}}]
    set slice_links [expr {[dict exists $link_pins $slice] ? [dict get $link_pins $slice] : {}}]
    set problems {}
    if {[llength $slice_banks] != 2} {
        lappend problems "[llength $slice_banks] $bank_master banks"
    }
    if {![llength $slice_links]} {
        lappend problems "no next-link register"
    }

    set bank_slack {}
    set worst ""
    set worst_end ""
    set worst_arrival ""
    foreach entry $slice_banks {
        lassign $entry bank macro
        set outputs [get_pins -quiet "[string map {[ \\[ ] \\]} $macro]/rd_out*"]
        if {![llength $outputs] || ![llength $slice_links]} {
            lappend problems "bank $bank has no rd_out path"
            continue
        }
        set ends [find_timing_paths -path_delay max -through $outputs -to $slice_links \
            -group_path_count [expr {2 * [llength $slice_links]}] -endpoint_path_count 1 \
            -unique_paths_to_endpoint]

        # Every link bit reached from this bank, on the next core edge
        set reached {}
        foreach end $ends {
            set capture [expr {[$end data_required_time] + [$end margin] - [$end target_clk_delay]}]
            set cycles [expr {round([ps $capture] / $period)}]
            if {[$end is_path_delay] || $cycles != 1 || [get_name [$end target_clk]] ne "core_clk"} {
                lappend problems "bank $bank to [get_full_name [$end pin]] is not a single core cycle"
            }
            lappend reached [get_full_name [$end pin]]
            set slack [ps [$end slack]]
            if {![dict exists $bank_slack $bank] || $slack < [dict get $bank_slack $bank]} {
                dict set bank_slack $bank $slack
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_end [get_full_name [$end pin]]
                set worst_arrival [ps [$end data_arrival_time]]
            }
        }
        set unreached [expr {[llength $slice_links] - [llength [lsort -unique $reached]]}]
        if {$unreached > 0} {
            lappend problems "$unreached next-link bits not reached from bank $bank"
        }
        if {[llength $ends]} {
            report_checks -path_delay max -through $outputs -to $slice_links -format full_clock_expanded \
                -fields {slew cap input_pin} -digits 1 >> $report_path
        }
    }

    # Slice line
    set bank0 [expr {[dict exists $bank_slack 0] ? [format %.1f [dict get $bank_slack 0]] : "-"}]
    set bank1 [expr {[dict exists $bank_slack 1] ? [format %.1f [dict get $bank_slack 1]] : "-"}]
    if {$worst eq ""} {
        lappend problems "no path from rd_out to the next-link register"
    } elseif {$worst < $limit} {
        lappend problems "negative slack"
    }
    if {$worst ne "" && ($worst_all eq "" || $worst < $worst_all)} {
        set worst_all $worst
    }
    set passed [expr {![llength $problems]}]
    if {!$passed} {
        incr failures
    }
    set value [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    set detail [expr {$passed ? "bank 0 $bank0, bank 1 $bank1, [llength $slice_links] link bits, worst at $worst_end"
                              : [join [lsort -unique $problems] {; }]}]
    puts [format "  %-28s %-14s %s  %s" "slice $slice" $value [expr {$passed ? "PASS" : "FAIL"}] $detail]
    lappend rows [list $slice $bank0 $bank1 $value \
        [expr {$worst_arrival eq "" ? "-" : [format %.1f $worst_arrival]}] [expr {$passed ? "met" : "failed"}]]
}

# ----------------------------------------------------------------------------
# Table for the records
# ----------------------------------------------------------------------------

file mkdir [file dirname $table_path]
set table [open $table_path w]
puts $table ".. waiter_path.tcl on [file tail $design_path], slow corner, parasitics $parasitics, period [format %.0f $period] ps"
puts $table ""
set rule "=====  ===========  ===========  ==========  ============  ======"
puts $table $rule
puts $table "Slice  Bank 0 (ps)  Bank 1 (ps)  Slack (ps)  Arrival (ps)  Result"
puts $table $rule
foreach row $rows {
    puts $table [format "%-5s  %-11s  %-11s  %-10s  %-12s  %s" {*}$row]
}
puts $table $rule
close $table
puts "note: table in $table_path, paths in $report_path"

set value [expr {$worst_all eq "" ? "none" : [format %.1f $worst_all]}]
set passed [expr {$failures == 0}]
puts "CHECK $check_name $value $limit [expr {$passed ? "PASS" : "FAIL"}]"
exit [expr {$passed ? 0 : 1}]
