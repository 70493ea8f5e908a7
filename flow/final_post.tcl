# ============================================================================
# final_post.tcl : timing per corner from the extracted parasitics
# ============================================================================

# The stock report reads the SPEF once for every corner, so each corner
# reads it again on its own.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

set report $::env(REPORTS_DIR)/6_final_corners.rpt
sta::redirect_file_begin $report

foreach corner {slow fast} {
    puts "Corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
}
report_tns -max
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

sta::redirect_file_end
utl::report "Corner timing written to $report"

set ::clock_report_file 6_final_clock.txt
source $::env(SGE_CLOCK_REPORT)
