# ============================================================================
# eco.tcl : revision 2 edit of the routed block, to routing
# ============================================================================

package require json

source $::env(SCRIPTS_DIR)/load.tcl
source /opt/signoff/sdc.tcl
source $::env(ECO_SCRIPTS)/eco_lib.tcl

# The base is repaired to +20 ps, so a new load on a path at +24 ps could
# end it under that, and no existing cell may be upsized. Sources under
# 40 ps are tapped (design review, section 4, DR26).
set ::tap_slack_ps        40.0
set ::tap_buffer          BUFx2_ASAP7_75t_R
set ::clock_buffer        BUFx8_ASAP7_75t_L
set ::gate_clock_buffer   BUFx2_ASAP7_75t_SL
set ::clock_tolerance_ps  6.0
set ::patch_flavour       ASAP7_75t_R

# ----------------------------------------------------------------------------
# Start: the routed database of the frozen design
# ----------------------------------------------------------------------------

eco_step start {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(ECO_BASE)/6_final.odb
    read_sdc $::env(ECO_BASE)/6_final.sdc
    if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
        source $::env(PLATFORM_DIR)/derate.tcl
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_BASE)/6_final.spef
    }
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    set_dont_use $::env(DONT_USE_CELLS)
    set ::block [ord::get_db_block]
    set ::db    [ord::get_db]
    eco_record_base
}

# ----------------------------------------------------------------------------
# Cones of the new registers, from the patched netlist
# ----------------------------------------------------------------------------

eco_step cone {
    eco_write_masters $::env(RESULTS_DIR)/eco_masters.txt $::env(RESULTS_DIR)/eco_nets.txt
    exec python3 $::env(ECO_SCRIPTS)/cone.py \
        --patched $::env(ECO_PATCHED) --frozen $::env(ECO_FROZEN) \
        --masters $::env(RESULTS_DIR)/eco_masters.txt \
        --database-nets $::env(RESULTS_DIR)/eco_nets.txt \
        --output $::env(RESULTS_DIR)/eco_cone.json >@ stdout
    set handle [open $::env(RESULTS_DIR)/eco_cone.json]
    set cone [json::json2dict [read $handle]]
    close $handle

    # Groups by the register that a cell feeds: the event beside the
    # coalescer, the counter beside the read-data registers
    set ::anchor(event)   [eco_centroid {u_coalesce.*}]
    set ::anchor(counter) [eco_centroid {u_ctrl.s_axi_rdata*}]
    eco_copy_cone $cone
}

# ----------------------------------------------------------------------------
# Read-data, read-response and write-response registers
# ----------------------------------------------------------------------------

