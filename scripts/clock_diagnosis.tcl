# ============================================================================
# clock_diagnosis.tcl : clock tree structure, insertion and hold cells
# ============================================================================

source /opt/signoff/sdc.tcl

proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail_diagnosis {reason} {
    puts "error: $reason"
    puts "DIAGNOSIS FAIL"
    exit 1
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Clock arrival of a rising edge at a pin in ps, midway between early and
# late as in the flow's clock report, or nothing off the clock network
proc arrival {pin} {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        dict for {corner time} $corners {
            return [expr {$time * 1e12}]
        }
    }
    return ""
}

proc find_pin {inst pin} {
    set found [sta::find_pin "$inst/$pin"]
    if {$found eq "NULL" || $found eq ""} {
        fail_diagnosis "no pin $inst/$pin in the timing network"
    }
    return $found
}

proc mean {values} {
    if {![llength $values]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc low {values} {
    return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

proc high {values} {
    return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
}

proc number {value {digits 1}} {
    if {$value eq "" || $value eq "INF"} {
        return -
    }
    return [format "%.${digits}f" $value]
}

# Columns sized to their widest entry, numbers to the right
proc write_table {handle headings rows} {
    set widths {}
    foreach heading $headings {
        lappend widths [string length $heading]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set line {}
    set rule {}
    foreach heading $headings width $widths {
        lappend line [format "%-${width}s" $heading]
        lappend rule [string repeat - $width]
    }
    puts $handle [string trimright [join $line "  "]]
    puts $handle [join $rule "  "]
    foreach row $rows {
        set line {}
        foreach cell $row width $widths {
            if {[string is double -strict $cell] || $cell eq "-"} {
                lappend line [format "%${width}s" $cell]
            } else {
                lappend line [format "%-${width}s" $cell]
            }
        }
        puts $handle [string trimright [join $line "  "]]
    }
    puts $handle ""
}

proc open_table {name title} {
    set path [file join $::out_dir $name]
    set handle [open $path w]
    puts $handle $title
    puts $handle "$::design_note"
    puts $handle ""
    lappend ::written $path
    return $handle
}

set design_path    [input DIAG_DB ""]
set spef_path      [input DIAG_SPEF ""]
set sdc_path       [input DIAG_SDC constraints/sge.sdc]
set out_dir        [input DIAG_OUT build/diagnosis]
set corner         [string toupper [input DIAG_CORNER SS]]
set load_per_drive [input DIAG_LOAD_PER_DRIVE 1.0]
set macro_dir      [input MACRO_DIR build/macros]
set platform       [file join [input FLOW_HOME /opt/orfs/flow] platforms asap7]
set lib_dir        [file join $platform lib NLDM]

if {$corner ni {SS FF}} {
    fail_diagnosis "DIAG_CORNER '$corner' is neither SS nor FF"
}
foreach {what path} [list database $design_path SPEF $spef_path SDC $sdc_path] {
    if {$path eq "" || ![file isfile $path]} {
        fail_diagnosis "$what '$path' not found"
    }
}
if {[file extension $design_path] ne ".odb"} {
    fail_diagnosis "$design_path is no OpenROAD database"
}

# ----------------------------------------------------------------------------
# Design and corner views
# ----------------------------------------------------------------------------

suppress_message ORD 2011
suppress_message STA 1212

if {[catch {read_db $design_path} message]} {
    fail_diagnosis "cannot read $design_path: $message"
}
set block [ord::get_db_block]

if {[catch {
    foreach flavour {RVT LVT SLVT} {
        foreach group {AO OA SIMPLE} {
            read_liberty [file join $lib_dir asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz]
        }
        read_liberty [file join $lib_dir asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz]
        read_liberty [file join $lib_dir asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
    }
} message]} {
    fail_diagnosis "cannot read the $corner Liberty: $message"
}

set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
foreach name [dict keys $masters] {
    if {[[dict get $masters $name] isBlock]} {
        set lib [file join $macro_dir lib $name.lib]
        if {![file isfile $lib]} {
            fail_diagnosis "no Liberty view $lib for macro $name"
        }
        read_liberty $lib
    }
}

set missing {}
foreach name [dict keys $masters] {
    set type [[dict get $masters $name] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        continue
    }
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail_diagnosis "no Liberty view for [join [lrange $missing 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
if {[catch {read_sdc $sdc_path} message]} {
    fail_diagnosis "cannot read $sdc_path: $message"
}
if {[catch {read_spef $spef_path} message]} {
    fail_diagnosis "cannot read $spef_path: $message"
}
sta::with_output_to_variable annotation {
    report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail_diagnosis "no parasitic annotation report for $spef_path"
}

set scene [sta::cmd_scene]
sta::worst_slack_cmd max
set design_note "[file tail $design_path], $corner corner, SPEF [file tail $spef_path], propagated clocks"
puts "note: $design_note, $unannotated drivers without parasitics"

file mkdir $out_dir
set written {}
set suffix [string tolower $corner]

# ----------------------------------------------------------------------------
# Tree from the clock ports
# ----------------------------------------------------------------------------

# Buffers and inverters are followed from A to Y and clock gates from CLK
# to GCLK. Every other input on a clock net is a sink. A buffer or
# inverter with no output net is one of the tree builder's dummy loads.
proc is_buffer {master} {
    return [regexp {^(BUF|INV|CKINV|HB)} $master]
}

proc tree_role {name master output} {
    if {[string match ICG* $master]} {
        return [expr {[string match *u_icg $name] ? "root gate" : "fine gate"}]
    }
    if {$output eq "NULL"} {
        return "dummy load"
    }
    switch -glob -- $name {
        *delay*                 { return "delay buffer" }
        ctl_clk_balance_*       { return "balance buffer" }
        memory_clock_buffer_*   { return "memory buffer" }
        clkbuf_*                { return "tree buffer" }
    }
    return "other buffer"
}

set pending {}
foreach port {core_clk ctl_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail_diagnosis "no clock port $port in $design_path"
    }
    lappend pending [list [$bterm getNet] "" $port]
}
set tree        {}
set sinks       {}
set sinks_below {}
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net parent port
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[is_buffer $master] && $pin eq "A"} {
            set output [[$inst findITerm Y] getNet]
            set out_pin Y
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
            set out_pin GCLK
        } else {
            set kind [expr {[[$inst getMaster] isBlock] ? "memory" : "register"}]
            lappend sinks [list $name $pin $master $kind $parent $port]
            dict lappend sinks_below $parent $name
            continue
        }
        set role [tree_role $name $master $output]
        dict set tree $name [dict create master $master role $role parent $parent port $port \
            in_pin $pin out_pin $out_pin out_net $output children {}]
        if {$parent ne ""} {
            dict set tree $parent children [linsert [dict get $tree $parent children] end $name]
        }
        if {$output ne "NULL"} {
            lappend pending [list $output $name $port]
        }
    }
}

# Cells from the port down to a tree cell, itself included
proc ancestors {name} {
    set chain {}
    while {$name ne ""} {
        set chain [linsert $chain 0 $name]
        set name [dict get $::tree $name parent]
    }
    return $chain
}

proc gate_above {chain role} {
    foreach name [lreverse $chain] {
        if {[dict get $::tree $name role] eq $role} {
            return $name
        }
    }
    return ""
}

# Arrival at every sink and tree pin, once
set register_arrivals {}
set sink_rows {}
foreach sink $sinks {
    lassign $sink name pin master kind parent port
    set time [arrival [find_pin $name $pin]]
    if {$time eq ""} {
        fail_diagnosis "no clock arrival at [plain $name]/$pin"
    }
    set chain [expr {$parent eq "" ? {} : [ancestors $parent]}]
    lappend sink_rows [list $name $pin $master $kind $port $chain $time]
    if {$kind eq "register"} {
        dict lappend register_arrivals $port $time
    }
}
foreach name [dict keys $tree] {
    set in_time [arrival [find_pin $name [dict get $tree $name in_pin]]]
    set out_time ""
    if {[dict get $tree $name out_net] ne "NULL"} {
        set out_time [arrival [find_pin $name [dict get $tree $name out_pin]]]
    }
    dict set tree $name in_time $in_time
    dict set tree $name out_time $out_time
}

# The walk must find every register that the flow's clock report counts
set reference [::clock_arrival::latencies [::clock_arrival::macros]]
foreach port {core_clk ctl_clk} {
    set counted [expr {[dict exists $reference $port] ? [dict size [dict get $reference $port]] : 0}]
    set found [expr {[dict exists $register_arrivals $port] ? [llength [dict get $register_arrivals $port]] : 0}]
    if {$found == 0 || $found != $counted} {
        fail_diagnosis "$port: the walk found $found registers, the clock report counts $counted"
    }
}

set port_times {}
foreach port {core_clk ctl_clk} {
    dict set port_times $port [arrival [sta::find_pin $port]]
}

proc net_load {name} {
    set net [dict get $::tree $name out_net]
    if {$net eq "NULL"} {
        return [list 0 0.0]
    }
    set fanout [expr {[llength [$net getBTerms]] - 1}]
    foreach iterm [$net getITerms] {
        incr fanout
    }
    set pin [find_pin $name [dict get $::tree $name out_pin]]
    set load [expr {[[$pin net] capacitance $::scene max] * 1e15}]
    return [list $fanout $load]
}

# ----------------------------------------------------------------------------
# a. Insertion of the latest, earliest and mean register
# ----------------------------------------------------------------------------

proc stage_kind {role seen_root seen_fine} {
    switch -- $role {
        "root gate"    { return root }
        "fine gate"    { return fine }
        "delay buffer" { return delay }
    }
    if {$seen_fine} {
        return leaf
    }
    if {$seen_root} {
        return subtree
    }
    return trunk
}

set core_rows [lsearch -all -inline -exact -index 3 [lsearch -all -inline -exact -index 4 $sink_rows core_clk] register]
set core_mean [mean [lmap row $core_rows {lindex $row 6}]]
set by_time   [lsort -real -index 6 $core_rows]
set nearest   [lindex [lsort -real -index 0 [lmap row $core_rows {
    list [expr {abs([lindex $row 6] - $core_mean)}] $row
}]] 0 1]
set picks [list latest [lindex $by_time end] earliest [lindex $by_time 0] mean $nearest]

set handle [open_table insertion_$suffix.txt "Clock insertion of core_clk registers, stage by stage from the port"]
puts $handle [format "Registers %d, earliest %.1f ps, mean %.1f ps, latest %.1f ps, skew %.1f ps" \
    [llength $core_rows] [lindex $by_time 0 6] $core_mean [lindex $by_time end 6] \
    [expr {[lindex $by_time end 6] - [lindex $by_time 0 6]}]]
puts $handle "Arrivals are midway between early and late, as in the flow's clock report, and slews are late."
puts $handle "The wire from the port holds the SDC's driving cell as well. Memories are left out."
puts $handle ""

set split_rows {}
foreach {label row} $picks {
    lassign $row name pin master kind port chain time
    set parts [dict create port 0.0 trunk 0.0 delay 0.0 root 0.0 subtree 0.0 fine 0.0 leaf 0.0 wire 0.0]
    set port_time [dict get $port_times $port]
    set net [[$block findBTerm $port] getNet]
    set port_load [expr {[[sta::find_net [$net getName]] capacitance $scene max] * 1e15}]
    set rows [list [list $port port [llength [$net getITerms]] [number $port_load] - - - [number $port_time]]]
    set previous $port_time
    set seen_root 0
    set seen_fine 0
    foreach stage $chain {
        set cell [dict get $tree $stage]
        set role [dict get $cell role]
        set kind [stage_kind $role $seen_root $seen_fine]
        if {$role eq "root gate"} {
            set seen_root 1
        } elseif {$role eq "fine gate"} {
            set seen_fine 1
        }
        set in_time  [dict get $cell in_time]
        set out_time [dict get $cell out_time]
        lassign [net_load $stage] fanout load
        set slew [get_property [find_pin $stage [dict get $cell in_pin]] slew_max]
        set wire [expr {$in_time - $previous}]
        set delay [expr {$out_time - $in_time}]
        dict set parts [expr {$previous == $port_time ? "port" : "wire"}] \
            [expr {[dict get $parts [expr {$previous == $port_time ? "port" : "wire"}]] + $wire}]
        dict set parts $kind [expr {[dict get $parts $kind] + $delay}]
        lappend rows [list [plain $stage] [dict get $cell master] $fanout [number $load] [number $slew] \
            [number $delay] [number $wire] [number $out_time]]
        set previous $out_time
    }
    set slew [get_property [find_pin $name $pin] slew_max]
    set wire [expr {$time - $previous}]
    dict set parts wire [expr {[dict get $parts wire] + $wire}]
    lappend rows [list [plain $name]/$pin $master - - [number $slew] - [number $wire] [number $time]]

    puts $handle "[string totitle $label] register [plain $name], [llength $chain] cells from the port"
    write_table $handle {Instance Cell Fanout "Load (fF)" "Slew in (ps)" "Cell (ps)" "Wire (ps)" "Arrival (ps)"} $rows
    lappend split_rows [list $label [llength $chain] {*}[lmap part {port trunk delay root subtree fine leaf wire} {
        number [dict get $parts $part]
    }] [number $time]]
}

puts $handle "Insertion by part of the tree (ps). Port is the driving cell and wire to the first buffer. Trunk is"
puts $handle "the tree above any gate, subtree lies between a root gate and a fine gate, leaf below a fine gate."
puts $handle "Delay buffers are counted apart wherever they sit."
write_table $handle {Register Cells Port Trunk Delay "Root gate" Subtree "Fine gate" Leaf Wire Arrival} $split_rows

# Branches by the root gate above the registers
set branches {}
foreach row $sink_rows {
    lassign $row name pin master kind port chain time
    if {$kind ne "register"} {
        continue
    }
    set root [gate_above $chain "root gate"]
    set label [expr {$root eq "" ? "$port without root gate" : [plain $root]}]
    dict lappend branches $label [list $time [llength $chain] [gate_above $chain "fine gate"]]
}
set branch_rows {}
dict for {label entries} $branches {
    set times  [lmap entry $entries {lindex $entry 0}]
    set levels [lmap entry $entries {lindex $entry 1}]
    set fines  [lsort -unique [lsearch -all -inline -exact -not [lmap entry $entries {lindex $entry 2}] {}]]
    lappend branch_rows [list $label [llength $entries] [llength $fines] [number [mean $times]] \
        [number [low $times]] [number [high $times]] \
        [low $levels] [high $levels]]
}
puts $handle "Registers by the root gate above them, latest mean first (cells counted from the port)"
write_table $handle {Branch Registers "Fine gates" "Mean (ps)" "Min (ps)" "Max (ps)" "Cells min" "Cells max"} \
    [lsort -real -decreasing -index 3 $branch_rows]

set memory_rows {}
foreach row [lsearch -all -inline -exact -index 3 $sink_rows memory] {
    lassign $row name pin master kind port chain time
    lappend memory_rows [list [plain $name]/$pin [plain [lindex $chain end]] [llength $chain] [number $time]]
}
puts $handle "Memory clock pins"
write_table $handle {Pin Driver Cells "Arrival (ps)"} $memory_rows
close $handle

# ----------------------------------------------------------------------------
# b. Clock gates
# ----------------------------------------------------------------------------

# Registers below each tree cell with their depth, through any gate
set below {}
foreach row $sink_rows {
    lassign $row name pin master kind port chain time
    if {$kind ne "register"} {
        continue
    }
    set depth [llength $chain]
    set index 0
    foreach cell $chain {
        incr index
        dict lappend below $cell [list [expr {$depth - $index}] $time]
    }
}

set gate_rows {}
dict for {name cell} $tree {
    set role [dict get $cell role]
    if {$role ni {"root gate" "fine gate"}} {
        continue
    }
    set chain [ancestors $name]
    set buffers 0
    foreach above [lrange $chain 0 end-1] {
        if {[string match *buffer [dict get $tree $above role]]} {
            incr buffers
        }
    }
    set entries [expr {[dict exists $below $name] ? [dict get $below $name] : {}}]
    set depths [lmap entry $entries {lindex $entry 0}]
    set times  [lmap entry $entries {lindex $entry 1}]
    set clock_time [dict get $cell in_time]
    set register_mean [mean $times]
    set slack [get_property [find_pin $name ENA] slack_max]
    lappend gate_rows [list $name $role [dict get $cell master] [plain [gate_above [lrange $chain 0 end-1] "root gate"]] \
        $buffers [expr {[llength $chain] - 1}] \
        [high $depths] [low $depths] \
        [llength $entries] $clock_time $register_mean \
        [expr {$register_mean eq "" ? "" : $register_mean - $clock_time}] $slack]
}

proc gate_line {row} {
    lassign $row name role master root buffers cells deepest shallowest registers clock_time register_mean lead slack
    return [list [plain $name] $master [expr {$root eq "" ? "-" : $root}] $buffers $cells \
        [expr {$deepest eq "" ? "-" : $deepest}] [expr {$shallowest eq "" ? "-" : $shallowest}] $registers \
        [number $clock_time] [number $register_mean] [number $lead] [number $slack]]
}
set gate_headings {Gate Cell "Root above" "Buffers above" "Cells above" "Cells below max" "Cells below min" \
    Registers "Arrival (ps)" "Register mean (ps)" "Lead (ps)" "ENA slack (ps)"}

set handle [open_table gates_$suffix.txt "Clock gates of core_clk and ctl_clk"]
puts $handle "Buffers above count the tree's buffers from the port to the gate's CLK, cells above also count"
puts $handle "any gate. Cells below run from GCLK to the deepest and the shallowest register, through fine gates"
puts $handle "for a root gate. Lead is the mean arrival of the gate's registers less the arrival at its CLK."
puts $handle "ENA slack is the setup slack at the enable."
puts $handle ""

set summary_rows {}
foreach role {"root gate" "fine gate"} {
    set rows [lsearch -all -inline -exact -index 1 $gate_rows $role]
    if {![llength $rows]} {
        continue
    }
    set column {{index} {
        upvar rows rows
        lsearch -all -inline -exact -not [lmap row $rows {lindex $row $index}] {}
    }}
    set buffers   [apply $column 4]
    set deepest   [apply $column 6]
    set shallow   [apply $column 7]
    set times     [apply $column 9]
    set means     [apply $column 10]
    set leads     [apply $column 11]
    set slacks    [lsearch -all -inline -exact -not [apply $column 12] INF]
    set tight     [llength [lmap slack $slacks {expr {$slack < 25 ? 1 : [continue]}}]]
    set under     [llength [lsearch -all -inline -exact -not -index 3 $rows {}]]
    lappend summary_rows [list "${role}s" [llength $rows] $under "[low $buffers]-[high $buffers]" \
        [number [mean $buffers]] [low $shallow] [high $deepest] [number [low $times]] [number [mean $times]] \
        [number [high $times]] [number [mean $means]] [number [mean $leads]] [number [low $slacks]] $tight]
}
puts $handle "Summary by kind"
write_table $handle {Kind Gates "Under a root" "Buffers above" "Mean" "Cells below min" "Cells below max" \
    "Arrival min" "Arrival mean" "Arrival max" "Register mean" "Lead mean" "Worst ENA slack" "ENA under 25 ps"} $summary_rows

puts $handle "Root gates, latest arrival first"
write_table $handle $gate_headings [lmap row [lsort -real -decreasing -index 9 \
    [lsearch -all -inline -exact -index 1 $gate_rows "root gate"]] {gate_line $row}]

set parent_rows {}
set fine_rows [lsearch -all -inline -exact -index 1 $gate_rows "fine gate"]
foreach root [lsort -unique [lmap row $fine_rows {lindex $row 3}]] {
    set rows [lsearch -all -inline -exact -index 3 $fine_rows $root]
    set times  [lmap row $rows {lindex $row 9}]
    set leads  [lsearch -all -inline -exact -not [lmap row $rows {lindex $row 11}] {}]
    set slacks [lsearch -all -inline -exact -not [lmap row $rows {lindex $row 12}] INF]
    lappend parent_rows [list [expr {$root eq "" ? "none" : $root}] [llength $rows] \
        [number [mean $times]] [number [mean $leads]] [number [low $slacks]]]
}
puts $handle "Fine gates by the root gate above them"
write_table $handle {"Root above" "Fine gates" "Arrival mean (ps)" "Lead mean (ps)" "Worst ENA slack (ps)"} $parent_rows
close $handle

set handle [open_table gates_${suffix}_full.txt "Every clock gate, worst enable slack first"]
write_table $handle [linsert $gate_headings 1 Kind] [lmap row [lsort -real -index 12 $gate_rows] {
    linsert [gate_line $row] 1 [lindex $row 1]
}]
close $handle

# ----------------------------------------------------------------------------
# c. Delay buffers of the tree builder
# ----------------------------------------------------------------------------

# A group is a connected run of delay buffers, which may fork
set group_rows  {}
set buffer_rows {}
set places      {}
set delay_total 0.0
set index 0
dict for {name cell} $tree {
    if {[dict get $cell role] ne "delay buffer"} {
        continue
    }
    set parent [dict get $cell parent]
    if {$parent ne "" && [dict get $tree $parent role] eq "delay buffer"} {
        continue
    }
    incr index
    set members {}
    set feeds {}
    set longest 0
    set end_time [dict get $cell in_time]
    set pending [list [list $name 1]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry member depth
        lappend members $member
        set longest [expr {max($longest, $depth)}]
        set end_time [expr {max($end_time, [dict get $tree $member out_time])}]
        foreach child [dict get $tree $member children] {
            if {[dict get $tree $child role] eq "delay buffer"} {
                lappend pending [list $child [expr {$depth + 1}]]
            } else {
                lappend feeds $child
            }
        }
        if {[dict exists $sinks_below $member]} {
            lappend feeds {*}[dict get $sinks_below $member]
        }
    }
    set entries [expr {[dict exists $below $name] ? [dict get $below $name] : {}}]
    set registers [llength $entries]
    set times [lmap entry $entries {lindex $entry 1}]
    if {$parent eq ""} {
        set siblings [dict keys [dict filter $tree script {other other_cell} {
            expr {[dict get $other_cell parent] eq "" && [dict get $other_cell port] eq [dict get $cell port]}
        }]]
    } else {
        set siblings [dict get $tree $parent children]
    }
    set beside [lsearch -all -inline -exact -not $siblings $name]
    set span [expr {$end_time - [dict get $cell in_time]}]
    set cell_sum 0.0
    foreach member $members {
        set delay [expr {[dict get $tree $member out_time] - [dict get $tree $member in_time]}]
        set cell_sum [expr {$cell_sum + $delay}]
        lassign [net_load $member] fanout load
        lappend buffer_rows [list [plain $member] $index [dict get $tree $member master] \
            [plain [[dict get $tree $member out_net] getName]] $fanout [number $load] [number $delay]]
    }
    set delay_total [expr {$delay_total + $cell_sum}]
    set feed_names [lmap feed [lrange $feeds 0 2] {plain $feed}]
    if {[llength $feeds] > 3} {
        lappend feed_names "+[expr {[llength $feeds] - 3}]"
    }
    set beside_names [lmap other [lrange $beside 0 1] {plain $other}]
    if {[llength $beside] > 2} {
        lappend beside_names "+[expr {[llength $beside] - 2}]"
    }
    set chain [expr {$parent eq "" ? {} : [ancestors $parent]}]
    set place [expr {[gate_above $chain "fine gate"] ne "" ? "below a fine gate"
                   : $parent ne "" && [dict get $tree $parent role] eq "root gate" ? "behind a root gate"
                   : [gate_above $chain "root gate"] ne "" ? "in a root gate's subtree" : "trunk"}]
    dict lappend places $place [list [llength $members] $cell_sum $longest]
    lappend group_rows [list $index [expr {$parent eq "" ? "[dict get $cell port] port" : [plain $parent]}] \
        [llength $members] $longest [number $span] [number $cell_sum] $registers [number [mean $times]] \
        [join $feed_names " "] [expr {[llength $beside_names] ? [join $beside_names " "] : "-"}]]
}
if {$index == 0} {
    fail_diagnosis "no delay buffer on the tree; the names may have changed"
}

set handle [open_table delay_buffers_$suffix.txt "Delay buffers of the tree builder"]
puts $handle [format "Delay buffers %d in %d groups, %.1f ps of cell delay in all" \
    [llength $buffer_rows] $index $delay_total]
puts $handle "A group hangs from one tree cell. Run is its longest chain and Span the delay from its input to"
puts $handle "the latest output. Beside lists the other loads of the cell it hangs from, the branch it is set"
puts $handle "against. Register mean is that of the registers below the group."
puts $handle ""
set place_rows {}
foreach place {trunk "behind a root gate" "in a root gate's subtree" "below a fine gate"} {
    if {![dict exists $places $place]} {
        continue
    }
    set entries [dict get $places $place]
    lappend place_rows [list $place [llength $entries] [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] \
        [high [lmap entry $entries {lindex $entry 2}]] \
        [number [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]]]]
}
puts $handle "Groups by where they hang"
write_table $handle {Place Groups Buffers "Longest run" "Cell delay (ps)"} $place_rows
puts $handle "Groups, longest span first"
write_table $handle {Group "Hangs from" Buffers Run "Span (ps)" "Cell sum (ps)" Registers "Register mean (ps)" \
    Feeds Beside} [lsort -real -decreasing -index 4 $group_rows]
puts $handle "Each delay buffer"
write_table $handle {Buffer Group Cell "Net driven" Fanout "Load (fF)" "Delay (ps)"} $buffer_rows
close $handle

# ----------------------------------------------------------------------------
# d. Clock buffers and their sizes
# ----------------------------------------------------------------------------

# Drive strength from the master's name, BUFx24 24 and CKINVDCx5p33 5.33.
# A buffer counts as oversized when it drives less than DIAG_LOAD_PER_DRIVE
# fF a unit; at 1 fF this is the bottom of BUFx24's own Liberty table.
proc drive_strength {master} {
    if {![regexp {x(\d*)(?:p(\d+))?_} $master -> whole fraction]} {
        return ""
    }
    return [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0.0 : "0.$fraction")}]
}

