# ============================================================================
# sge.toml : sign-off configuration of the sge block
# ============================================================================
include = "signoff/sge.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/sge/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/sge/base/6_final.odb"
gds   = "build/flow/results/asap7/sge/base/6_final.gds"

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
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctl_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized by three flip-flops in its own domain"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
