# ============================================================================
# eco_check.tcl : routing checker over a box of the ECO database
# ============================================================================
#
# Run in a session of its own: once the checker has read the design, the
# detailed router of the same session keeps the wiring that the checker
# read, and with the other nets then held as special wiring it saw each of
# them twice (162,626 markers in its first pass, trial E13).

read_db $::env(ECO_CHECK_DB)
set_thread_count $::env(ECO_CHECK_THREADS)
drt::check_drc -box $::env(ECO_CHECK_BOX) -output_file $::env(ECO_CHECK_REPORT) -marker_name eco_check
puts "ECO_CHECK markers [[[ord::get_db_block] findMarkerCategory eco_check] getMarkerCount]"
