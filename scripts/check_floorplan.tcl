# ============================================================================
# check_floorplan.tcl : placed block against the floorplan targets
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 54.0
set utilization_band   2.0
set target_aspect      1.6
set aspect_band        0.01
set target_halo        2.0
set signal_layers      {M1 M2 M3 M4 M5 M6 M7}
set supply_layers      {M8 M9}
set supply_pin_layer   M9
set blocked_layers     {M1 M2 M3 M4}

set edge_of_port {
    st_       west
    vreq_     north
    vrsp_     north
    prod_     east
    s_axi_    south
    core_clk  south
    ctl_clk   south
    core_rst_ south
    ctl_rst_  south
    scan_     south
}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

set failures 0

proc item {name pass detail} {
    puts [format "%-4s  %-28s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
    if {!$pass} {
        incr ::failures
    }
}

# A group that cannot be read fails as a whole
proc group {name body} {
    if {[catch {uplevel 1 $body} message]} {
        item $name 0 "could not be checked: $message"
    }
}

proc finish {} {
    if {$::failures} {
        puts "check_floorplan: $::failures item(s) failed"
        exit 1
    }
    puts "check_floorplan: all items passed"
    exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc input {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}
set placed_path    [input PLACED_DB]
set config_path    [input FLOW_CONFIG]
set floorplan_path [input FLOORPLAN_DB]
if {$floorplan_path eq "" && $placed_path ne ""} {
    set floorplan_path [file join [file dirname $placed_path] 2_floorplan.odb]
}

# Flow settings as written in the configuration
set settings {}
group settings {
    set handle [open $config_path]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        }
    }
    close $handle
    foreach key {FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
        if {![dict exists $settings $key]} {
            error "$config_path sets no $key"
        }
    }
}
if {![dict size $settings]} {
    finish
}

if {[catch {read_db $placed_path} message]} {
    item database 0 "cannot read $placed_path: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    item database 0 "$placed_path holds no block"
    finish
}
set units [$block getDbUnitsPerMicron]

proc um {dbu} {
    return [expr {double($dbu) / $::units}]
}

proc clean {name} {
    return [string map {\\ {}} $name]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

group settings {
    item "setting utilization" [expr {[dict get $settings FLOORPLAN_UTILIZATION] == $target_utilization}] \
        "FLOORPLAN_UTILIZATION [dict get $settings FLOORPLAN_UTILIZATION], target $target_utilization"
    item "setting aspect" [expr {[dict get $settings FLOORPLAN_ASPECT] == $target_aspect}] \
        "FLOORPLAN_ASPECT [dict get $settings FLOORPLAN_ASPECT], target $target_aspect"
    item "setting halo" [expr {[dict get $settings MACRO_HALO] == $target_halo}] \
        "MACRO_HALO [dict get $settings MACRO_HALO] um, target $target_halo"
    item "setting top routing layer" [expr {[dict get $settings MAX_ROUTING_LAYER] eq [lindex $signal_layers end]}] \
        "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], target [lindex $signal_layers end]"
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

proc utilization {block} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
}

group outline {
    set aspect [expr {double([$die dy]) / [$die dx]}]
    item "outline aspect" [expr {abs($aspect - $target_aspect) <= $aspect_band * $target_aspect}] \
        [format "die %.3f x %.3f um, %.3f:1 north-south, target %.1f:1" [um [$die dx]] [um [$die dy]] $aspect $target_aspect]
}

group "floorplan utilization" {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_path
    set value [utilization [[$floorplan_db getChip] getBlock]]
    item "floorplan utilization" [expr {abs($value - $target_utilization) <= $utilization_band}] \
        [format "%.1f%% of the core at floorplan, target %.0f%% within %.0f points" $value $target_utilization $utilization_band]
    odb::dbDatabase_destroy $floorplan_db
}

group "placed utilization" {
    item "placed utilization" 1 [format "%.1f%% of the core after placement" [utilization $block]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [clean [$inst getName]] $inst
    }
}

proc macro {name} {
    if {![dict exists $::macros $name]} {
        error "no macro $name"
    }
    return [dict get $::macros $name]
}

# Side of the macro that holds its signal pins, as placed
proc pin_side {inst} {
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            continue
        }
        if {$x - [$box xMin] < [$box xMax] - $x} {
            incr west
        } else {
            incr east
        }
    }
    if {$west && !$east} {
        return west
    }
    if {$east && !$west} {
        return east
    }
    return "mixed ($west west, $east east)"
}

