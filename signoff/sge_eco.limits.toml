# Gilleleje-SGE revision 2 (functional ECO): limits from the block specification, the same as sge

kind  = "block"
kit   = "asap7"
cells = 96000                       # ceiling: twice the 48,000-cell estimate

related_clocks = [["core_clk", "ctl_clk"]]   # ctl_clk is core_clk divided by two, edge-aligned

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer        = "M7"             # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw = { fakeram7_128x64 = 2.0, fakeregfile_128x64 = 2.0 }   # per active macro, estimate

# Clocks

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.909              # 1.1 GHz
uncertainty_ns = [0.008, 0.027]     # hold, setup

[[timing.clock]]
name           = "ctl_clk"
modes          = ["func"]
period_ns      = 1.818              # core clock divided by two
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["scan_shift"]
period_ns      = 10.0               # 100 MHz shift
uncertainty_ns = [0.008, 0.027]

# Ports

[[timing.port]]
name   = ["core_clk", "ctl_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name      = ["st_*"]                # streams, west edge, fetchers adjacent
modes     = ["func"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["vreq_*", "vrsp_*"]    # vector request and responses, north edge, buffer across the tile
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8

[[timing.port]]
name      = ["prod_*"]              # products, east edge
modes     = ["func"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["s_axi_*"]             # AXI4-Lite on ctl_clk, south edge
modes     = ["func"]
input_ns  = [0.0, 0.91]
output_ns = [0.0, 0.91]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["*"]                   # resets and scan ports in functional mode
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Goals

[[goal]]
figure = "bench_sustained_nz_per_kcycle"   # FIGURE sustained_nz_per_kcycle, workload run
min    = 1000                              # one nonzero per cycle

[[goal]]
figure = "bench_response_latency_cycles"   # FIGURE response_latency_cycles, first product after an uncontended response
max    = 8

[[goal]]
figure = "die_area_um2"                    # outline at RTL freeze: 106.704 x 170.64 um, 1.6:1, 54% starting utilization
max    = 18208
