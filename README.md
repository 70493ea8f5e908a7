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

<img src="runs/layout.png" alt="Routed block" width="240">

The picture is the routed block of run R7 (commit 7153a7a) from its GDS:
routing metals M2 to M7, the supply straps on M8 and M9 as outlines. The
eight waiter banks stand in two back-to-back columns in the east half, the
tag table north of them, the merge tree and the streams over the west half.

## Status

The block is **not signed off**. Run R7 is `make signoff
SIGNOFF_ARGS=--record` from a clean clone of commit 7153a7a: it reached GDS
with no routing violation and ran `signoff run signoff/sge.toml` in full
(runs/runs.rst section 8). Its verdict is a failure, and every miss stands
in `signoff/pending` with its figure and cause:

- One clock pin dropped by the clock tree builder (a fine clock gate in
  slice 2, eight registers unclocked) fails structure, crossings, equiv,
  rtl, gatesim, and stops power and ir. Commit 4ccd5ca joins such pins
  again after the tree; a session on R7's placement shows the drop and the
  repair, but no full run has used it yet.
- Setup misses by 24.6 ps (49 endpoints) and hold by 6.0 ps (5 endpoints).
- Three pins over the slew limit, a port skew 1.5 ps over its limit, and
  two DRC rules broken around the supply grid's vias (160 markers on the
  windows checked).
- The verdict line: `SIGNOFF FAIL sge (not signed off): 15 passed; failed:
  gatesim, equiv, rtl, structure, crossings, power, ir, drc, clocks,
  electrical, constrained; open: slack`. The project's own checks on the
  routed block pass (floorplan and scan targets, waiter path, SLVT share,
  reset simulation) except the scan shift of the one chain that holds an
  unclocked register, and the idle power, whose workload run fails on the
  final netlist for the same cause.

Closed: full scan in 16 chains stitched by script and traced in CI, clock
trees with both domains balanced and the memories on the register tree,
routing with no overflow and no violation, GDS, the hand-off views,
`make signoff` from a clean checkout, line and branch coverage in CI, and
the RTL freeze (specification section 9, with one later change for the rtl
check). In R7 the sign-off checks design, bench, coverage, mutants, size,
placement, grid, macros, parasitics, corners, lvs, routing, exceptions,
sdc and goals pass.

Open, besides the misses above: a routed-block repair stage (`make eco`)
that does not complete yet (trial E1), and the known limits of the design:
the first-product latency of 8 cycles meets its limit with no margin, and
with 3 slices (accepted by the requirements) the reference model sustains
only 992 nonzeros per 1000 cycles on long columns, so the block is built
with 4.

The targets are compared below with the measured figures. Each names the
run that gave it (see `runs/runs.rst`) and the commit it ran on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate (FIGURE sustained_nz_per_kcycle) | at least 1000 | 1000 (RTL bench) | R7, 7153a7a |
| First-product latency (FIGURE response_latency_cycles) | at most 8 | 8 (RTL bench) | R7, 7153a7a |
| RTL against the pre-release model, cycle for cycle | exact | exact over 12,979 cycles | R7, 7153a7a |
| Setup, SS 0.63 V 100 C, 5% OCV | 0 ps | -24.6 ps, TNS -467.5 ps, 49 endpoints (sign-off) | R7, 7153a7a |
| Hold, SS and FF | 0 ps | -6.0 ps at FF, -4.2 ps at SS, 5 endpoints (sign-off) | R7, 7153a7a |
| Routing | no violation | 0 after 7 passes; DRC 160 markers in 2 rules at the supply grid (sign-off) | R7, 7153a7a |
| Final netlist against the RTL (sign-off rtl) | pass | fails on R7 (dropped clock pin); passes on the scan-replaced synthesized netlist | R7, 7153a7a; S7, 33aa1cb |
| Gate-level bench on the final netlist | pass | fails on R7 (dropped clock pin) | R7, 7153a7a |
| Four-state reset simulation, no unknown control output | none | none (routed block) | R7, 7153a7a |
| Static IR drop per rail | at most 3% | sign-off: error (no activity); flow's own analysis 1.1% on VDD | R7, 7153a7a |
| Cells | 96,000 ceiling, 48,000 planned | 50,395 standard cells, 62.8% of the core | R7, 7153a7a |
| Coverage (lines, branches) | 90% | 100%, 100% | R7, 7153a7a |
| Mutants (all, control) | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | R7, 7153a7a |
| Waiter path slack per slice, no added stage | at least 0 ps | 394.0 ps worst (slice 3, routed block, SS, extracted parasitics) | R7, 7153a7a |
| SLVT share of cells | at most 32% | 7.17% (routed block) | R7, 7153a7a |
| Idle standard-cell power against full load | at most 15% | 4.24% (netlist after global routing, typical corner, no parasitics); error on the routed block (workload fails, dropped clock pin) | O5, d2200d2; R7 |
| Scan shift through all 16 chains | every chain | 15 of 16 on the routed block; chain 13 holds a register of the dropped clock pin | R7, 7153a7a |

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
through every chain and the idle power against full load. Run R7 took
about four and a half hours on 8 threads, 2 h 48 min of it in detailed
routing. `make signoff SIGNOFF_ARGS=--record` also writes the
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