set buffer_list {}
dict for {name cell} $tree {
    if {[dict get $cell role] in {"root gate" "fine gate"}} {
        continue
    }
    set master [dict get $cell master]
    set drive [drive_strength $master]
    if {[dict get $cell role] eq "dummy load"} {
        set input_cap [get_property [[find_pin $name A] liberty_port] capacitance]
        lappend buffer_list [list [plain $name] "dummy load" $master $drive 0 0.0 "" $input_cap]
        continue
    }
    lassign [net_load $name] fanout load
    set slew [get_property [find_pin $name [dict get $cell out_pin]] slew_max]
    lappend buffer_list [list [plain $name] [dict get $cell role] $master $drive $fanout $load $slew ""]
}

set handle [open_table clock_buffers_$suffix.txt "Buffers and inverters on the core_clk and ctl_clk trees"]
puts $handle [format "Oversized: load under %s fF for each unit of drive strength." $load_per_drive]
puts $handle ""
set summary_rows {}
set oversized_total 0
set driving_total 0
foreach key [lsort -unique [lmap row $buffer_list {list [lindex $row 1] [lindex $row 2]}]] {
    lassign $key role master
    set rows [lsearch -all -inline -exact -index 2 [lsearch -all -inline -exact -index 1 $buffer_list $role] $master]
    if {$role eq "dummy load"} {
        set caps [lmap row $rows {lindex $row 7}]
        lappend summary_rows [list $role $master [llength $rows] - - - - - - [number [tcl::mathop::+ {*}$caps] 2]]
        continue
    }
    set loads   [lmap row $rows {lindex $row 5}]
    set fanouts [lmap row $rows {lindex $row 4}]
    set slews   [lmap row $rows {lindex $row 6}]
    set drive   [lindex $rows 0 3]
    set oversized [llength [lmap load $loads {expr {$load < $drive * $load_per_drive ? 1 : [continue]}}]]
    incr oversized_total $oversized
    incr driving_total [llength $rows]
    lappend summary_rows [list $role $master [llength $rows] \
        "[low $fanouts]-[high $fanouts]" \
        [number [low $loads]] [number [mean $loads]] [number [high $loads]] \
        [number [high $slews]] $oversized -]
}
puts $handle "Summary by role and master"
write_table $handle {Role Master Count Fanout "Load min (fF)" "Load mean (fF)" "Load max (fF)" \
    "Slew max (ps)" Oversized "Input cap (fF)"} $summary_rows