group "macro count" {
    set banks [dict filter $macros key {gen_slice*u_macro}]
    item "macro count" [expr {[dict size $macros] == 9 && [dict size $banks] == 8}] \
        "[dict size $banks] waiter banks and [expr {[dict size $macros] - [dict size $banks]}] other macros, target 8 and 1"
}

group "bank columns" {
    set columns {west {0 1} R0 west east {2 3} MY east}
    set column_x {}
    foreach {side slices orientation facing} $columns {
        set x {}
        set problems {}
        foreach slice $slices {
            set tops {}
            foreach bank {0 1} {
                set inst [macro "gen_slice\[$slice\].u_slice.u_store.u_bank$bank.u_macro"]
                lappend x [[$inst getBBox] xMin]
                if {[$inst getOrient] ne $orientation} {
                    lappend problems "slice $slice bank $bank is [$inst getOrient]"
                }
                set pins [pin_side $inst]
                if {$pins ne $facing} {
                    lappend problems "slice $slice bank $bank pins face $pins"
                }
                lappend tops [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
            }
            lassign [lindex $tops 0] low0 high0
            lassign [lindex $tops 1] low1 high1
            set gap [expr {max($low0 - $high1, $low1 - $high0)}]
            if {$gap > round(2.5 * $target_halo * $units)} {
                lappend problems [format "slice %d banks %.2f um apart, not stacked" $slice [um $gap]]
            }
        }
        if {[llength [lsort -unique $x]] != 1} {
            lappend problems "banks not in one column"
        }
        dict set column_x $side [lindex $x 0]
        item "bank column $side" [expr {![llength $problems]}] \
            [expr {[llength $problems] ? [join $problems ", "] : "slices $slices, $orientation, pins face $facing"}]
    }
    set half [expr {[$core xMin] + [$core dx] / 2}]
    item "bank columns east half" [expr {[dict get $column_x west] < [dict get $column_x east] && [dict get $column_x west] >= $half}] \
        [format "west column at %.2f um, east column at %.2f um, centre line %.2f um" \
            [um [dict get $column_x west]] [um [dict get $column_x east]] [um $half]]
}

group "tag table" {
    set table [macro u_tag_table.u_macro]
    set box [$table getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set centre [expr {[$core yMin] + [$core dy] / 2}]
    set pins [pin_side $table]
    item "tag table" [expr {$middle > $centre && $pins eq "east"}] \
        [format "centre at %.2f um, north of the core centre at %.2f um, pins face %s" [um $middle] [um $centre] $pins]
}

group "macro halos" {
    set halo_dbu [expr {round($target_halo * $units)}]
    set problems {}
    set boxes {}
    dict for {name inst} $macros {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo eq "NULL" || [$halo xMin] < $halo_dbu || [$halo yMin] < $halo_dbu
            || [$halo xMax] < $halo_dbu || [$halo yMax] < $halo_dbu} {
            lappend problems "$name has no $target_halo um halo"
        }
        if {[$box xMin] - $halo_dbu < [$core xMin] || [$box xMax] + $halo_dbu > [$core xMax]
            || [$box yMin] - $halo_dbu < [$core yMin] || [$box yMax] + $halo_dbu > [$core yMax]} {
            lappend problems "$name and its halo leave the core"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend problems "$name is [$inst getPlacementStatus], not fixed"
        }
        lappend boxes [list $name [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
            [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    }

    # No standard cell or row inside a macro or its halo
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set cell [$inst getBBox]
        foreach keepout $boxes {
            lassign $keepout name x0 y0 x1 y1
            if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
                incr intruders
                if {$intruders <= 3} {
                    lappend problems "[clean [$inst getName]] inside the keep-out of $name"
                }
            }
        }
    }
    set rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach keepout $boxes {
            lassign $keepout name x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                incr rows
            }
        }
    }
    if {$rows} {
        lappend problems "$rows rows cross a macro keep-out"
    }
    if {$intruders} {
        lappend problems "$intruders cells inside keep-outs in all"
    }
    item "macro halos" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems ", "] : "[dict size $macros] macros, $target_halo um halos, clear of rows and cells"}]

    set overlaps {}
    set names [dict keys $macros]
    for {set i 0} {$i < [llength $names]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
            set a [[macro [lindex $names $i]] getBBox]
            set b [[macro [lindex $names $j]] getBBox]
            if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
                lappend overlaps "[lindex $names $i] and [lindex $names $j]"
            }
        }
    }
    item "macro overlaps" [expr {![llength $overlaps]}] \
        [expr {[llength $overlaps] ? [join $overlaps ", "] : "none"}]
}

