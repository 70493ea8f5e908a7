# Gilleleje-SGE

Gilleleje-SGE is the sparse-matrix gather and merge engine of a graph
analytics accelerator. It merges 16 column-sorted CSR nonzero streams in a
tree of 15 two-input comparator nodes, issues one vector read for each
distinct column from a pool of 128 tags, keeps the waiting nonzeros in linked
lists in four waiter slices, and multiplies each nonzero by its BF16 vector
element into an FP32 product for one of four row-accumulator outputs. It
sustains one nonzero per cycle at 1.1 GHz in ASAP7, on the memory release in
which each slice's waiter store is two 128x64 banks (eight single-port macros
and one 1R1W tag table).

<img src="runs/place.png" alt="Placed block" width="240">

The picture is the placed block of run P3 (the floorplan is the same in P4 and P5): the eight waiter banks in two
back-to-back columns in the east half, the tag table north of centre, the
merge tree and streams over the west half.

## Status

The block is **not signed off**. The RTL, the reference model, the Murphi
models, the testbench and the flow through placement are complete at full
size, and `make ci` passes from a clean clone (run P5). Scan stitching, the
clock tree, routing, GDS, the hand-off views and the full `signoff` run are
the open work; first trials of scan and the clock tree are recorded in
`runs/runs.rst` section 6. The open items are listed in `signoff/pending`.
Known limits of the design: the first-product latency of 8 cycles meets its
limit with no margin, and with 3 slices (accepted by the requirements) the
reference model sustains only 992 nonzeros per 1000 cycles on long columns,
so the block is built with 4.

The targets are compared below with the latest measured figures. Each names
the run that gave it (see `runs/runs.rst`) and the commit it ran on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate (FIGURE sustained_nz_per_kcycle) | at least 1000 | 1000 | B4, 461f8d9 |
| First-product latency (FIGURE response_latency_cycles) | at most 8 | 8 | B4, 461f8d9 |
| RTL against the pre-release model, cycle for cycle | exact | exact over 12,979 cycles | B4, 461f8d9 |
| Waiter path slack per slice, no added stage | at least 0 ps | 518 to 533 ps (placed, SS) | C1, 1c4ef75 |
| Setup at placement, SS 0.63 V 100 C, 5% OCV | WNS at least -45 ps | +4.2 ps worst slack with scan-ready flops; -52.2 to -61.4 ps in trials with scan flops swapped in (not in `make` yet) | P5, 810bc24; runs section 6 |
| Setup and hold after routing, SS and FF | 0 ps | not run yet | |
| SLVT share of cells | at most 32% | 8.4% (placed) | C1, 1c4ef75 |
| Idle standard-cell power against full load | at most 15% | 9.74% (0.964 of 9.898 mW, synthesized netlist, typical corner, no clock tree) | C2, 9901f7c |
| Static IR drop per rail | at most 3% | not run yet | |
| Cells | 96,000 ceiling, 48,000 planned | 38,530 at first synthesis | S1, bd969dc |
| Coverage (lines, branches) | 90% | 100%, 100% | B4, 461f8d9 |
| Mutants (all, control) | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | B4, 461f8d9 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, regenerates the
workload and compares it with the committed one, runs the reset and own-check
failure tests, takes the block through placement, and runs the early sign-off
check, the floorplan check, the Vt count and the waiter-path check on the
placed database.

Other targets are `make synth`, `make floorplan`, `make place`, `make model`
(the two Murphi models and the model's self-tests, outside CI), `make bench`,
`make checks` and `make workload`. Everything is built under `build/`.

The project needs these tools, all on the machine image: the `signoff`
command, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`) and the ASAP7
platform in it, Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3 and Tcl. `make model` also needs Debian's `rumur` package. Only
`signoff` signs the block off, and only its verdict SIGNOFF PASS counts.

## Repository

| Folder | Content |
|---|---|
| `doc/` | Block specification, interface specification, design review, integration notes |
| `rtl/`, `macros/` | SystemVerilog RTL, one module per file; behavioural SRAM models |
| `model/` | Cycle-accurate reference model and workload generator; Murphi models |
| `tb/` | Self-checking top-level testbench |
| `tests/cases/` | Generated workload and trace; bad inputs of the own checks |
| `constraints/`, `flow/` | SDC for both modes; ORFS settings and Tcl scripts by stage |
| `scripts/` | Macro set, floorplan check and the checks that `signoff` does not make |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `runs/` | Run table, run records and the layout picture |
