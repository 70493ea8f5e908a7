# ============================================================================
# grt_pre.tcl : layer capacities for global routing (PRE_GLOBAL_ROUTE_TCL)
# ============================================================================
# Run R4's first detailed-routing pass left 16,034 violations, 87% of them on
# M2 and M3 (end-of-line keep-out, shorts and spacing between pin-access
# stubs), while its global route used M4 at 14% and M6 and M7 at under 4%.
# Keeping more of M2 and M3 free for pin access moves routes up: on the same
# clock-tree database the global router's demand fell by 42% on M2 and 24% on
# M3, wire length rose by 0.6%, and overflow stayed 0 (runs section 8).
# Set here and not in the floorplan, so that routability-driven placement
# keeps its stock view of the layers.
foreach {layer adjustment} {M2 0.65 M3 0.5 M4 0.15 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Fanout
# Run R10 signed off 50 pins over the 320 ps slew limit at SS, all on a few
# data nets of 100 to 124 loads over about 23 um (a slice's recycle-queue
# decode), which slew repair at global route had left at its 15% margin.
# The routed wire of such a net is longer than its estimate, so repair now
# splits every net over 64 loads.
set_max_fanout 64 [current_design]

# Clock trunk
# The clock nets that drive no register or gate directly run on M6 and M7,
# whose resistance is 40% below M4 and M5's, and keep off the crowded
# lower layers. The leaf nets take the signal layers.
set_routing_layers -clock M6-M7
