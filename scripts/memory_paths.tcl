# ============================================================================
# memory_paths.tcl : slack of paths that start or end at a memory
# ============================================================================

set check_name "memory_paths"

# First table entry of BUFx2_ASAP7_75t_R in the kit's views: 17.1 ps at
# TT, 24.4 ps at SS and 12.8 ps at FF. The memory views hold TT only, so
# these ratios stand in for how a memory would move between corners.
set kit_scale [dict create SS [expr {24.4 / 17.1}] FF [expr {12.8 / 17.1}]]

proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail_check {reason} {
    puts "error: $reason"
    puts "CHECK $::check_name error - FAIL"
    exit 1
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

set design_path [input MEMORY_DB ""]
set spef_path   [input MEMORY_SPEF ""]
set sdc_path    [input MEMORY_SDC constraints/sge.sdc]
set corner      [input MEMORY_CORNER SS]
set table_path  [input MEMORY_TABLE build/checks/memory_paths_$corner.rst]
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
if {![dict exists $kit_scale $corner]} {
    fail_check "unknown corner $corner"
}

# ----------------------------------------------------------------------------
# Design, views and parasitics
# ----------------------------------------------------------------------------

suppress_message ORD 2011
suppress_message STA 1212

if {[catch {
    read_db $design_path
    foreach flavour {RVT LVT SLVT} {
        foreach group {AO OA SIMPLE} {
            read_liberty [file join $lib_dir asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz]
        }
        read_liberty [file join $lib_dir asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz]
        read_liberty [file join $lib_dir asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
    }
} message]} {
    fail_check "cannot read $design_path or its views: $message"
}
set block [ord::get_db_block]

# Memories by their masters, which are blocks with a view of their own
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict lappend memories [$master getName] [$inst getName]
    }
}
if {![dict size $memories]} {
    fail_check "no memory in $design_path"
}
foreach name [dict keys $memories] {
    set lib [file join $macro_dir lib $name.lib]
    if {![file isfile $lib]} {
        fail_check "no Liberty view $lib for memory $name"
    }
    read_liberty $lib
}

if {$spef_path ne ""} {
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
} else {
    source [file join $platform setRC.tcl]
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "note: $design_path, $corner, parasitics $parasitics"

set cells {}
dict for {master names} $memories {
    foreach name $names {
        lappend cells [sta::find_instance $name]
    }
}

# ----------------------------------------------------------------------------
# Worst paths, as constrained and with the kit's scaling
# ----------------------------------------------------------------------------

proc worst {direction delay} {
    set ends [find_timing_paths -$direction $::cells -path_delay $delay -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return ""
    }
    set end [lindex $ends 0]
    return [list [ps [$end slack]] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
}

proc survey {} {
    set rows {}
    foreach direction {from to} {
        foreach delay {max min} {
            dict set rows $direction $delay [worst $direction $delay]
        }
    }
    return $rows
}

set as_constrained [survey]

# The memories' delays and checks scaled from TT by the kit's ratio, on top
# of the 5% spread of every cell
set scale [dict get $kit_scale $corner]
set macro_cells [get_lib_cells [lmap name [dict keys $memories] {string cat */ $name}]]
foreach kind {-cell_delay -cell_check} {
    set_timing_derate $kind -early [expr {0.95 * $scale}] $macro_cells
    set_timing_derate $kind -late  [expr {1.05 * $scale}] $macro_cells
}
set scaled [survey]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set found 0
file mkdir [file dirname $table_path]
set table [open $table_path w]
puts $table ".. memory_paths.tcl on [file tail $design_path], $corner, $parasitics"
puts $table ""
set rule "===========  =====  ==========  ==========  ========================================================  ========================================================"
puts $table $rule
puts $table "Paths        Check  Slack (ps)  Kit-scaled  Startpoint                                                Endpoint"
puts $table $rule
foreach direction {from to} {
    foreach delay {max min} {
        set row [dict get $as_constrained $direction $delay]
        set other [dict get $scaled $direction $delay]
        if {$row eq ""} {
            puts $table [format "%-11s  %-5s  %-10s  %-10s  %-56s  %s" "$direction memory" \
                [expr {$delay eq "max" ? "setup" : "hold"}] - - "no path" -]
            continue
        }
        incr found
        lassign $row slack startpoint endpoint
        set scaled_slack [expr {$other eq "" ? "-" : [format %.1f [lindex $other 0]]}]
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        puts $table [format "%-11s  %-5s  %-10.1f  %-10s  %-56s  %s" "$direction memory" $check \
            $slack $scaled_slack $startpoint $endpoint]
        puts [format "note: %s memory, %s, %.1f ps as constrained, %s ps kit-scaled, %s to %s" $direction \
            $check $slack $scaled_slack $startpoint $endpoint]
    }
}
puts $table $rule
puts $table ""
puts $table [format "Kit-scaled: the worst slack of each kind with the memories' cell delays and checks times %.3f, the ratio of the kit's BUFx2 from TT to %s, and the 5%% spread." \
    $scale $corner]
close $table
puts "note: table in $table_path"

# A report with a missing kind of path has read the design wrongly
set verdict [expr {$found == 4 ? "PASS" : "FAIL"}]
puts "CHECK ${check_name}_found $found 4 $verdict"
exit [expr {$found == 4 ? 0 : 1}]
