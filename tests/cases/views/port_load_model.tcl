# ============================================================================
# port_load_model.tcl : timing model written with a port load set
# ============================================================================

set lib_dir  [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set case_dir [file dirname [file normalize [info script]]]
set model    [file join [expr {[info exists ::env(CASE_OUT)] ? $::env(CASE_OUT) : "/tmp"}] sge_port_model.lib]
set load     [expr {[info exists ::env(CASE_LOAD)] ? $::env(CASE_LOAD) : 8}]

proc arrival {} {
    set path [lindex [find_timing_paths -path_delay max -to [get_ports data_out]] 0]
    return [format %.2f [expr {[$path data_arrival_time] * 1e12}]]
}

# Block with the port load, timed once before the model is written
suppress_msg 1212
read_liberty [file join $lib_dir asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
read_liberty [file join $lib_dir asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
read_verilog [file join $case_dir sge_port.v]
link_design sge
if {![info exists ::env(CASE_NO_SPEF)]} {
    read_spef [file join $case_dir sge_port.spef]
}

set_cmd_units -time ps -capacitance fF
create_clock -name core_clk -period 909 [get_ports core_clk]
set_output_delay 0 -clock core_clk [get_ports data_out]
set_load $load [get_ports data_out]
set block [arrival]

# The load taken off again, as the model writer does
set_load 0 [get_ports data_out]
set unloaded [arrival]

write_timing_model -library_name sge_case -cell_name sge_model $model

# Model in a top, with 8 fF on the port
read_liberty $model
read_verilog [file join $case_dir sge_port_top.v]
link_design sge_top
create_clock -name core_clk -period 909 [get_ports core_clk]
set_output_delay 0 -clock core_clk [get_ports data_out]
set_load 8 [get_ports data_out]
set read_back [arrival]

puts "PORT_LOAD_CASE load $load block $block block_unloaded $unloaded model_at_8fF $read_back"