puts $handle "Driving buffers $driving_total, oversized $oversized_total"
puts $handle ""

set bands {}
foreach row $buffer_list {
    lassign $row name role master drive fanout load
    if {$role eq "dummy load" || $drive eq "" || $drive == 0} {
        continue
    }
    set ratio [expr {$load / $drive}]
    set band [expr {$ratio < 0.25 ? "under 0.25" : $ratio < 0.5 ? "0.25 to 0.5" : $ratio < 1.0 ? "0.5 to 1" \
        : $ratio < 2.0 ? "1 to 2" : "2 and over"}]
    dict incr bands $band
}
puts $handle "Driving buffers by load for each unit of drive strength (fF)"
write_table $handle {"Load per unit" Buffers} [lmap band {"under 0.25" "0.25 to 0.5" "0.5 to 1" "1 to 2" "2 and over"} {
    list $band [expr {[dict exists $bands $band] ? [dict get $bands $band] : 0}]
}]
close $handle

set handle [open_table clock_buffers_${suffix}_full.txt "Every buffer and inverter on the clock trees"]
write_table $handle {Instance Role Master Drive Fanout "Load (fF)" "Slew out (ps)" "Input cap (fF)"} \
    [lmap row [lsort -index 0 $buffer_list] {
        lassign $row name role master drive fanout load slew input_cap
        list $name $role $master $drive $fanout [number $load] [number $slew] [number $input_cap 2]
    }]
