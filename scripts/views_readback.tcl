# ============================================================================
# views_readback.tcl : hand-off views read back as an integrator
# ============================================================================

set views  $::env(READBACK_VIEWS)
set output $::env(READBACK_DIR)
set step   $::env(STEP)

# Ports compared between each model and the block, by interface
set compared {
    stream   core_clk {st_valid[0] st_last[15] st_col[511] st_row[0] st_value[128]}
                      {st_ready[0] st_ready[15]}
    vector   core_clk {vreq_ready vrsp_valid[1] vrsp_tag[0] vrsp_value[31]}
                      {vreq_valid vreq_tag[6] vreq_col[0] vrsp_ready[0]}
    product  core_clk {prod_ready[0] prod_ready[3]}
                      {prod_valid[0] prod_row[95] prod_value[8] prod_value[127]}
    axi      ctl_clk  {s_axi_awvalid s_axi_awaddr[2] s_axi_wvalid s_axi_wdata[0] s_axi_arvalid
                       s_axi_araddr[11] s_axi_rready s_axi_bready}
                      {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[1] s_axi_arready
                       s_axi_rvalid s_axi_rdata[0] s_axi_rdata[31]}
    scan     core_clk {scan_en scan_in[0]} {scan_out[0]}
    scan_ctl ctl_clk  {scan_in[15]} {scan_out[15]}
}
set periods {core_clk 909 ctl_clk 1818}

# Every output of each interface, for the spread of clock-to-output
set interface_outputs [list \
    stream   core_clk {st_ready*} \
    vector   core_clk {vreq_valid vreq_tag* vreq_col* vrsp_ready*} \
    product  core_clk {prod_valid* prod_row* prod_value*} \
    axi      ctl_clk  {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
                       s_axi_rvalid s_axi_rdata* s_axi_rresp*} \
    scan     core_clk [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { string cat scan_out\[ $bit \] }] \
    scan_ctl ctl_clk  {scan_out[15]}]

# The model meets the block within this many ps, or this share of the
# value, whichever is larger
set tolerance_ps    3.0
set tolerance_share 0.01

proc result {channel view item figure verdict} {
    puts $channel [format "%-5s %-7s %-34s %s" $verdict $view $item $figure]
}

proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

# ----------------------------------------------------------------------------
# Port timing under plain constraints
# ----------------------------------------------------------------------------

# Both sessions get the same constraints: ideal launch at the port, the
# port clocks propagated, no uncertainty and no derate. The model carries
# neither, so setup is the period less the slack, and hold the negated
# hold slack.
proc plain_constraints {file} {
    global compared periods interface_outputs
    set channel [open $file w]
    dict for {clock period} $periods {
        puts $channel "create_clock -name $clock -period $period \[get_ports $clock\]"
    }
    puts $channel "set_propagated_clock \[all_clocks\]"
    foreach {interface clock patterns} $interface_outputs {
        set load [expr {$interface eq "vector" ? 8 : 4}]
        foreach pattern $patterns {
            puts $channel "set_output_delay 0 -clock $clock \[get_ports {$pattern}\]"
            puts $channel "set_load $load \[get_ports {$pattern}\]"
        }
    }
    foreach {interface clock inputs outputs} $compared {
        set load [expr {$interface eq "vector" ? 8 : 4}]
        foreach port $inputs {
            puts $channel "set_input_delay 0 -clock $clock \[get_ports {$port}\]"
        }
        foreach port $outputs {
            puts $channel "set_output_delay 0 -clock $clock \[get_ports {$port}\]"
            puts $channel "set_load $load \[get_ports {$port}\]"
        }
    }
    close $channel
}

# The worst path's slack or arrival in ps, or none. The path is read at
# once, because the next search frees it.
proc worst_path {figure scene side args} {
    set options [list -path_delay $side {*}$args]
    if {$scene ne ""} {
        lappend options -scenes $scene
    }
    set path [lindex [find_timing_paths {*}$options] 0]
    if {$path eq ""} {
        return none
    }
    return [ps [$path $figure]]
}

