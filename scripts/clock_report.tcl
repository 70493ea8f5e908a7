# ============================================================================
# clock_report.tcl : insertion delay and skew per clock
# ============================================================================

source /opt/signoff/sdc.tcl

set report_path [file join $::env(REPORTS_DIR) $::clock_report_file]
set handle [open $report_path w]

puts $handle [format "%-13s %-6s %-6s %9s %9s %9s %9s" \
    Clock Corner Sinks "Min (ps)" "Mean (ps)" "Max (ps)" "Skew (ps)"]

# Registers and memories apart, since the memories are no sinks of the
# tree builder and are hung on its leaves afterwards
set macro_cells [::clock_arrival::macros]
set everything  [::clock_arrival::latencies]

foreach clock {core_clk ctl_clk} {
    if {![dict exists $everything $clock]} {
        puts $handle [format "%-13s %-6s %-6s" $clock - none]
        continue
    }
    set groups [dict create registers {} memories {}]
    dict for {pin corners} [dict get $everything $clock] {
        set group [expr {[[[$pin instance] cell] name] in $macro_cells ? "memories" : "registers"}]
        dict for {corner time} $corners {
            dict lappend groups $group $corner [expr {$time * 1e12}]
        }
    }
    foreach group {registers memories} {
        set by_corner {}
        foreach {corner time} [dict get $groups $group] {
            dict lappend by_corner $corner $time
        }
        dict for {corner times} $by_corner {
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set label [expr {$group eq "registers" ? $clock : "$clock mem"}]
            puts $handle [format "%-13s %-6s %-6d %9.1f %9.1f %9.1f %9.1f" \
                $label $corner [llength $times] $low $mean $high [expr {$high - $low}]]
        }
    }
}

close $handle
utl::report "Clock report written to $report_path"
