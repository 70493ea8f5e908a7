# ============================================================================
# pins.tcl : block pins by interface edge
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_width  [expr {double([[$block getDieArea] dx]) / $units}]
set die_height [expr {double([[$block getDieArea] dy]) / $units}]

# Pin shape in um, x by y: layer width across, enough length for the
# minimum area along
proc pin_size {layer} {
    switch $layer {
        M4 { return {0.200 0.024} }
        M5 { return {0.024 0.200} }
        M6 { return {0.200 0.032} }
        M7 { return {0.032 0.300} }
    }
    error "pins.tcl: no pin shape for $layer"
}

# Nearest routing track of a layer, in um
proc on_track {layer position} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        set lines [$grid getGridY]
    } else {
        set lines [$grid getGridX]
    }
    set target [expr {round($position * $units)}]
    set index [lsearch -sorted -integer -bisect $lines $target]
    set best [lindex $lines [expr {max($index, 0)}]]
    set next [lindex $lines [expr {$index + 1}]]
    if {$next ne "" && abs($next - $target) < abs($best - $target)} {
        set best $next
    }
    return [expr {double($best) / $units}]
}

# Bits of a port bus, lowest first
proc bus_bits {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

# Spread pins evenly along an edge segment, alternating layers. Segments
# run north to south on the west and east edges and west to east on the
# north and south edges.
proc place_edge {edge names layers from to} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die_width  [expr {double([[$block getDieArea] dx]) / $units}]
    set die_height [expr {double([[$block getDieArea] dy]) / $units}]
    set count [llength $names]
    set pitch [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            error "pins.tcl: no port $name"
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [expr {$from + ($index + 0.5) * $pitch}]
        switch $edge {
            west  { set location [list 0.0 [on_track $layer [expr {$die_height - $along}]]] }
            east  { set location [list $die_width [on_track $layer [expr {$die_height - $along}]]] }
            north { set location [list [on_track $layer $along] $die_height] }
            south { set location [list [on_track $layer $along] 0.0] }
        }
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size [pin_size $layer] -force_to_die_boundary
        incr index
    }
}

set corner_gap 2.0

# place_pin notes every pin whose centre it pulls in from the die edge,
# which is each one here
suppress_message PPL 70

# ----------------------------------------------------------------------------
# West: streams in order, stream 0 to the north
# ----------------------------------------------------------------------------

set west {}
for {set stream 0} {$stream < 16} {incr stream} {
    lappend west "st_valid\[$stream\]" "st_ready\[$stream\]" "st_last\[$stream\]"
    lappend west {*}[bus_bits st_col   [expr {32 * $stream}] [expr {32 * $stream + 31}]]
    lappend west {*}[bus_bits st_row   [expr {24 * $stream}] [expr {24 * $stream + 23}]]
    lappend west {*}[bus_bits st_value [expr {16 * $stream}] [expr {16 * $stream + 15}]]
}
place_edge west $west {M4 M6} $corner_gap [expr {$die_height - $corner_gap}]

# ----------------------------------------------------------------------------
# North: vector requests and responses, over the tag table
# ----------------------------------------------------------------------------

set north [list vreq_valid vreq_ready {*}[bus_bits vreq_tag 0 6] {*}[bus_bits vreq_col 0 31]]
lappend north {*}[bus_bits vrsp_valid 0 1] {*}[bus_bits vrsp_ready 0 1]
lappend north {*}[bus_bits vrsp_tag 0 13] {*}[bus_bits vrsp_value 0 31]
place_edge north $north {M5 M7} [expr {0.30 * $die_width}] [expr {0.70 * $die_width}]

# ----------------------------------------------------------------------------
# East: products, output 0 to the north
# ----------------------------------------------------------------------------

set east {}
for {set output 0} {$output < 4} {incr output} {
    lappend east "prod_valid\[$output\]" "prod_ready\[$output\]"
    lappend east {*}[bus_bits prod_row   [expr {24 * $output}] [expr {24 * $output + 23}]]
    lappend east {*}[bus_bits prod_value [expr {32 * $output}] [expr {32 * $output + 31}]]
}
place_edge east $east {M4 M6} $corner_gap [expr {$die_height - $corner_gap}]

# ----------------------------------------------------------------------------
# South: control interface, clocks, resets and scan
# ----------------------------------------------------------------------------

set axi [list s_axi_awvalid s_axi_awready {*}[bus_bits s_axi_awaddr 0 11] {*}[bus_bits s_axi_awprot 0 2]]
lappend axi s_axi_wvalid s_axi_wready {*}[bus_bits s_axi_wdata 0 31] {*}[bus_bits s_axi_wstrb 0 3]
lappend axi s_axi_bvalid s_axi_bready {*}[bus_bits s_axi_bresp 0 1]
lappend axi s_axi_arvalid s_axi_arready {*}[bus_bits s_axi_araddr 0 11] {*}[bus_bits s_axi_arprot 0 2]
lappend axi s_axi_rvalid s_axi_rready {*}[bus_bits s_axi_rdata 0 31] {*}[bus_bits s_axi_rresp 0 1]
place_edge south $axi {M5 M7} [expr {0.05 * $die_width}] [expr {0.45 * $die_width}]

# Clocks enter at the middle of the edge, on M5 only, for the shortest
# and most even trunk.
set central {ctl_rst_n ctl_clk core_clk core_rst_n scan_en}
place_edge south $central {M5} [expr {0.47 * $die_width}] [expr {0.53 * $die_width}]

set scan {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge south $scan {M5 M7} [expr {0.55 * $die_width}] [expr {0.95 * $die_width}]

# ----------------------------------------------------------------------------
# Every signal port placed
# ----------------------------------------------------------------------------

set missing {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins.tcl: [llength $missing] ports without a pin: [lrange $missing 0 9]"
}
utl::report "Pins: [llength $west] west, [llength $north] north, [llength $east] east,\
    [expr {[llength $axi] + [llength $central] + [llength $scan]}] south"
