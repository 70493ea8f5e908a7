# ============================================================================
# eco_no_change.tcl : the untouched base in the ECO's routing session
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_SCRIPTS)/eco_lib.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
read_sdc $::env(ECO_BASE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set ::block [ord::get_db_block]
set ::db    [ord::get_db]
set report  $::env(REPORTS_DIR)/eco_no_change.txt
file delete $report

proc eco_no_change_note {text} {
    utl::report "ECO no-change $text"
    set handle [open $::env(REPORTS_DIR)/eco_no_change.txt a]
    puts $handle $text
    close $handle
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

eco_write_routing_settings $::env(RESULTS_DIR)/eco_base_routing.txt
source $::env(PRE_GLOBAL_ROUTE_TCL)
set problems [eco_compare_routing_settings $::env(RESULTS_DIR)/eco_base_routing.txt]
foreach problem $problems {
    eco_no_change_note "settings: $problem"
}
eco_no_change_note "settings: [llength $problems] differences from the routing stage's, $::eco_settings_summary"

# ----------------------------------------------------------------------------
# Global route of the untouched block against the routing stage's guides
# ----------------------------------------------------------------------------

# Layers on which a net's guides run over more than one routing cell, for
# each net of a guide file. A guide of a single cell is a via stack or a
# pin's access, and does not count.
proc guide_layers {file} {
    set layers [dict create]
    set handle [open $file]
    set net ""
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {$line eq "(" || $line eq ""} {
            continue
        }
        if {$line eq ")"} {
            set net ""
        } elseif {$net eq ""} {
            set net [string map {\\ {}} $line]
            dict set layers $net {}
        } else {
            lassign $line x0 y0 x1 y1 layer
            set dx [expr {$x1 - $x0}]
            set dy [expr {$y1 - $y0}]
            if {max($dx, $dy) > 1.5 * min($dx, $dy)} {
                dict set layers $net [lsort -unique [concat [dict get $layers $net] $layer]]
            }
        }
    }
    close $handle
    return $layers
}

# The global router leaves nets with wires alone, so in this session every
# net loses its wires and guides and is routed from scratch with the
# session's settings. Nothing is written back to the database.
foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}
global_route -verbose
write_guides $::env(RESULTS_DIR)/eco_no_change.guide
set base_guides [guide_layers $::env(ECO_BASE)/route.guide]
set here_guides [guide_layers $::env(RESULTS_DIR)/eco_no_change.guide]

set clock_low  [[[$::db getTech] findRoutingLayer [$::block getMinLayerForClock]] getName]
set clock_high [[[$::db getTech] findRoutingLayer [$::block getMaxLayerForClock]] getName]
set counts [dict create trunk 0 trunk_off 0 base_off 0 leaf 0 differ 0 missing 0]
foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set name [eco_plain [$net getName]]
    if {![dict exists $here_guides $name] || ![dict exists $base_guides $name]} {
        dict incr counts missing
        continue
    }
    set here [dict get $here_guides $name]
    set base [dict get $base_guides $name]
    if {[eco_trunk_net $net]} {
        dict incr counts trunk
        foreach {layers key} [list $here trunk_off $base base_off] {
            if {[llength [lsearch -all -inline -not -regexp $layers "^($clock_low|$clock_high)\$"]]} {
                dict incr counts $key
            }
        }
    } else {
        dict incr counts leaf
    }
    if {$here ne $base} {
        dict incr counts differ
    }
}
eco_no_change_note [format "guides: %d trunk clock nets, %d of them with guides along layers other than %s and %s (the routing stage's guides: %d); %d leaf clock nets; %d clock nets whose guide layers differ from the routing stage's, %d without guides in one of the two" \
    [dict get $counts trunk] [dict get $counts trunk_off] $clock_low $clock_high [dict get $counts base_off] \
    [dict get $counts leaf] [dict get $counts differ] [dict get $counts missing]]

# ----------------------------------------------------------------------------
# Router's check of the untouched wires
# ----------------------------------------------------------------------------

# The checker runs in sessions of its own, in strips, as the ECO's check
# does (eco_route.tcl)
set die    [$::block getDieArea]
set strips $::env(ECO_NO_CHANGE_STRIPS)
set step   [expr {([$die yMax] - [$die yMin] + $strips - 1) / $strips}]
set markers [dict create]
for {set strip 0} {$strip < $strips} {incr strip} {
    set low  [expr {max([$die yMin], [$die yMin] + $strip * $step - 2000)}]
    set high [expr {min([$die yMax], [$die yMin] + ($strip + 1) * $step + 2000)}]
    set part $::env(REPORTS_DIR)/eco_no_change_$strip.rpt
    file delete $part
    set ::env(ECO_CHECK_DB)      $::env(ECO_BASE)/6_final.odb
    set ::env(ECO_CHECK_BOX)     [list [$die xMin] $low [$die xMax] $high]
    set ::env(ECO_CHECK_REPORT)  $part
    set ::env(ECO_CHECK_THREADS) $::env(NUM_CORES)
    set output [exec $::env(OPENROAD_EXE) -no_init -no_splash -exit \
                    $::env(ECO_SCRIPTS)/eco_check.tcl 2>@ stderr]
    if {![regexp {ECO_CHECK markers (\d+)} $output -> count]} {
        error "ECO: the routing checker gave no count:\n$output"
    }
    if {$count && ![file exists $part]} {
        error "ECO: the routing checker counted $count markers and wrote no report"
    }
    if {[file exists $part]} {
        set handle [open $part]
        set text [read $handle]
        close $handle
        foreach marker [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
            dict set markers [string trim $marker] 1
        }
    }
    eco_no_change_note "check: strip $strip, $count markers"
}

# Markers by kind and layer, and those on clock nets
set kinds [dict create]
set on_clock 0
set on_trunk 0
foreach marker [dict keys $markers] {
    set kind  [string trim [lindex [split $marker "\n"] 0]]
    set layer "-"
    regexp {on Layer (\S+)} $marker -> layer
    dict incr kinds "$kind on $layer"
    set clock 0
    set trunk 0
    foreach {all name} [regexp -all -inline {net:(\S+)} $marker] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clock 1
            if {[eco_trunk_net $net]} {
                set trunk 1
            }
        }
    }
    incr on_clock $clock
    incr on_trunk $trunk
}
dict for {kind count} $kinds {
    eco_no_change_note "check: $count $kind"
}
eco_no_change_note "check: [dict size $markers] markers on the untouched block, $on_clock with a clock net among their sources, $on_trunk with a trunk net"
