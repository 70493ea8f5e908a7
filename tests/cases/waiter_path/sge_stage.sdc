# ============================================================================
# sge_stage.sdc : deliberate test bug, core clock too fast for the banks
# ============================================================================

set_cmd_units -time ps -capacitance fF

create_clock -name core_clk -period 250 [get_ports core_clk]
set_clock_uncertainty -setup 27 [all_clocks]
