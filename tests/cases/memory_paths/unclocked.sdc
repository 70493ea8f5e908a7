# ============================================================================
# unclocked.sdc : constraints without clocks, bad input of memory_paths
# ============================================================================

set_units -time ps -capacitance fF
