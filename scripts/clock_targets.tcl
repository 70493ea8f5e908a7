# ============================================================================
# clock_targets.tcl : core_clk register skew and insertion limits
# ============================================================================

set skew_limit 50
set mean_limit 330

proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail_check {reason} {
    puts "error: $reason"
    puts "CHECK core_clk_skew_ps error $::skew_limit FAIL"
    puts "CHECK core_clk_mean_ps error $::mean_limit FAIL"
    exit 1
}

set design_path [input CLOCK_DB ""]
set spef_path   [input CLOCK_SPEF ""]
set sdc_path    [input CLOCK_SDC constraints/sge.sdc]
set corner      [input CLOCK_CORNER SS]
set table_path  [input CLOCK_TABLE build/checks/clock_targets_$corner.rst]
set macro_dir   [input MACRO_DIR build/macros]
set lib_dir     [file join [input FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]

# The limits hold for the final, extracted tree, so a SPEF is required
foreach {what path} [list database $design_path SPEF $spef_path SDC $sdc_path] {
    if {$path eq "" || ![file isfile $path]} {
        fail_check "$what '$path' not found"
    }
}
if {$corner ni {SS FF}} {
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
    foreach lib [lsort [glob -nocomplain [file join $macro_dir lib *.lib]]] {
        read_liberty $lib
    }
} message]} {
    fail_check "cannot read $design_path or its views: $message"
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
if {[catch {read_sdc $sdc_path} message]} {
    fail_check "cannot read $sdc_path: $message"
}
if {[catch {read_spef $spef_path} message]} {
    fail_check "cannot read $spef_path: $message"
}

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------

# Memories are no registers here, as in sign-off's skew figure
set found [::clock_arrival::latencies [::clock_arrival::macros]]
set rows {}
foreach clock {core_clk ctl_clk} {
    if {![dict exists $found $clock]} {
        fail_check "no register of $clock has a propagated arrival"
    }
    set times {}
    dict for {pin corners} [dict get $found $clock] {
        dict for {name time} $corners {
            lappend times [expr {$time * 1e12}]
        }
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict set rows $clock [list [llength $times] $low \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
}

lassign [dict get $rows core_clk] count low mean high skew
set ctl_mean [lindex [dict get $rows ctl_clk] 2]
set offset   [expr {$ctl_mean - $mean}]

file mkdir [file dirname $table_path]
set table [open $table_path w]
puts $table ".. clock_targets.tcl on [file tail $design_path], $corner, SPEF [file tail $spef_path]"
puts $table ""
set rule "========  =====  ========  =========  ========  ========="
puts $table $rule
puts $table "Clock     Sinks  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)"
puts $table $rule
dict for {clock row} $rows {
    puts $table [format "%-8s  %-5d  %-8.1f  %-9.1f  %-8.1f  %.1f" $clock {*}$row]
}
puts $table $rule
puts $table ""
puts $table [format "ctl_clk mean less core_clk mean: %+.1f ps" $offset]
close $table
puts "note: $corner, table in $table_path"
puts [format "note: ctl_clk mean %.1f ps, %+.1f ps from core_clk" $ctl_mean $offset]

# The limits are set at SS. At FF the figures are for the records.
if {$corner ne "SS"} {
    puts [format "CHECK core_clk_skew_ps %.1f - PASS" $skew]
    puts [format "CHECK core_clk_mean_ps %.1f - PASS" $mean]
    exit 0
}
set skew_ok [expr {$skew <= $skew_limit}]
set mean_ok [expr {$mean <= $mean_limit}]
puts [format "CHECK core_clk_skew_ps %.1f %d %s" $skew $skew_limit [expr {$skew_ok ? "PASS" : "FAIL"}]]
puts [format "CHECK core_clk_mean_ps %.1f %d %s" $mean $mean_limit [expr {$mean_ok ? "PASS" : "FAIL"}]]
exit [expr {$skew_ok && $mean_ok ? 0 : 1}]