group "macro blockages" {
    set problems {}
    set masters {}
    dict for {name inst} $macros {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    dict for {name master} $masters {
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        foreach layer $blocked_layers {
            set covered 0.0
            foreach obstruction [$master getObstructions] {
                if {[$obstruction getTechLayer] ne "NULL" && [[$obstruction getTechLayer] getName] eq $layer} {
                    set covered [expr {$covered + double([$obstruction getDX]) * [$obstruction getDY]}]
                }
            }
            if {$covered < 0.95 * $area} {
                lappend problems [format "%s %s %.0f%% blocked" $name $layer [expr {100.0 * $covered / $area}]]
            }
        }
    }
    item "macro blockages" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems ", "] : "[join $blocked_layers /] blocked over [join [dict keys $masters] {, }]"}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_edge {bpin} {
    set box [$bpin getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}

group "pin sides" {
    set wrong {}
    set counts {}
    set stream_y {}
    set layers_used {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set expected ""
        foreach {prefix edge} $edge_of_port {
            if {[string match "$prefix*" $name]} {
                set expected $edge
                break
            }
        }
        set bpins [$bterm getBPins]
        if {![llength $bpins]} {
            lappend wrong "$name has no pin"
            continue
        }
        set bpin [lindex $bpins 0]
        set edge [pin_edge $bpin]
        set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
        dict incr layers_used $layer
        if {$expected eq "" || $edge ne $expected} {
            lappend wrong "$name on $edge"
        }
        if {$layer ni $signal_layers} {
            lappend wrong "$name on $layer"
        }
        dict incr counts $edge
        set stream -1
        foreach {pattern width} {
            {^st_(?:valid|ready|last)\[(\d+)\]$} 1
            {^st_col\[(\d+)\]$}                  32
            {^st_row\[(\d+)\]$}                  24
            {^st_value\[(\d+)\]$}                16
        } {
            if {[regexp $pattern $name -> bit]} {
                set stream [expr {$bit / $width}]
            }
        }
        if {$stream >= 0} {
            dict lappend stream_y $stream [[$bpin getBBox] yMin]
        }
        if {[string match st_* $name] && $layer ni {M4 M6}} {
            lappend wrong "$name on $layer"
        }
    }
    item "pin sides" [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "[llength $wrong] misplaced: [join [lrange $wrong 0 5] {, }]" : "by edge: $counts, layers: $layers_used"}]

    set order_ok [expr {[dict size $stream_y] == 16}]
    for {set stream 0} {$stream < 15 && $order_ok} {incr stream} {
        set next [expr {$stream + 1}]
        if {[tcl::mathfunc::min {*}[dict get $stream_y $stream]] <= [tcl::mathfunc::max {*}[dict get $stream_y $next]]} {
            set order_ok 0
        }
    }
    item "stream order" $order_ok "[dict size $stream_y] streams on the west edge, stream 0 northmost, each above the next"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

group "supply layers" {
    set problems {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            lappend problems "no net $net_name"
            continue
        }
        set strap_layers {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    dict incr strap_layers [[$wire getTechLayer] getName]
                }
            }
        }
        foreach layer $supply_layers {
            if {![dict exists $strap_layers $layer]} {
                lappend problems "$net_name has no straps on $layer"
            }
        }
        set pin_layers {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    dict incr pin_layers [[$box getTechLayer] getName]
                }
            }
        }
        if {[dict keys $pin_layers] ne [list $supply_pin_layer]} {
            lappend problems "$net_name pins on [expr {[dict size $pin_layers] ? [dict keys $pin_layers] : {nothing}}]"
        }
    }
    item "supply layers" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems ", "] : "VDD and VSS straps on [join $supply_layers /], pins on $supply_pin_layer"}]
}