close $handle

# ----------------------------------------------------------------------------
# e. Hold cells by endpoint group
# ----------------------------------------------------------------------------

proc endpoint_group {name master} {
    set plain [plain $name]
    if {[[[ord::get_db] findMaster $master] isBlock]} {
        return memories
    }
    switch -glob -- $plain {
        gen_stream*  { return streams }
        u_merge.*    { return "merge tree" }
        u_coalesce.* { return coalescer }
        u_tag_pool.* { return "tag pool" }
        u_response.* { return response }
        gen_slice*   { return slices }
        u_xbar.*     { return xbar }
        u_ctrl.*     { return ctrl }
    }
    return "other ([lindex [split $plain .] 0])"
}

# Endpoints of a hold cell, as timing pins, through any further hold cell
# or buffer. A logic cell in between is followed through the timing graph.
proc hold_endpoints {inst} {
    set ends {}
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            lappend ends [list [sta::find_pin [$bterm getName]] "" port]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load   [$iterm getInst]
            set master [[$load getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
                lappend pending [[$load findITerm Y] getNet]
                continue
            }
            set sta_pin [find_pin [$load getName] $pin]
            if {[[$load getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
                lappend ends [list $sta_pin $master pin]
                continue
            }
            foreach end [get_fanout -from $sta_pin -endpoints_only -flat] {
                lappend ends [list $end [get_property [$end instance] ref_name] timing]
            }
        }
    }
    return $ends
}

set hold_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^hold_delay_\d+$} $name]} {
        lappend hold_cells [list $inst "delay cell"]
    } elseif {[regexp {^hold\d+$} $name]} {
        lappend hold_cells [list $inst "repair buffer"]
    }
}
if {![llength $hold_cells]} {
    fail_diagnosis "no hold cell (hold_delay_N or holdN) in $design_path"
}

