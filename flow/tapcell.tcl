# ============================================================================
# tapcell.tcl : well taps and end caps
# ============================================================================

# A checkerboard at 25 um puts a tap on each shared well every 12.5 um,
# well inside the 30 um rule, and end caps close every row cut by a macro.
tapcell \
    -distance       25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_HALO) \
    -halo_width_y   $::env(MACRO_HALO)
