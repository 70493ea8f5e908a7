# ============================================================================
# sge_eco.toml : sign-off configuration of revision 2
# ============================================================================
include = "signoff/sge_eco.limits.toml"
design  = "eco/design.json"

[files]
synth = "build/eco/flow/results/asap7/sge/base/1_2_yosys.v"
odb   = "build/eco/flow/results/asap7/sge/eco/6_final.odb"
gds   = "build/eco/flow/results/asap7/sge/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen design and the ECO's own targets
# ----------------------------------------------------------------------------

# The start is the routed block of release 1.2's base as make builds it.
# The exceptions follow from the plan of the edit and the base's chain
# order (scan_order.txt): the group of new flops enters chain 7, the chain
# of the control counters, after u_ctrl.request_count[20], whose successor
# u_ctrl.product_count[22] then takes its scan input from the group's last
# flop (run R19's base).
[frozen]
start  = "build/flow/results/asap7/sge/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = [
    # New registers, the counter's clock gate and its clock buffers
    "u_coalesce.tag_stall*", "u_ctrl.tag_stall_count*", "u_ctrl.u_stall_gate*", "eco_stall_clock_buffer",
    "eco_stall_gate_clock_buffer",
    # Patch gate in front of the data input
    "u_ctrl.s_axi_rdata*", "u_ctrl.s_axi_rresp[1]", "u_ctrl.s_axi_bresp[1]",
    # Scan input rewired
    "u_ctrl.product_count[22]",
]
reason = "the tag-stall event register and the counter are new, the counter with a clock gate of its own on the core_clk tree, a clock buffer after it and one in front of it; the read-data register and the read and write response registers take the patch gate that adds the word at 0x028 in front of their data input; and u_ctrl.product_count[22], which follows u_ctrl.request_count[20] in chain 7 of the base, takes its scan input from the new group's last flop"

# At most 1% of the base's 49,508 cells (fillers and macros aside) added
[[goal]]
figure = "cells_added"
max    = 495

# At most 5% of the base's 47,659 nets (supply nets aside) rerouted
[[goal]]
figure = "nets_rerouted"
max    = 2382

# ----------------------------------------------------------------------------
# Release 1.2 goals
# ----------------------------------------------------------------------------

# Setup margin at SS that the rebuilt clock tree buys (release 1.1: +1.9 ps)
[[goal]]
figure = "setup_slack_ns"
min    = 0.020

# Register skew of the extracted tree (release 1.1: 90.7 ps at SS)
[[goal]]
figure = "clock_skew_ns"
max    = 0.050