proc port_timing {channel scene} {
    global compared periods
    foreach {interface clock inputs outputs} $compared {
        set period [dict get $periods $clock]
        foreach port $inputs {
            set from [get_ports $port]
            set setup [worst_path slack $scene max -from $from -to [get_clocks $clock]]
            set hold  [worst_path slack $scene min -from $from -to [get_clocks $clock]]
            puts $channel [list TIMING $interface $port $clock setup \
                               [expr {$setup eq "none" ? "none" : [format %.2f [expr {$period - $setup}]]}]]
            puts $channel [list TIMING $interface $port $clock hold \
                               [expr {$hold eq "none" ? "none" : [format %.2f [expr {-$hold}]]}]]
        }
        foreach port $outputs {
            set to [get_ports $port]
            set late  [worst_path data_arrival_time $scene max -from [get_clocks $clock] -to $to]
            set early [worst_path data_arrival_time $scene min -from [get_clocks $clock] -to $to]
            puts $channel [list TIMING $interface $port $clock output_max $late]
            puts $channel [list TIMING $interface $port $clock output_min $early]
        }
    }
}

# Late and early clock-to-output of every output with a path
proc output_spread {channel scene} {
    global interface_outputs
    foreach {interface clock patterns} $interface_outputs {
        foreach port [get_ports $patterns] {
            set late  [worst_path data_arrival_time $scene max -from [get_clocks $clock] -to $port]
            set early [worst_path data_arrival_time $scene min -from [get_clocks $clock] -to $port]
            if {$late eq "none" || $early eq "none"} continue
            puts $channel [list SPREAD $interface [get_full_name $port] $late $early]
        }
    }
}

# Ports name their net
proc net_of {object} {
    if {[catch {get_nets -quiet -of_objects $object} net]} {
        set net [get_nets -quiet [get_full_name $object]]
    }
    return $net
}