# Placement leaves signal nets unrouted. On a routed database every layer
# of every signal wire is read. M1 is a signal layer here, because the
# router reaches the cell pins on it.
group "signal layers" {
    set routed   0
    set used     {}
    set outside  {}
    set decoder  [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
            continue
        }
        incr routed
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer eq "NULL"} {
                continue
            }
            set name [$layer getName]
            dict incr used $name
            if {$name ni $signal_layers && ![dict exists $outside $name]} {
                dict set outside $name [clean [$net getName]]
            }
        }
    }
    set top_ok [expr {[dict get $settings MAX_ROUTING_LAYER] eq [lindex $signal_layers end]}]
    if {!$routed} {
        set detail "signals limited to [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], no wiring yet"
    } elseif {[dict size $outside]} {
        set detail "$routed routed nets, wiring on [join [lmap {layer net} $outside {format "%s (net %s)" $layer $net}] {, }]"
    } else {
        set detail "$routed routed nets on [join [lsort -dictionary [dict keys $used]] /], target [join $signal_layers /]"
    }
    item "signal layers" [expr {$top_ok && ![dict size $outside]}] $detail
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chain_count   16
set chain_limit   700
set chain_clocks  [concat [lrepeat 15 core_clk] ctl_clk]

proc repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# SI pins and scan_out ports fed by a net, through buffers and inverters
proc scan_stops {net} {
    set stops   {}
    set pending [list $net]
    set seen    {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend stops [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend stops [list flop $inst]
            } elseif {[repeater $inst]} {
                lappend pending [output_net $inst]
            }
        }
    }
    return $stops
}

# Clock port behind a clock pin, through buffers, inverters and gates
set clock_of_net {}
proc clock_port {net} {
    set start $net
    if {[dict exists $::clock_of_net $start]} {
        return [dict get $::clock_of_net $start]
    }
    set port ""
    for {set depth 0} {$depth < 64 && $net ne "NULL" && $port eq ""} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$port ne "" || $driver eq "NULL"} {
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[repeater $driver]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    dict set ::clock_of_net $start $port
    return $port
}

# Trace from every scan_in port
set chains     {}
set chain_ends {}
set chained    {}
group "scan chains" {
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            continue
        }
        set flops {}
        set net   [$bterm getNet]
        set end   ""
        while {$end eq ""} {
            set stops [scan_stops $net]
            if {[llength $stops] != 1} {
                set end "a [expr {[llength $stops] ? {fork} : {break}}] after [llength $flops] flops"
                break
            }
            lassign [lindex $stops 0] kind stop
            if {$kind eq "port"} {
                set end $stop
                break
            }
            if {[dict exists $chained $stop]} {
                set end "a loop at [clean [$stop getName]]"
                break
            }
            dict set chained $stop $index
            lappend flops $stop
            set net [output_net $stop]
        }
        dict set chains     $index $flops
        dict set chain_ends $index $end
    }
}

group "chain count" {
    set broken {}
    for {set index 0} {$index < $chain_count} {incr index} {
        if {![dict exists $chain_ends $index]} {
            lappend broken "no scan_in\[$index\]"
        } elseif {[dict get $chain_ends $index] ne "scan_out\[$index\]"} {
            lappend broken "chain $index ends in [dict get $chain_ends $index]"
        }
    }
    set whole [expr {$chain_count - [llength $broken]}]
    item "chain count" [expr {![llength $broken] && [dict size $chains] == $chain_count}] \
        [expr {[llength $broken] ? [join [lrange $broken 0 3] ", "] : "$whole of [dict size $chains] chains whole, scan_in\[N\] to scan_out\[N\], target $chain_count"}]
}

group "chain length" {
    set longest 0
    set longest_index -
    dict for {index flops} $chains {
        if {[llength $flops] > $longest} {
            set longest [llength $flops]
            set longest_index $index
        }
    }
    item "chain length" [expr {$longest > 0 && $longest <= $chain_limit}] \
        "longest chain $longest_index with $longest flops, limit $chain_limit"
}

group "chain domain" {
    set problems {}
    set on_clock {}
    dict for {index flops} $chains {
        set ports {}
        foreach flop $flops {
            dict incr ports [clock_port [[$flop findITerm CLK] getNet]]
        }
        set expected [lindex $chain_clocks $index]
        if {[dict keys $ports] ne [list $expected]} {
            lappend problems "chain $index on [join [lmap {port count} $ports {format "%s (%d)" [expr {$port eq "" ? "no port" : $port}] $count}] { and }], target $expected"
        }
        dict incr on_clock [join [dict keys $ports] +]
    }
    item "chain domain" [expr {![llength $problems] && [dict size $chains] == $chain_count}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 3] ", "] : "chains by clock: $on_clock"}]
}

