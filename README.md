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

The picture is the routed block of run R9 (commit e063e3e) from its GDS:
routing metals M2 to M7, the supply straps on M8 and M9 as outlines. The
eight waiter banks stand in two back-to-back columns in the east half, the
tag table north of them, the merge tree and the streams over the west half.

## Status

The block is **not signed off**. Run R9 is `make signoff
SIGNOFF_ARGS=--record` from a clean clone of commit e063e3e: it reached GDS
with no routing violation and ran `signoff run signoff/sge.toml` in full
(runs/runs.rst section 10). Its verdict is a failure. Its pending list was
still that of run R7, so nine checks failed only because a pending row
found nothing to excuse; those rows are gone. What fails is in
`signoff/pending` with its figure and cause:

- slack: setup misses by 25.1 ps at SS on 2 endpoints, the enable of the
  tag pool's root clock gate, which is clocked early in the tree; hold
  misses by 4.4 ps at FF on 2 endpoints from the input `st_last[5]`.
- clocks: clock slew 69.6 ps at TT against 60 ps on 11 of 9,647 clock
  pins (slice 0's product registers).
- ir: VDD drops 3.63% at a waiter bank of slice 3, against 3%.
- idle power (own check): the static timer crashes (signal 11) reading the
  routed netlist with its parasitics and the workload's activity, so no
  idle share is measured on the routed block.
- The verdict line: `SIGNOFF FAIL sge (not signed off): 16 passed; failed:
  gatesim, equiv, rtl, structure, crossings, power, drc, electrical,
  constrained; open: ir, slack, clocks`. Of these, gatesim, equiv, rtl,
  structure, crossings, power, drc, electrical and constrained found
  nothing but their stale pending rows.

Closed: full scan in 16 chains stitched by script and traced in CI, clock
trees with both domains balanced and the memories on the register tree,
routing with no overflow and no violation, GDS with no DRC marker on the
windows checked, the hand-off views, `make signoff` from a clean checkout,
line and branch coverage in CI, and the RTL freeze (specification section
9, with one later change for the rtl check). In R9 the final netlist is
proved equal to the RTL and to the synthesized netlist, the gate-level
bench passes on it, no pin breaks a slew or capacitance limit, and port
skew is met at every corner.

Open, besides the misses above: a routed-block repair stage (`make eco`)
that does not complete yet (trials E1 to E5), and the known limits of the
design: the first-product latency of 8 cycles meets its limit with no
margin, and with 3 slices (accepted by the requirements) the reference
model sustains only 992 nonzeros per 1000 cycles on long columns, so the
block is built with 4.

The targets are compared below with the measured figures. Each names the
run that gave it (see `runs/runs.rst`) and the commit it ran on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate (FIGURE sustained_nz_per_kcycle) | at least 1000 | 1000 (RTL bench) | R9, e063e3e |
| First-product latency (FIGURE response_latency_cycles) | at most 8 | 8 (RTL bench) | R9, e063e3e |
| RTL against the pre-release model, cycle for cycle | exact | exact over 12,979 cycles | R9, e063e3e |
| Setup, SS 0.63 V 100 C, 5% OCV | 0 ps | -25.1 ps, TNS -33.5 ps, 2 endpoints (sign-off) | R9, e063e3e |
| Hold, SS and FF | 0 ps | -4.4 ps at FF, 2 endpoints; +10.7 ps at SS (sign-off) | R9, e063e3e |
| Clock slew at TT | at most 60 ps | 69.6 ps, 11 of 9,647 clock pins over (sign-off) | R9, e063e3e |
| Port skew at SS, core_clk | at most 45.45 ps | 39.3 ps (sign-off) | R9, e063e3e |
| Routing | no violation | 0 after 5 passes; DRC 0 markers (sign-off) | R9, e063e3e |
| Final netlist against the RTL (sign-off rtl) | pass | 327 outputs and 9,763 registers proved equal | R9, e063e3e |
| Gate-level bench on the final netlist | pass | every test passes from every start | R9, e063e3e |
| Four-state reset simulation, no unknown control output | none | none (routed block) | R9, e063e3e |
| Static IR drop per rail | at most 3% | VDD 3.63%, VSS 2.41% (sign-off, workload activity) | R9, e063e3e |
| Cells | 96,000 ceiling, 48,000 planned | 50,115 standard cells, 62.6% of the core | R9, e063e3e |
| Coverage (lines, branches) | 90% | 100%, 100% | R9, e063e3e |
| Mutants (all, control) | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | R9, e063e3e |
| Waiter path slack per slice, no added stage | at least 0 ps | 429.9 ps worst (routed block, SS, extracted parasitics) | R9, e063e3e |
| SLVT share of cells | at most 32% | 7.15% (routed block) | R9, e063e3e |
| Idle standard-cell power against full load | at most 15% | 4.24% (netlist after global routing, typical corner, no parasitics); error on the routed block (timer crash) | O5, d2200d2; R9 |
| Scan shift through all 16 chains | every chain | 16 of 16 on the routed block | R9, e063e3e |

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
through every chain and the idle power against full load. Run R9 took
about 4 h 15 min on 12 threads, 2 h 8 min of it in detailed routing. `make signoff SIGNOFF_ARGS=--record` also writes the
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