# A scan flop's SI pin forward, or a flop's output backward, through at
# most depth buffers and inverters
proc scan_reach {object direction depth} {
    set net [net_of $object]
    if {![llength $net]} { return 0 }
    set far [expr {$direction eq "output" ? "input" : "output"}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $far"] {
        set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {$direction eq "output" && [get_property $pin lib_pin_name] eq "SI"} { return 1 }
        if {$direction eq "input" && [string match SDF* [get_name $cell]]} { return 1 }
        if {$depth > 0 && ([$cell is_buffer] || [$cell is_inverter])} {
            foreach next [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == $direction"] {
                if {[scan_reach $next $direction [expr {$depth - 1}]]} { return 1 }
            }
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Abstract against the final database
# ----------------------------------------------------------------------------

proc pin_edge {box width height} {
    lassign $box xmin ymin xmax ymax
    set edges {}
    if {$ymin == 0}       { lappend edges bottom }
    if {$ymax == $height} { lappend edges top }
    if {$xmin == 0}       { lappend edges left }
    if {$xmax == $width}  { lappend edges right }
    return [expr {[llength $edges] ? [join $edges +] : "inside"}]
}

if {$step eq "lef"} {
    source $::env(VIEW_VARS)
    set channel [open $output/lef.txt w]

    read_db $::env(RESULTS)/6_final.odb
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set origin_x [$die xMin]
    set origin_y [$die yMin]
    set width  [expr {[$die xMax] - $origin_x}]
    set height [expr {[$die yMax] - $origin_y}]

    read_lef -library $views/sge.lef
    set master [[ord::get_db] findMaster sge]
    if {$master eq "NULL"} {
        result $channel lef "macro sge" "not in the abstract" FAIL
        close $channel
        exit
    }

    # Size
    set size "[$master getWidth] x [$master getHeight] against $width x $height dbu"
    result $channel lef size $size \
        [expr {[$master getWidth] == $width && [$master getHeight] == $height ? "PASS" : "FAIL"}]

    # Signal pins: name, direction, layer, rectangle and edge
    set checked 0
    set differing {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr checked
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            lappend differing "$name missing"
            continue
        }
        if {[$mterm getIoType] ne [$bterm getIoType]} {
            lappend differing "$name direction [$mterm getIoType] against [$bterm getIoType]"
        }
        set placed {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set rect [list [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
                              [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
                lappend placed [list [[$box getTechLayer] getName] [pin_edge $rect $width $height] {*}$rect]
            }
        }
        set abstract {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend abstract [list [[$box getTechLayer] getName] [pin_edge $rect $width $height] {*}$rect]
            }
        }
        if {[lsort $placed] ne [lsort $abstract]} {
            lappend differing "$name abstract {[lsort $abstract]} database {[lsort $placed]}"
        }
    }
    set extra 0
    foreach mterm [$master getMTerms] {
        if {[$block findBTerm [$mterm getName]] eq "NULL"} {
            lappend differing "[$mterm getName] not in the database"
            incr extra
        }
    }
    result $channel lef "signal pins" "$checked compared, [llength $differing] differ" \
        [expr {[llength $differing] ? "FAIL" : "PASS"}]
    foreach line [lrange $differing 0 19] {
        puts $channel "      $line"
    }

    # Supply pins: every rectangle on a strap of its own net
    foreach net {VDD VSS} {
        set mterm [$master findMTerm $net]
        if {$mterm eq "NULL"} {
            result $channel lef "supply pin $net" "not in the abstract" FAIL
            continue
        }
        set straps {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                lappend straps [list [[$box getTechLayer] getName] \
                                    [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
                                    [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
            }
        }
        set shapes 0
        set stray 0
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr shapes
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} { lappend layers $layer }
                set found 0
                foreach strap $straps {
                    lassign $strap strap_layer xmin ymin xmax ymax
                    if {$strap_layer eq $layer && [$box xMin] >= $xmin && [$box yMin] >= $ymin
                        && [$box xMax] <= $xmax && [$box yMax] <= $ymax} {
                        set found 1
                        break
                    }
                }
                if {!$found} { incr stray }
            }
        }
        result $channel lef "supply pin $net" "$shapes shapes on [join $layers ,], $stray off its straps" \
            [expr {$shapes && !$stray ? "PASS" : "FAIL"}]
    }

    # Blockages on every routing layer that the block uses
    set used {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} { dict set used [[$box getTechLayer] getName] 1 }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
                set layer [$decoder getLayer]
                if {$layer ne "NULL"} { dict set used [$layer getName] 1 }
            }
        }
    }
    set blocked {}
    foreach box [$master getObstructions] {
        dict set blocked [[$box getTechLayer] getName] 1
    }
    set open {}
    foreach layer [dict keys $used] {
        if {![dict exists $blocked $layer]} { lappend open $layer }
    }
    result $channel lef blockages "used [lsort [dict keys $used]], open [lsort $open]" \
        [expr {[llength $open] ? "FAIL" : "PASS"}]
    close $channel

    # What the layout must hold, for the GDS read-back
    set layout [open $output/layout.txt w]
    puts $layout [list die [expr {$width / 1000.0}] [expr {$height / 1000.0}]]
    set counts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        dict incr counts instances
        if {[$master isBlock]} {
            lassign [$inst getOrigin] x y
            puts $layout [list macro [$master getName] [expr {($x - $origin_x) / 1000.0}] \
                              [expr {($y - $origin_y) / 1000.0}] [$inst getOrient]]
        }
    }
    puts $layout [list instances [dict get $counts instances]]
    close $layout
    exit
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and mode constraints on the block
# ----------------------------------------------------------------------------