# ----------------------------------------------------------------------------
# Chain files
# ----------------------------------------------------------------------------

# Chain files, when given, must describe the chains as traced. They are in
# the format of the stitching step, "chainN clock length" in scan_chains.txt
# and "chainN flop" from scan_in[N] on in scan_order.txt.
proc chain_file_lines {path} {
    set handle [open $path]
    set lines {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^chain(\d+)\s+(\S+)(?:\s+(\d+))?\s*$} $line -> index first second]} {
            error "unparsed line in [file tail $path]: $line"
        }
        lappend lines [list $index $first $second]
    }
    close $handle
    if {![llength $lines]} {
        error "[file tail $path] lists no chain"
    }
    return $lines
}

set chains_path [input SCAN_CHAINS]
if {$chains_path ne ""} {
    group "chain file" {
        set listed   {}
        set problems {}
        foreach line [chain_file_lines $chains_path] {
            lassign $line index clock length
            if {$length eq "" || [dict exists $listed $index]} {
                error "chain$index listed twice or without a length in [file tail $chains_path]"
            }
            dict set listed $index [list $clock $length]
        }
        foreach index [lsort -integer [dict keys $listed]] {
            if {$index >= $chain_count} {
                lappend problems "chain$index listed, not built"
            }
        }
        for {set index 0} {$index < $chain_count} {incr index} {
            if {![dict exists $listed $index]} {
                lappend problems "chain$index not listed"
                continue
            }
            lassign [dict get $listed $index] clock length
            set traced [expr {[dict exists $chains $index] ? [llength [dict get $chains $index]] : 0}]
            if {$length != $traced} {
                lappend problems "chain$index $length flops listed, $traced traced"
            }
            if {$clock ne [lindex $chain_clocks $index]} {
                lappend problems "chain$index listed on $clock"
            }
        }
        set lengths [lmap index [lsort -integer [dict keys $listed]] {lindex [dict get $listed $index] 1}]
        item "chain file" [expr {![llength $problems]}] \
            [expr {[llength $problems] ? [join [lrange $problems 0 3] ", "] : "[file tail $chains_path] as traced, [dict size $listed] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"}]
    }
}

set order_path [input SCAN_ORDER]
if {$order_path ne ""} {
    group "chain order" {
        set listed {}
        foreach line [chain_file_lines $order_path] {
            dict lappend listed [lindex $line 0] [lindex $line 1]
        }
        set problems {}
        set flops 0
        for {set index 0} {$index < $chain_count} {incr index} {
            set traced [expr {[dict exists $chains $index] ? [lmap flop [dict get $chains $index] {clean [$flop getName]}] : {}}]
            set names  [expr {[dict exists $listed $index] ? [dict get $listed $index] : {}}]
            incr flops [llength $names]
            for {set position 0} {$position < max([llength $traced], [llength $names])} {incr position} {
                if {[lindex $traced $position] ne [lindex $names $position]} {
                    set found  [expr {$position < [llength $traced] ? [lindex $traced $position] : "the chain end"}]
                    set wanted [expr {$position < [llength $names] ? [lindex $names $position] : "the chain end"}]
                    lappend problems "chain$index flop $position is $found, listed $wanted"
                    break
                }
            }
        }
        foreach index [dict keys $listed] {
            if {$index >= $chain_count} {
                lappend problems "chain$index listed, not built"
            }
        }
        item "chain order" [expr {![llength $problems]}] \
            [expr {[llength $problems] ? [join [lrange $problems 0 2] ", "] : "[file tail $order_path] as traced, $flops flops each at its listed place"}]
    }
}

# ----------------------------------------------------------------------------
# Scan group of a change
# ----------------------------------------------------------------------------

# Flops added by a change are named by register (u_ctrl.tag_stall_count
# stands for every bit), and must follow one another in the chain that holds
# the host register.
proc register_of {name} {
    regsub {\$.*$} $name {} name
    regsub {\[\d+\]$} $name {} name
    return $name
}

