# ============================================================================
# scan_replace.tcl : swap flip-flops for their scan twins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_replace.tcl: port scan_en has no net"
}

# Reset synchronizer stages stay plain flops and out of every chain, so
# that no shift path or chain end touches a metastable stage.
set ::scan_keep_patterns [list \
    {u_core_reset.stage\[[123]\]*} \
    {u_ctl_reset.stage\[[123]\]*}]

proc kept_flop {name} {
    set plain [string map {\\ {}} $name]
    foreach pattern $::scan_keep_patterns {
        if {[string match $pattern $plain]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SDFH has the pins of DFFHQN plus SI and SE, so each flop is created again
# under its own name with the same connections.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set plain_master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[123])_(ASAP7_75t_[A-Z]+)$} $plain_master -> size flavour]} {
        continue
    }
    set name [$inst getName]
    if {[kept_flop $name]} {
        lappend kept [string map {\\ {}} $name]
        continue
    }

    set scan_master [$db findMaster "SDFH${size}_$flavour"]
    if {$scan_master eq "NULL"} {
        error "scan_replace.tcl: no scan twin for $plain_master"
    }

    set connections {}
    foreach pin {CLK D QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set placed [$inst isPlaced]
    lassign [$inst getLocation] x y
    set orientation [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$placed} {
        $scan_inst setOrient $orientation
        $scan_inst setLocation $x $y
        $scan_inst setPlacementStatus PLACED
    }
    incr swapped
}

if {[llength $kept] != 6} {
    error "scan_replace.tcl: expected six synchronizer stages, found [llength $kept]: $kept"
}
utl::report "Scan: $swapped flops swapped, kept plain: [join [lsort $kept] {, }]"