# One mode a session, because scenes of several modes in one session
# gave one mode's slack for another's.
if {$step eq "block"} {
    source $::env(VIEW_VARS)
    set corner $::env(READBACK_CORNER)
    set mode   $::env(READBACK_MODE)
    set channel [open $output/block_${corner}_$mode.txt w]
    fconfigure $channel -buffering line

    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $library
    }
    read_verilog $views/sge.v
    link_design -no_black_boxes sge
    read_spef $views/sge.spef

    # Mode constraints with their reference pins
    if {$mode ne "plain"} {
        set sdc $views/sge_$mode.sdc
        set unknown {}
        set references {}
        set handle [open $sdc]
        foreach {match pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} [read $handle]] {
            if {$pin in $references} continue
            lappend references $pin
            if {![llength [get_pins -quiet $pin]]} { lappend unknown $pin }
        }
        close $handle
        if {[catch {read_sdc $sdc} message]} {
            result $channel sdc "$mode read at $corner" $message FAIL
            exit
        }
        result $channel sdc "$mode at $corner" \
            "[llength $references] reference pins, [llength $unknown] unknown" \
            [expr {[llength $unknown] ? "FAIL" : "PASS"}]
        foreach line [lrange $unknown 0 4] { puts $channel "      $line" }
        puts $channel [format "INFO  %-7s %-34s setup %s ps, hold %s ps" sdc "$mode at $corner slack" \
                           [worst_path slack "" max] [worst_path slack "" min]]
        exit
    }

    result $channel netlist "link at $corner" "[llength [get_cells *]] cells" PASS
    set ports [open $output/ports.txt w]
    foreach port [get_ports *] {
        puts $ports [list [get_full_name $port] [get_property $port direction]]
    }
    close $ports

    # Scan chains: each scan input reaches a scan flop, each scan output
    # leaves one
    set scan_flops [llength [get_cells -quiet -filter "ref_name =~ SDF*" *]]
    set broken {}
    foreach port [get_ports {scan_in[*]}] {
        if {![scan_reach $port output 4]} { lappend broken [get_full_name $port] }
    }
    foreach port [get_ports {scan_out[*]}] {
        if {![scan_reach $port input 4]} { lappend broken [get_full_name $port] }
    }
    result $channel netlist "scan chains" \
        "$scan_flops scan flops, [llength [get_ports {scan_in[*]}]] chains, unconnected: [llength $broken] $broken" \
        [expr {$scan_flops && ![llength $broken] ? "PASS" : "FAIL"}]

    # Every driver with a load is annotated
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set missing {}
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name] || [string match "*:" $name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {![llength $pin]} continue
        set net [net_of $pin]
        if {![llength $net]} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                          [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} { lappend missing $name }
    }
    result $channel spef "annotation at $corner" "[llength $missing] loaded drivers unannotated" \
        [expr {[llength $missing] ? "FAIL" : "PASS"}]

    plain_constraints $output/plain.sdc
    read_sdc $output/plain.sdc
    port_timing $channel ""
    output_spread $channel ""
    close $channel
    exit
}

# ----------------------------------------------------------------------------
# Timing model in a top of its own
# ----------------------------------------------------------------------------

