# ============================================================================
# sge_toggle.sdc : core clock of the power cases
# ============================================================================

set_cmd_units -time ps -capacitance fF

create_clock -name core_clk -period 909 [get_ports core_clk]