# These registers keep their next-state logic. A patch gate after it adds
# the counter's word at 0x028, the new ID and the new map entry, which is
# exactly the change of the read multiplexer and of the map decode.
eco_step patch {
    set near $::anchor(counter)
    set araddr {}
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend araddr [eco_source [eco_port_net "s_axi_araddr\[$bit\]"] $near]
    }
    set waddr {}
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend waddr [eco_source [eco_register_net "u_ctrl.write_address\[$bit\]*"] $near]
    }
    set arvalid    [eco_source [eco_port_net s_axi_arvalid] $near]
    set arready_n  [eco_source [eco_register_net "u_ctrl.s_axi_arready*"] $near]
    set held_n     [eco_source [eco_register_net "u_ctrl.address_held*"] $near]
    set data_n     [eco_source [eco_register_net "u_ctrl.data_held*"] $near]
    set ctl_rst    [eco_source [eco_register_net "u_ctl_reset.stage\[4\]*"] $near]

    # Read address decode: 0x028 and 0x000
    lassign $araddr a0 a1 a2 a3 a4 a5 a6 a7 a8 a9 a10 a11
    set any_low   [eco_gate OR4x1 [list A $a0 B $a1 C $a2 D $a4] read_any_low]
    set any_mid   [eco_gate OR4x1 [list A $a6 B $a7 C $a8 D $a9] read_any_mid]
    set any_high  [eco_gate OR2x2 [list A $a10 B $a11] read_any_high]
    set any_other [eco_gate OR3x1 [list A $any_low B $any_mid C $any_high] read_any_other]
    set none      [eco_gate INVx1 [list A $any_other] read_none]
    set is_028    [eco_gate AND3x1 [list A $a3 B $a5 C $none] read_is_028]
    set is_000    [eco_gate NOR3x1 [list A $a3 B $a5 C $any_other] read_is_000]

    # Read accepted out of reset: arvalid, arready and no control reset.
    # Only QN leaves the flops, so arready and the reset come inverted.
    set ready_run [eco_gate NOR2x1 [list A $arready_n B $ctl_rst] read_ready_run]
    set accept    [eco_gate AND2x2 [list A $arvalid B $ready_run] read_accept]
    # The select of 0x028 reaches 32 read-data gates and the response: one
    # gate for each eight bits keeps its slew under the limit of 320 ps
    # (a single NAND2x2 gave 338 ps at SS, runs/eco.rst)
    set nsel_028 {}
    for {set copy 0} {$copy < 4} {incr copy} {
        lappend nsel_028 [eco_gate NAND2x2 [list A $accept B $is_028] read_nsel_028_$copy]
    }
    set sel_000   [eco_gate AND2x2 [list A $accept B $is_000] read_sel_000]
    set nsel_000  [eco_gate NAND2x1 [list A $accept B $is_000] read_nsel_000]

    # Read data: the count at 0x028, ID bits [1:0] from 01 to 10 at 0x000
    for {set bit 0} {$bit < 32} {incr bit} {
        set count_n [eco_new_register_net "u_ctrl.tag_stall_count\[$bit\]*"]
        set word    [eco_gate NOR2x1 [list A $count_n B [lindex $nsel_028 [expr {$bit / 8}]]] read_word_$bit]
        set flop    [eco_find_inst "u_ctrl.s_axi_rdata\[$bit\]*"]
        set old     [eco_cut_input $flop D]
        switch $bit {
            0       { set new [eco_gate AO21x1 [list A1 $old A2 $nsel_000 B $word] read_data_$bit] }
            1       { set new [eco_gate OR3x1 [list A $old B $sel_000 C $word] read_data_$bit] }
            default { set new [eco_gate OR2x2 [list A $old B $word] read_data_$bit] }
        }
        eco_connect $flop D $new
    }

    # Read response: 0x028 answers OKAY
    set flop [eco_find_inst "u_ctrl.s_axi_rresp\[1\]*"]
    set old  [eco_cut_input $flop D]
    eco_connect $flop D [eco_gate AND2x2 [list A $old B [lindex $nsel_028 0]] read_resp]

    # Write response: a write to 0x028 answers OKAY. The write address
    # register has only QN, so the decode reads the inverted bits.
    lassign $waddr w0 w1 w2 w3 w4 w5 w6 w7 w8 w9 w10 w11
    set one_low  [eco_gate AND4x1 [list A $w0 B $w1 C $w2 D $w4] write_one_low]
    set one_mid  [eco_gate AND4x1 [list A $w6 B $w7 C $w8 D $w9] write_one_mid]
    set zero_35  [eco_gate NOR2x1 [list A $w3 B $w5] write_zero_35]
    set perform  [eco_gate NOR3x1 [list A $held_n B $data_n C $ctl_rst] write_perform]
    set is_028   [eco_gate AND5x1 [list A $one_low B $one_mid C $zero_35 D $w10 E $w11] write_is_028]
    set nsel     [eco_gate NAND2x1 [list A $perform B $is_028] write_nsel_028]
    set flop     [eco_find_inst "u_ctrl.s_axi_bresp\[1\]*"]
    set old      [eco_cut_input $flop D]
    eco_connect $flop D [eco_gate AND2x2 [list A $old B $nsel] write_resp]

    eco_sweep
}

# ----------------------------------------------------------------------------
# Placement in free sites, every existing cell locked
# ----------------------------------------------------------------------------

