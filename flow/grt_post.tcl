# ============================================================================
# grt_post.tcl : slew repair after fanout repair at global route
# ============================================================================

# The stage's one repair_design splits nets over the fanout limit but leaves
# the new nets' slews unrepaired: in run R11 the scan enable's new branches
# read 521 ps at SS at global route and 462 ps at sign-off (1,755 pins over
# the 320 ps limit). A second pass on the global routes mends them; on
# R11's database it found 32 slew violations, resized 29 cells and added 60
# buffers, with setup and hold unchanged (+10.1 and +9.5 ps).
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

write_guides $::env(RESULTS_DIR)/route.guide