if {$step eq "model"} {
    set corner $::env(READBACK_CORNER)
    set channel [open $output/model_$corner.txt w]

    read_liberty $views/sge_$corner.lib
    set cell [get_lib_cells -quiet sge_$corner/sge]
    if {![llength $cell]} {
        result $channel liberty "cell sge_$corner/sge" "not in the model" FAIL
        close $channel
        exit
    }

    # The top declares the netlist's ports and hands them to the model
    set netlist [open $views/sge.v]
    set declarations {}
    set names {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        } elseif {[llength $declarations]} {
            break
        }
    }
    close $netlist
    set top [open $output/sge_top_$corner.v w]
    puts $top "module sge_top ([join $names {, }]);"
    puts $top [join $declarations \n]
    puts $top "  sge u_sge ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $top "endmodule"
    close $top

    read_verilog $output/sge_top_$corner.v
    link_design -no_black_boxes sge_top

    # Pins of the model against the netlist's ports
    set ports [open $output/ports.txt]
    set expected [lsort [split [string trim [read $ports]] \n]]
    close $ports
    set modelled {}
    foreach pin [get_lib_pins sge_$corner/sge/*] {
        if {[$pin is_bus]} continue
        lappend modelled [list [get_name $pin] [get_property $pin direction]]
    }
    set modelled [lsort $modelled]
    set absent {}
    foreach port $expected {
        if {$port ni $modelled} { lappend absent $port }
    }
    # The model keeps the supply pins of the database, as plain inputs
    set extra {}
    set supplies {}
    foreach pin $modelled {
        if {$pin in $expected} continue
        if {[lindex $pin 0] in {VDD VSS}} {
            lappend supplies [lindex $pin 0]
        } else {
            lappend extra $pin
        }
    }
    result $channel liberty "pins at $corner" \
        "[llength $modelled] pins, [llength $absent] ports absent, [llength $extra] extra, supplies $supplies" \
        [expr {[llength $absent] || [llength $extra] ? "FAIL" : "PASS"}]
    foreach line [lrange [concat $absent $extra] 0 9] { puts $channel "      $line" }

    plain_constraints $output/plain.sdc
    read_sdc $output/plain.sdc
    port_timing $channel ""
    output_spread $channel ""
    close $channel
    exit
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Arcs of each model pin, by type, from the Liberty text
proc model_arcs {file} {
    set handle [open $file]
    set arcs {}
    set pin ""
    set type ""
    set related -
    set conditions {}
    while {[gets $handle line] >= 0} {
        set opens_pin    [regexp {^\s*pin\("?([^")]+)"?\)} $line -> next_pin]
        set opens_timing [regexp {^\s*timing\(\)} $line]
        if {($opens_pin || $opens_timing) && $type ne ""} {
            dict lappend arcs $pin "$type/$related"
            set type ""
            set related -
        }
        if {$opens_pin} { set pin $next_pin }
        regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related
        regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
        foreach key {nom_process nom_voltage nom_temperature} {
            if {[regexp "^\\s*$key\\s*:\\s*(\[-0-9.\]+)" $line -> value]} { dict set conditions $key $value }
        }
    }
    if {$type ne ""} { dict lappend arcs $pin "$type/$related" }
    close $handle
    return [list [dict map {pin types} $arcs { lsort $types }] $conditions]
}

proc library_conditions {file} {
    set handle [open $file rb]
    if {[string match *.gz $file]} {
        zlib push gunzip $handle
    }
    set text [read $handle 20000]
    close $handle
    set conditions {}
    foreach key {nom_process nom_voltage nom_temperature} {
        if {[regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> value]} { dict set conditions $key $value }
    }
    return $conditions
}

if {$step eq "summary"} {
    source $::env(VIEW_VARS)
    set lines {}
    set failures 0

    set files {lef.txt gds.txt}
    foreach corner {slow fast} {
        foreach mode {plain func scan_shift} { lappend files block_${corner}_$mode.txt }
        lappend files model_$corner.txt
    }
    foreach file $files {
        if {![file exists $output/$file]} {
            lappend lines [format "%-5s %-7s %-34s %s" FAIL readback $file "not written"]
            incr failures
            continue
        }
        set handle [open $output/$file]
        foreach line [split [string trimright [read $handle]] \n] {
            if {[string match "TIMING *" $line] || [string match "SPREAD *" $line]} continue
            lappend lines $line
            if {[string match "FAIL *" $line]} { incr failures }
        }
        close $handle
    }

    # Models against each other and against their corner's cells
    set structure {}
    foreach corner {slow fast} {
        lassign [model_arcs $views/sge_$corner.lib] arcs conditions
        dict set structure $corner $arcs
        set cells [library_conditions [lindex $::env([string toupper $corner]_LIB_FILES) 0]]
        set same 1
        foreach key {nom_process nom_voltage nom_temperature} {
            if {![dict exists $conditions $key] || ![dict exists $cells $key]
                || [dict get $conditions $key] != [dict get $cells $key]} {
                set same 0
            }
        }
        lappend lines [format "%-5s %-7s %-34s %s" [expr {$same ? "PASS" : "FAIL"}] liberty \
                           "conditions at $corner" "model {$conditions} cells {$cells}"]
        if {!$same} { incr failures }
    }
    set slow_arcs [dict get $structure slow]
    set fast_arcs [dict get $structure fast]
    set differing {}
    foreach pin [lsort -unique [concat [dict keys $slow_arcs] [dict keys $fast_arcs]]] {
        set slow [expr {[dict exists $slow_arcs $pin] ? [dict get $slow_arcs $pin] : {}}]
        set fast [expr {[dict exists $fast_arcs $pin] ? [dict get $fast_arcs $pin] : {}}]
        if {$slow ne $fast} { lappend differing $pin }
    }
    set counts {}
    dict for {pin types} $slow_arcs {
        foreach type $types { dict incr counts [lindex [split $type /] 0] }
    }
    lappend lines [format "%-5s %-7s %-34s %s" [expr {[llength $differing] ? "FAIL" : "PASS"}] liberty \
                       "arcs slow against fast" "[dict size $slow_arcs] pins with arcs ($counts), [llength $differing] differ [lrange $differing 0 4]"]
    if {[llength $differing]} { incr failures }

    # Port timing, model against block
    set table {}
    set worst {}
    foreach corner {slow fast} {
        foreach {source file} [list block block_${corner}_plain.txt model model_$corner.txt] {
            set handle [open $output/$file]
            foreach line [split [read $handle] \n] {
                if {[lindex $line 0] ne "TIMING"} continue
                lassign $line - interface port clock kind value
                dict set table [list $corner $interface $port $kind] $source $value
            }
            close $handle
        }
    }
    set rows {}
    dict for {key values} $table {
        lassign $key corner interface port kind
        set block [expr {[dict exists $values block] ? [dict get $values block] : "none"}]
        set model [expr {[dict exists $values model] ? [dict get $values model] : "none"}]
        if {$block eq "none" || $model eq "none"} {
            set verdict [expr {$block eq $model ? "NOTE" : "FAIL"}]
            set difference "-"
        } else {
            set difference [format %.2f [expr {$model - $block}]]
            set allowed [expr {max($tolerance_ps, $tolerance_share * abs($block))}]
            set verdict [expr {abs($difference) <= $allowed ? "PASS" : "FAIL"}]
            # The model writer gives clock-to-output one delay, the late one,
            # so the early output time is shown and not judged.
            if {$kind eq "output_min"} { set verdict NOTE }
            set magnitude [expr {abs($difference)}]
            if {$kind ne "output_min" && (![dict exists $worst $corner] || $magnitude > [dict get $worst $corner])} {
                dict set worst $corner $magnitude
            }
        }
        if {$verdict eq "FAIL"} { incr failures }
        lappend rows [format "%-5s %-5s %-9s %-18s %-11s %10s %10s %8s" \
                          $verdict $corner $interface $port $kind $block $model $difference]
    }

    # Early clock-to-output of every output against the model's one delay
    set spread_rows {}
    set earliest {}
    foreach corner {slow fast} {
        set ports {}
        foreach {source file} [list block block_${corner}_plain.txt model model_$corner.txt] {
            set handle [open $output/$file]
            foreach line [split [read $handle] \n] {
                if {[lindex $line 0] ne "SPREAD"} continue
                lassign $line - interface port late early
                dict set ports $interface $port $source [list $late $early]
            }
            close $handle
        }
        dict for {interface members} $ports {
            set count 0
            set widest 0.0
            set ahead 0.0
            set ahead_port -
            set block_early {}
            set model_late {}
            dict for {port values} $members {
                if {![dict exists $values block] || ![dict exists $values model]} {
                    lappend lines [format "%-5s %-7s %-34s %s" FAIL spread "$corner $port" "not timed in both views"]
                    incr failures
                    continue
                }
                incr count
                lassign [dict get $values block] late early
                set model [lindex [dict get $values model] 0]
                lappend block_early $early
                lappend model_late $model
                set widest [expr {max($widest, $late - $early)}]
                if {$model - $early > $ahead} {
                    set ahead [expr {$model - $early}]
                    set ahead_port $port
                }
            }
            if {!$count} continue
            lappend spread_rows [format "%-5s %-9s %6d %10.2f %10.2f %10.2f %10.2f  %s" $corner $interface $count \
                                     [tcl::mathfunc::min {*}$block_early] [tcl::mathfunc::min {*}$model_late] \
                                     $widest $ahead $ahead_port]
            if {![dict exists $earliest $corner] || $ahead > [lindex [dict get $earliest $corner] 0]} {
                dict set earliest $corner [list $ahead $interface]
            }
        }
    }

    set text [open $::env(READBACK_VIEWS)/readback.txt w]
    puts $text "Read-back of the hand-off views in $views"
    puts $text ""
    puts $text [join $lines \n]
    puts $text ""
    puts $text "Port timing, model against block (ps; setup and hold as required at the port,"
    puts $text "output as the clock-to-output time; tolerance $tolerance_ps ps or [expr {$tolerance_share * 100}]%)"
    puts $text ""
    puts $text [format "%-5s %-5s %-9s %-18s %-11s %10s %10s %8s" "" corner interface port kind block model model-block]
    puts $text [join $rows \n]
    puts $text ""
    puts $text "Early clock-to-output of every output with a path (ps). The model carries one"
    puts $text "delay, the late one, so 'ahead' is the most by which the block can drive an"
    puts $text "output before the model's time; shown, not judged."
    puts $text ""
    puts $text [format "%-5s %-9s %6s %10s %10s %10s %10s  %s" corner interface ports "block min" "model min" \
                    "spread" "ahead" "at port"]
    puts $text [join $spread_rows \n]
    puts $text ""
    puts $text "Failures: $failures"
    close $text

    # Short summary for the run records
    set judged [llength [lsearch -all -not -glob $rows "NOTE *"]]
    set passed [llength [lsearch -all -glob $rows "PASS *"]]
    set summary [open $::env(READBACK_VIEWS)/readback_summary.rst w]
    puts $summary "The hand-off views were read back by \"make views-readback\". The table"
    puts $summary "gives the checks and their results."
    puts $summary ""
    puts $summary "=============================  ========================================================="
    puts $summary "Check                          Result"
    puts $summary "=============================  ========================================================="
    foreach line $lines {
        if {![regexp {^(PASS|FAIL)\s+(\S+)\s+(.{34})\s*(.*)$} $line -> verdict view item figure]} continue
        puts $summary [format "%-29s  %s" [string range "$view [string trim $item]" 0 28] \
                           [string range "$verdict, $figure" 0 56]]
    }
    set spread [join [lmap {corner value} $worst { format "%s %.2f ps" $corner $value }] ", "]
    puts $summary [format "%-29s  %s" "port timing" "$passed of $judged within tolerance, worst $spread"]
    foreach corner {slow fast} {
        if {![dict exists $earliest $corner]} continue
        lassign [dict get $earliest $corner] ahead interface
        puts $summary [format "%-29s  %s" "early clock-to-output $corner" \
                           [format "NOTE, up to %.2f ps before the model (%s)" $ahead $interface]]
    }
    puts $summary "=============================  ========================================================="
    close $summary

    puts "views-readback: $failures failures, see $::env(READBACK_VIEWS)/readback.txt"
    exit [expr {$failures ? 1 : 0}]
}

puts stderr "views_readback: unknown step $step"
exit 2
