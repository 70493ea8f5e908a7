# ============================================================================
# vt_share.tcl : threshold flavour counts and SLVT share
# ============================================================================

set check_name "slvt_share_pct"
set limit      32.0

proc fail_check {reason} {
    puts "error: $reason"
    puts "CHECK $::check_name error $::limit FAIL"
    exit 1
}

proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design_path [input VT_DESIGN ""]
set macro_dir   [input MACRO_DIR build/macros]
set lef_dir     [file join [input FLOW_HOME /opt/orfs/flow] platforms asap7 lef]

if {$design_path eq ""} {
    fail_check "no design given (VT_DESIGN)"
}
if {![file isfile $design_path]} {
    fail_check "$design_path not found"
}

# A netlist is linked against the kit and macro LEFs, and needs no Liberty
suppress_message ORD 2011
set status [catch {
    if {[file extension $design_path] eq ".odb"} {
        read_db $design_path
    } else {
        read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
        foreach flavour {R L SL} {
            read_lef [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
        }
        foreach lef [lsort [glob -nocomplain [file join $macro_dir lef *.lef]]] {
            read_lef $lef
        }
        read_verilog $design_path
        link_design [input VT_TOP sge]
    }
} message]
if {$status} {
    fail_check "cannot read $design_path: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail_check "$design_path holds no block"
}

# ----------------------------------------------------------------------------
# Counts by flavour
# ----------------------------------------------------------------------------

# Fillers, decaps and taps carry no logic and are left out
set counted_types {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}
set skipped_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
                   ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

set counts   [dict create SL 0 L 0 R 0]
set skipped  0
set macros   0
set unknown  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {$type in $skipped_types} {
        incr skipped
        continue
    }
    if {$type ni $counted_types} {
        lappend unknown "[$master getName] ($type)"
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        lappend unknown "[$master getName] (no flavour suffix)"
        continue
    }
    dict incr counts $flavour
}

set unknown [lsort -unique $unknown]
if {[llength $unknown]} {
    fail_check "cells of no known flavour: [join [lrange $unknown 0 9] {, }]"
}

set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$total == 0} {
    fail_check "$design_path holds no standard cells"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "note: $total standard cells counted, $skipped fillers, decaps and taps and $macros macros left out"
foreach {flavour label} {SL SLVT L LVT R RVT} {
    set count [dict get $counts $flavour]
    set share [expr {100.0 * $count / $total}]
    set passed [expr {$flavour ne "SL" || $share <= $limit}]
    puts [format "  %-28s %-14s %s  %.2f%% of standard cells" $label $count \
        [expr {$passed ? "PASS" : "FAIL"}] $share]
}

set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]
set passed [expr {$slvt_share <= $limit}]
puts [format "CHECK %s %.2f %.1f %s" $check_name $slvt_share $limit [expr {$passed ? "PASS" : "FAIL"}]]
exit [expr {$passed ? 0 : 1}]
