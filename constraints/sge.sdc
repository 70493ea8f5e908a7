# ============================================================================
# sge.sdc : timing constraints for functional and scan shift modes
# ============================================================================

set_cmd_units -time ps -capacitance fF

set sge_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sge_mode $::SIGNOFF_MODE
}
if {$sge_mode ni {func scan_shift}} {
    error "sge.sdc: unknown mode $sge_mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$sge_mode eq "func"} {
    set core_period 909
    set ctl_period  1818
} else {
    set core_period 10000
    set ctl_period  10000
}

# ctl_clk is core_clk divided by two outside the block, rising with every
# other core edge, so the two clocks are timed as one synchronous family.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ctl_clk  -period $ctl_period  [get_ports ctl_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds scan_en high, which selects the scan input of every
# scan flop and opens every clock gate, so the chains are what is timed.
if {$sge_mode eq "scan_shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Sign-off holds scan_en low in functional mode. The flow leaves it free,
# so that the shift paths get hold repair in the functional session.
if {$sge_mode eq "func" && [info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set clock_ports    [get_ports {core_clk ctl_clk}]
set reset_ports    [get_ports {core_rst_n ctl_rst_n}]

set stream_inputs  [get_ports {st_valid* st_last* st_col* st_row* st_value*}]
set stream_outputs [get_ports st_ready*]

set vector_inputs  [get_ports {vreq_ready vrsp_valid* vrsp_tag* vrsp_value*}]
set vector_outputs [get_ports {vreq_valid vreq_tag* vreq_col* vrsp_ready*}]

set product_inputs  [get_ports prod_ready*]
set product_outputs [get_ports {prod_valid* prod_row* prod_value*}]

set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata*
                            s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot*
                            s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
                            s_axi_rvalid s_axi_rdata* s_axi_rresp*}]

set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

set data_inputs  [concat $stream_inputs $vector_inputs $product_inputs $axi_inputs $scan_inputs]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Timing views are written without drivers or loads. The model writer
# counts a port driver into every arc. With parasitics read, OpenSTA keeps
# a port load that was in place at the first delay calculation after the
# load is removed, and the writer removes the loads, so each load would be
# counted once in the model and again by its user.
if {![info exists ::sge_views]} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $data_inputs $reset_ports]

    set_load 8 $vector_outputs
    set_load 4 [concat $stream_outputs $product_outputs $axi_outputs $scan_outputs]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memory views carry one typical corner only, so their delays get a
# wider spread than the characterized cells.
set macro_cells [get_lib_cells -quiet {*/fakeram7_128x64 */fakeregfile_128x64}]
if {[llength $macro_cells]} {
    set_timing_derate -cell_delay -early 0.90 $macro_cells
    set_timing_derate -cell_delay -late  1.10 $macro_cells
}

# ----------------------------------------------------------------------------
# Port budgets against the mean register clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctl_outside  [at_mean_arrival ctl_clk]

if {$sge_mode eq "func"} {
    set_input_delay  {*}$core_outside -max 365 $stream_inputs
    set_input_delay  {*}$core_outside -min 0   $stream_inputs
    set_output_delay {*}$core_outside -max 365 $stream_outputs
    set_output_delay {*}$core_outside -min 0   $stream_outputs

    set_input_delay  {*}$core_outside -max 500 $vector_inputs
    set_input_delay  {*}$core_outside -min 0   $vector_inputs
    set_output_delay {*}$core_outside -max 500 $vector_outputs
    set_output_delay {*}$core_outside -min 0   $vector_outputs

    set_input_delay  {*}$core_outside -max 365 $product_inputs
    set_input_delay  {*}$core_outside -min 0   $product_inputs
    set_output_delay {*}$core_outside -max 365 $product_outputs
    set_output_delay {*}$core_outside -min 0   $product_outputs

    set_input_delay  {*}$ctl_outside  -max 910 $axi_inputs
    set_input_delay  {*}$ctl_outside  -min 0   $axi_inputs
    set_output_delay {*}$ctl_outside  -max 910 $axi_outputs
    set_output_delay {*}$ctl_outside  -min 0   $axi_outputs

    set_input_delay  {*}$core_outside -max 455 [concat $scan_inputs $reset_ports]
    set_input_delay  {*}$core_outside -min 0   [concat $scan_inputs $reset_ports]
    set_output_delay {*}$core_outside -max 455 $scan_outputs
    set_output_delay {*}$core_outside -min 0   $scan_outputs
} else {
    # The last chain shifts on ctl_clk, the others on core_clk
    set ctl_scan_input  [get_ports {scan_in[15]}]
    set ctl_scan_output [get_ports {scan_out[15]}]
    set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                      scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                                      scan_in[12] scan_in[13] scan_in[14]}]
    set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                      scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                      scan_out[12] scan_out[13] scan_out[14]}]

    set core_inputs  [concat $stream_inputs $vector_inputs $product_inputs $core_scan_inputs $reset_ports]
    set core_outputs [concat $stream_outputs $vector_outputs $product_outputs $core_scan_outputs]
    set ctl_inputs   [concat $axi_inputs $ctl_scan_input]
    set ctl_outputs  [concat $axi_outputs $ctl_scan_output]

    set_input_delay  {*}$core_outside -max 4000 $core_inputs
    set_input_delay  {*}$core_outside -min 0    $core_inputs
    set_output_delay {*}$core_outside -max 4000 $core_outputs
    set_output_delay {*}$core_outside -min 0    $core_outputs

    set_input_delay  {*}$ctl_outside  -max 4000 $ctl_inputs
    set_input_delay  {*}$ctl_outside  -min 0    $ctl_inputs
    set_output_delay {*}$ctl_outside  -max 4000 $ctl_outputs
    set_output_delay {*}$ctl_outside  -min 0    $ctl_outputs
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets are asserted and released asynchronously at the pins and reach
# only the first stage of their synchronizer. Their paths are held to two
# periods of the receiving clock, without capture latency, and have no hold
# requirement because the synchronizer resolves any arrival. The launch
# carries the input delay and the register tree's mean latency that the
# input delay is referred to, so one period would leave the pin no time.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay [expr {2 * $ctl_period}]  -ignore_clock_latency -from [get_ports ctl_rst_n]
set_false_path -hold -from $reset_ports