# Endpoints with a timed hold path from a data input port
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {core_clk ctl_clk}} {
        lappend data_inputs $port
    }
}

set hold_list {}
set end_pins  {}
foreach entry $hold_cells {
    lassign $entry inst source
    set ends [hold_endpoints $inst]
    if {![llength $ends]} {
        fail_diagnosis "hold cell [plain [$inst getName]] reaches no endpoint"
    }
    set groups {}
    set kinds {}
    foreach end $ends {
        lassign $end pin master how
        if {$pin eq "NULL" || $pin eq ""} {
            fail_diagnosis "hold cell [plain [$inst getName]] reaches a pin outside the timing network"
        }
        lappend end_pins $pin
        if {$how eq "port"} {
            dict incr groups "output ports"
            dict incr kinds port
            continue
        }
        set pin_name [get_property $pin lib_pin_name]
        dict incr groups [endpoint_group [get_full_name [$pin instance]] $master]
        dict incr kinds [expr {[[[ord::get_db] findMaster $master] isBlock] ? "memory" \
            : $pin_name in {D SI} ? $pin_name : "other"}]
    }
    set group [lindex [lsort -integer -decreasing -stride 2 -index 1 $groups] 0]
    set kind  [lindex [lsort -integer -decreasing -stride 2 -index 1 $kinds] 0]
    lappend hold_list [list [$inst getName] $source [[$inst getMaster] getName] $group $kind $ends]
}

