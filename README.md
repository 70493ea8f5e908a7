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

The picture is the placed block of run P3, from before scan: the eight
waiter banks in two back-to-back columns in the east half, the tag table
north of centre, the merge tree and the streams over the west half. No
routed layout picture exists yet, because no run has reached GDS.

## Status

The block is **not signed off**. The RTL is frozen at commit d2200d2
(specification section 9). Runs R4 (commit 1084359) and R5 (d2200d2)
are `make signoff` runs from clean clones; their progress and figures are
below and in `runs/runs.rst` section 7. R5 was stopped in detailed routing
to free the cores, and R4 was in its third detailed-routing pass (1,901
violations after the second) when work stopped. Neither has reached GDS, so
no full sign-off verdict exists: the layout, decks and timing groups of
`signoff` (placement, macros, grid, routing, antenna, power, ir, drc, lvs,
corners, parasitics, slack, clocks, electrical) have not run on a routed
block, and the figures below come from the flow's own reports, sessions of
the project's own, and `signoff --only` runs with the global-route
database standing in for the final one. The misses found so far are listed
in `signoff/pending`: setup and hold after the tree and at global route,
the rtl check's pairing of unpacked arrays, and the record file that no
full run has written yet.

Closed so far: full scan in 16 chains stitched by script and traced in CI,
clock trees with the two domains balanced to each other and the memories
on the register tree, global routing with no overflow, the hand-off view
and `make signoff` targets, line and branch coverage in CI, and the RTL
freeze. Known limits of the design: the first-product latency of
8 cycles meets its limit with no margin, and with 3 slices (accepted by the
requirements) the reference model sustains only 992 nonzeros per 1000
cycles on long columns, so the block is built with 4.

The targets are compared below with the measured figures. Each names the
run that gave it (see `runs/runs.rst`) and the commit it ran on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate (FIGURE sustained_nz_per_kcycle) | at least 1000 | 1000 | B5, d2200d2 |
| First-product latency (FIGURE response_latency_cycles) | at most 8 | 8 | B5, d2200d2 |
| RTL against the pre-release model, cycle for cycle | exact | exact over 12,979 cycles | B5, d2200d2 |
| Waiter path slack per slice, no added stage | at least 0 ps | 487.7 ps worst (after global routing, SS, parasitics estimated from placement) | O5, d2200d2 |
| Setup, SS 0.63 V 100 C, 5% OCV | 0 ps | -54.9 ps, TNS -188 ps at global route (flow report) | R5, d2200d2 |
| Hold, SS and FF | 0 ps | -43.2 ps after the tree (flow report) | R5, d2200d2 |
| SLVT share of cells | at most 32% | 6.62% (after global routing) | O5, d2200d2 |
| Idle standard-cell power against full load | at most 15% | 4.24% (0.592 of 13.984 mW, netlist after global routing with its clock tree, typical corner, no parasitics) | O5, d2200d2 |
| Static IR drop per rail | at most 3% | not measured yet (needs the routed block) | |
| Scan shift through all 16 chains | every chain | 16 of 16 pass (638 or 639 flops on core_clk, 59 on ctl_clk) | O5, d2200d2 |
| Equivalence, crossings, structure, gate-level bench | pass | pass (netlist after global routing) | S5, d2200d2 |
| Final netlist against the RTL (sign-off rtl) | pass | fails: 305 of 9,308 registers, because the netlist names unpacked arrays (credits, masks, marker counts) by flat bit and the check pairs them with the wrong RTL registers | S5, d2200d2; S6 |
| Cells | 96,000 ceiling, 48,000 planned | 46,616 after global routing (62.3% of the core) | R5, d2200d2 |
| Coverage (lines, branches) | 90% | 100%, 100% | B5, d2200d2 |
| Mutants (all, control) | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | B5, d2200d2 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, regenerates the
workload and compares it with the committed one, runs the reset and own-check
failure tests, takes the block through placement with scan, and runs the
early sign-off check, the floorplan and scan chain check with its failure
cases, the Vt count and the waiter-path check on the placed database.

`make signoff` rebuilds the block from an empty flow folder to GDS, writes
the hand-off views (`make views`: GDS, LEF, Liberty at both corners,
netlist, SPEF and SDC in `build/handoff`), runs `signoff run
signoff/sge.toml` in full, and then the project's own checks on the routed
block: the floorplan and scan target check, the waiter-path slack per slice,
the SLVT share, the four-state reset simulation, the scan shift simulation
through every chain and the idle power against full load. It takes about
two hours on 8 threads. `make signoff SIGNOFF_ARGS=--record` also writes the
run's figures to `runs/signoff.csv`.

Other targets are `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make model` (the two Murphi models and the
model's self-tests, outside CI), `make bench`, `make checks` and
`make workload`. Everything is built under `build/`.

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