set group_registers [input SCAN_GROUP]
if {$group_registers ne ""} {
    group "scan group" {
        set target [input SCAN_GROUP_FLOPS]
        set host   [input SCAN_GROUP_HOST]
        if {![string is integer -strict $target] || $host eq ""} {
            error "SCAN_GROUP needs SCAN_GROUP_FLOPS and SCAN_GROUP_HOST"
        }
        set members 0
        foreach inst [$block getInsts] {
            if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
                && [register_of [clean [$inst getName]]] in $group_registers} {
                incr members
            }
        }
        set places {}
        set host_chains {}
        dict for {index flops} $chains {
            set position 0
            foreach flop $flops {
                set register [register_of [clean [$flop getName]]]
                if {$register in $group_registers} {
                    dict lappend places $index $position
                }
                if {$register eq $host} {
                    dict set host_chains $index 1
                }
                incr position
            }
        }

        set problems {}
        if {$members != $target} {
            lappend problems "$members flops of [join $group_registers {, }], target $target"
        }
        if {[dict size $places] > 1} {
            lappend problems "split over chains [join [dict keys $places] {, }]"
        }
        if {[dict size $host_chains] != 1} {
            lappend problems "$host in [dict size $host_chains] chains"
        }
        set detail ""
        if {[dict size $places] == 1} {
            lassign [dict keys $places] index
            set positions [dict get $places $index]
            set first [lindex $positions 0]
            set last  [lindex $positions end]
            if {$last - $first + 1 != [llength $positions]} {
                lappend problems "chain$index holds them apart, [llength $positions] flops between places $first and $last"
            }
            if {[llength $positions] != $members} {
                lappend problems "[expr {$members - [llength $positions]}] flops of the group in no chain"
            }
            if {[dict size $host_chains] == 1 && [lindex [dict keys $host_chains] 0] != $index} {
                lappend problems "chain$index holds them, $host is in chain[lindex [dict keys $host_chains] 0]"
            }
            set detail "[llength $positions] flops at places $first to $last of chain$index, beside $host"
        }
        item "scan group" [expr {![llength $problems] && $members > 0}] \
            [expr {[llength $problems] ? [join $problems ", "] : $detail}]
    }
}

group "scan coverage" {
    set scan_flops 0
    set unchained  {}
    set plain      {}
    set kept       {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name   [clean [$inst getName]]
        if {[string match SDF* $master]} {
            incr scan_flops
            if {![dict exists $chained $inst]} {
                lappend unchained $name
            }
        } elseif {[regexp {^(ASYNC_)?DFF} $master]} {
            if {[regexp {^u_(core|ctl)_reset\.stage\[[123]\]} $name]} {
                lappend kept $inst
            } else {
                lappend plain $name
            }
        }
    }

    set problems {}
    if {[llength $unchained]} {
        lappend problems "[llength $unchained] scan flops in no chain ([join [lrange $unchained 0 2] {, }])"
    }
    if {[llength $plain]} {
        lappend problems "[llength $plain] plain flops outside the synchronizers ([join [lrange $plain 0 2] {, }])"
    }
    if {[llength $kept] != 6} {
        lappend problems "[llength $kept] plain synchronizer stages, target 6"
    }
    foreach inst $kept {
        if {[llength [scan_stops [output_net $inst]]]} {
            lappend problems "[clean [$inst getName]] feeds a chain"
        }
    }
    item "scan coverage" [expr {![llength $problems] && $scan_flops > 0}] \
        [expr {[llength $problems] ? [join $problems ", "] : "$scan_flops scan flops each in one chain, [llength $kept] synchronizer stages plain and unchained"}]
}

group "scan enable" {
    set enable_nets {}
    set pending [list [[$block findBTerm scan_en] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $enable_nets $net]} {
            continue
        }
        dict set enable_nets $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend pending [output_net $inst]
            }
        }
    }

    set pins  {}
    set wrong {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName] kind]} {
            continue
        }
        dict incr pins $kind
        if {![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
            lappend wrong [clean [$inst getName]]
        }
    }
    item "scan enable" [expr {![llength $wrong] && [dict exists $pins SDF] && [dict exists $pins ICG]}] \
        [expr {[llength $wrong] ? "[llength $wrong] SE pins off scan_en ([join [lrange $wrong 0 2] {, }])" : "[dict get $pins SDF] flop and [dict get $pins ICG] clock gate SE pins on scan_en"}]
}

finish