set from_input {}
set end_pins [lsort -unique $end_pins]
foreach path [find_timing_paths -path_delay min -from $data_inputs -to $end_pins \
                  -group_path_count [expr {[llength $end_pins] + 1}] -endpoint_path_count 1] {
    dict set from_input [get_full_name [get_property $path endpoint]] 1
}

set table {}
set rows {}
foreach entry $hold_list {
    lassign $entry name source master group kind ends
    set reached 0
    foreach end $ends {
        if {[dict exists $from_input [get_full_name [lindex $end 0]]]} {
            set reached 1
        }
    }
    set side [expr {$reached ? "from input" : "internal"}]
    dict incr table "$group|$source|$side"
    dict incr table "$group|kind|$kind"
    lappend rows [list [plain $name] $source $master $group $kind $side [get_full_name [lindex $ends 0 0]] \
        [llength $ends]]
}

proc cell_count {table key} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

set handle [open_table hold_cells_$suffix.txt "Hold cells by the endpoint group that they delay"]
puts $handle "Delay cells are the flow's hold_delay_N (HB2xp67), repair buffers the holdN of repair_timing."
puts $handle "From input means that the endpoint has a timed hold path from a data input port."
puts $handle ""
set group_rows {}
set totals [dict create]
foreach group [lsort -unique [lmap row $rows {lindex $row 3}]] {
    set counts {}
    foreach source {"delay cell" "repair buffer"} {
        foreach side {"from input" internal} {
            lappend counts [cell_count $table "$group|$source|$side"]
        }
    }
    set kinds [lmap kind {D SI memory} {cell_count $table "$group|kind|$kind"}]
    lappend kinds [expr {[cell_count $table "$group|kind|other"] + [cell_count $table "$group|kind|port"]}]
    lappend group_rows [list $group {*}$counts [tcl::mathop::+ {*}$counts] {*}$kinds]
}
set group_rows [lsort -integer -decreasing -index 5 $group_rows]
set sums {}
for {set column 1} {$column < 10} {incr column} {
    lappend sums [tcl::mathop::+ {*}[lmap row $group_rows {lindex $row $column}]]
}
lappend group_rows [list total {*}$sums]
write_table $handle {Group "Delay, input" "Delay, internal" "Repair, input" "Repair, internal" Total \
    "At D" "At SI" "At memory" "Elsewhere"} $group_rows

set master_rows {}
foreach key [lsort -unique [lmap row $rows {list [lindex $row 1] [lindex $row 2]}]] {
    lappend master_rows [list {*}$key [llength [lsearch -all -inline -exact -index 2 [lsearch -all -inline -exact -index 1 $rows \
        [lindex $key 0]] [lindex $key 1]]]]
}
puts $handle "Hold cells by master"
write_table $handle {Source Master Count} $master_rows
close $handle

set handle [open_table hold_cells_${suffix}_full.txt "Every hold cell with its first endpoint"]
write_table $handle {Cell Source Master Group Pin Side "First endpoint" Endpoints} [lsort -index 3 $rows]
close $handle

# ----------------------------------------------------------------------------
# Summary lines
# ----------------------------------------------------------------------------

foreach path $written {
    puts "note: wrote $path"
}
set figures [format "core_clk registers %d, insertion %.1f / %.1f / %.1f ps" [llength $core_rows] \
    [lindex $by_time 0 6] $core_mean [lindex $by_time end 6]]
puts [format "DIAGNOSIS %s %s, delay buffers %d (%.1f ps), oversized %d of %d, hold cells %d" $corner $figures \
    [llength $buffer_rows] $delay_total $oversized_total $driving_total [llength $hold_list]]
