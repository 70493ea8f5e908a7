# ============================================================================
# cell_models.py : simulation models of the kit cells from Liberty
# ============================================================================

import glob
import gzip
import os
import re

from check_common import CheckError, require_tool, run

FLAVOURS = ["RVT", "LVT", "SLVT"]
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]

# Yosys reads no function from a statetable, so the clock gates get their
# own model: a latch open while the clock is low, and an AND
CLOCK_GATE = """\
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;
  reg    enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule
"""

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(?:R|L|SL))\s+\S")


def liberty_files(flow_home):
    directory = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if not found:
                raise CheckError(f"no typical Liberty for {group} {flavour} in {directory}")
            files.append(found[0])
    return files


def liberty_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.MULTILINE)


def netlist_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = INSTANCE.match(line)
                if match:
                    cells.add(match.group(1))
    return cells


def build(build_dir, netlists, timeout=600):
    """Write cell models for the netlists and return their path."""
    require_tool("yosys")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    os.makedirs(build_dir, exist_ok=True)
    output = os.path.join(build_dir, "asap7_cells.v")
    log = os.path.join(build_dir, "cell_models.log")

    files = liberty_files(flow_home)
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {output}"], log, timeout)

    with open(output) as handle:
        modelled = set(re.findall(r"^module (\w+)", handle.read(), re.MULTILINE))
    gates = set()
    for path in files:
        gates |= {cell for cell in liberty_cells(path) if cell.startswith("ICG")}

    # Cells that the netlists use and nothing models
    extra = []
    for cell in sorted(netlist_cells(netlists) - modelled):
        if cell in gates:
            extra.append(CLOCK_GATE.format(name=cell))
        elif PHYSICAL.match(cell):
            extra.append(f"module {cell};\nendmodule\n")
        else:
            raise CheckError(f"no model for cell {cell}")
    with open(output, "a") as handle:
        handle.write("\n" + "\n".join(extra))
    return output