eco_step place {
    eco_remove_fillers
    eco_seed_locations
    eco_legalize
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The event register joins the nearest core_clk net whose path to the root
# passes buffers only and that clocks registers. A net that feeds only
# other clock gates would clock it about 140 ps early at SS, which cost
# that much setup on the event's path into the counter (runs/eco.rst).
eco_step clock {
    set event_flop [eco_find_inst "u_coalesce.tag_stall\$*"]
    eco_connect $event_flop CLK [eco_clock_leaf $event_flop flop]

    # Counter flops behind the new gate and one buffer
    set gate   [eco_find_inst "u_ctrl.u_stall_gate.*"]
    set gated  [[$gate findITerm GCLK] getNet]
    set buffer [eco_new_inst $::clock_buffer eco_stall_clock_buffer]
    set leaf   [eco_new_net eco_stall_clock_leaf]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $leaf
    set sinks {}
    foreach {inst net} $::eco_clocks {
        if {$net eq $::eco_gate_clock} {
            eco_connect $inst CLK $leaf
            lappend sinks [$inst findITerm CLK]
        }
    }
    if {[llength $sinks] != 32} {
        error "ECO: [llength $sinks] flops on the new gate, 32 expected"
    }
    $leaf setSigType CLOCK
    $gated setSigType CLOCK
    eco_place_between $buffer [concat [list [$gate findITerm GCLK]] $sinks]
    eco_legalize

    # The gate joins the tree net that puts the counter flops at the mean
    # register arrival, so that they are not the latest sinks of the tree
    # (design review, DR29), or at the event register's arrival where that
    # is later, so that the counter is never clocked before the event it
    # counts (DR21). On trial T4's base every buffer-only register net
    # arrives 10 to 18 ps after the mean at SS, and with the counter at the
    # mean the event's path into it kept 13.9 ps of setup after routing.
    eco_connect $gate CLK [eco_clock_leaf $gate flop]
    set target [expr {max([mean_clock_arrival core_clk slow], [eco_clock_arrival [$event_flop findITerm CLK]])}]
    set error [eco_balance_clock [$gate findITerm CLK] $sinks $target]
    set trunk [list $gated]
    set top   [$gate findITerm CLK]

    # Where no tree net near the gate arrives late enough, as on trial T4's
    # base, the gate takes its clock through a buffer of its own
    if {$error < -$::clock_tolerance_ps} {
        set input [eco_new_inst $::gate_clock_buffer eco_stall_gate_clock_buffer]
        set net   [eco_new_net eco_stall_gate_clock]
        $net setSigType CLOCK
        [$input findITerm A] connect [[$gate findITerm CLK] getNet]
        [$input findITerm Y] connect $net
        eco_connect $gate CLK $net
        eco_place_between $input [list [$gate findITerm CLK]]
        eco_legalize
        eco_balance_clock [$input findITerm A] $sinks $target
        lappend trunk $net
        set top [$input findITerm A]
    }

    # New nets that drive buffers and gates alone take the non-default rule
    # of the tree's trunk
    set rule [eco_rule_above [$top getNet]]
    foreach net $trunk {
        if {$rule eq ""} {
            eco_note "clock: no non-default rule above [$net getName], which keeps the default"
        } else {
            $net setNonDefaultRule $rule
            eco_note "clock: [$net getName] takes rule [$rule getName]"
        }
    }
    eco_note "clock: [llength $sinks] counter flops on [$leaf getName] behind [$buffer getName]"
}

# ----------------------------------------------------------------------------
# Scan: one group in the core_clk chain that holds the control counters
# ----------------------------------------------------------------------------

eco_step scan {
    eco_stitch_scan $::env(ECO_BASE)/scan_order.txt $::env(ECO_BASE)/scan_chains.txt \
        $::env(RESULTS_DIR)/scan_order.txt $::env(RESULTS_DIR)/scan_chains.txt
}

# ----------------------------------------------------------------------------
# Repair of the new and touched nets
# ----------------------------------------------------------------------------

eco_step repair {
    eco_repair
    eco_legalize
}

eco_report_cells
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 10 -format end