# Power at TT on the workload below release 1.1's 64.09 mW
[[goal]]
figure = "power_mw"
max    = 64.08

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sge.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/sge.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement, so the RTL ties scan_out low and leaves scan_in unread"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["prod_value[0]", "prod_value[1]", "prod_value[2]", "prod_value[3]", "prod_value[4]", "prod_value[5]", "prod_value[6]", "prod_value[7]", "prod_value[32]", "prod_value[33]", "prod_value[34]", "prod_value[35]", "prod_value[36]", "prod_value[37]", "prod_value[38]", "prod_value[39]", "prod_value[64]", "prod_value[65]", "prod_value[66]", "prod_value[67]", "prod_value[68]", "prod_value[69]", "prod_value[70]", "prod_value[71]", "prod_value[96]", "prod_value[97]", "prod_value[98]", "prod_value[99]", "prod_value[100]", "prod_value[101]", "prod_value[102]", "prod_value[103]"]
reason = "a BF16 product has a 16-bit significand, so the low eight fraction bits of each FP32 product are always zero"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, whose low response bit is zero"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot", "s_axi_wdata[1]", "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "protection is not checked, and every writable register field lies in bit 0 of its word"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctl_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized by three flip-flops in its own domain"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctl_rst_n"]
modes  = ["scan_shift"]
reason = "the synchronizer stages are plain flops outside every chain, so shift leaves the reset path as in functional mode"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# Feed points stand for a flip-chip bump array with a 50 um pitch, rows of
# VDD and VSS pads 25 um apart, the pads centred at x = 25.38 and 75.38 um.
# Each 16 um pad feeds the M9 straps of its rail that pass under it, at its
# centre and 6 um above and below. The points below are those that
# scripts/grid_trial.tcl lists for the grid of flow/pdn.tcl (its "GRID
# sources" line), generated from it.
sources.VDD = [
    ["M9", 21.58, 26.00],
    ["M9", 21.58, 32.00],
    ["M9", 21.58, 38.00],
    ["M9", 21.58, 76.00],
    ["M9", 21.58, 82.00],
    ["M9", 21.58, 88.00],
    ["M9", 21.58, 126.00],
    ["M9", 21.58, 132.00],
    ["M9", 21.58, 138.00],
    ["M9", 28.78, 26.00],
    ["M9", 28.78, 32.00],
    ["M9", 28.78, 38.00],
    ["M9", 28.78, 76.00],
    ["M9", 28.78, 82.00],
    ["M9", 28.78, 88.00],
    ["M9", 28.78, 126.00],
    ["M9", 28.78, 132.00],
    ["M9", 28.78, 138.00],
    ["M9", 71.98, 26.00],
    ["M9", 71.98, 32.00],
    ["M9", 71.98, 38.00],
    ["M9", 71.98, 76.00],
    ["M9", 71.98, 82.00],
    ["M9", 71.98, 88.00],
    ["M9", 71.98, 126.00],
    ["M9", 71.98, 132.00],
    ["M9", 71.98, 138.00],
    ["M9", 79.18, 26.00],
    ["M9", 79.18, 32.00],
    ["M9", 79.18, 38.00],
    ["M9", 79.18, 76.00],
    ["M9", 79.18, 82.00],
    ["M9", 79.18, 88.00],
    ["M9", 79.18, 126.00],
    ["M9", 79.18, 132.00],
    ["M9", 79.18, 138.00],
]
sources.VSS = [
    ["M9", 17.98, 1.57],
    ["M9", 17.98, 7.00],
    ["M9", 17.98, 13.00],
    ["M9", 17.98, 51.00],
    ["M9", 17.98, 57.00],
    ["M9", 17.98, 63.00],
    ["M9", 17.98, 101.00],
    ["M9", 17.98, 107.00],
    ["M9", 17.98, 113.00],
    ["M9", 17.98, 151.00],
    ["M9", 17.98, 157.00],
    ["M9", 17.98, 163.00],
    ["M9", 25.18, 1.57],
    ["M9", 25.18, 7.00],
    ["M9", 25.18, 13.00],
    ["M9", 25.18, 51.00],
    ["M9", 25.18, 57.00],
    ["M9", 25.18, 63.00],
    ["M9", 25.18, 101.00],
    ["M9", 25.18, 107.00],
    ["M9", 25.18, 113.00],
    ["M9", 25.18, 151.00],
    ["M9", 25.18, 157.00],
    ["M9", 25.18, 163.00],
    ["M9", 32.38, 1.57],
    ["M9", 32.38, 7.00],
    ["M9", 32.38, 13.00],
    ["M9", 32.38, 51.00],
    ["M9", 32.38, 57.00],
    ["M9", 32.38, 63.00],
    ["M9", 32.38, 101.00],
    ["M9", 32.38, 107.00],
    ["M9", 32.38, 113.00],
    ["M9", 32.38, 151.00],
    ["M9", 32.38, 157.00],
    ["M9", 32.38, 163.00],
    ["M9", 68.38, 1.57],
    ["M9", 68.38, 7.00],
    ["M9", 68.38, 13.00],
    ["M9", 68.38, 51.00],
    ["M9", 68.38, 57.00],
    ["M9", 68.38, 63.00],
    ["M9", 68.38, 101.00],
    ["M9", 68.38, 107.00],
    ["M9", 68.38, 113.00],
    ["M9", 68.38, 151.00],
    ["M9", 68.38, 157.00],
    ["M9", 68.38, 163.00],
    ["M9", 75.58, 1.57],
    ["M9", 75.58, 7.00],
    ["M9", 75.58, 13.00],
    ["M9", 75.58, 51.00],
    ["M9", 75.58, 57.00],
    ["M9", 75.58, 63.00],
    ["M9", 75.58, 101.00],
    ["M9", 75.58, 107.00],
    ["M9", 75.58, 113.00],
    ["M9", 75.58, 151.00],
    ["M9", 75.58, 157.00],
    ["M9", 75.58, 163.00],
    ["M9", 82.78, 1.57],
    ["M9", 82.78, 7.00],
    ["M9", 82.78, 13.00],
    ["M9", 82.78, 51.00],
    ["M9", 82.78, 57.00],
    ["M9", 82.78, 63.00],
    ["M9", 82.78, 101.00],
    ["M9", 82.78, 107.00],
    ["M9", 82.78, 113.00],
    ["M9", 82.78, 151.00],
    ["M9", 82.78, 157.00],
    ["M9", 82.78, 163.00],
]
