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

<img src="runs/block.png" alt="Routed block by unit" width="360">

The picture is the routed block of run R12 (commit c3e639a), drawn from
its database by `make block-picture`. Run R13, the release run of 1.0.1,
built the same layout (its DEF and netlist equal R12's byte for byte). The
picture shows the nine memories as labelled boxes (slice.bank, and the tag
table), each standard cell in the colour of its unit, and the pins on the
four edges in the colour of their interface. Cells whose names carry no
unit take the unit of their neighbours (runs/block.txt gives the key). The
streams enter on the west edge, the vector interface is on the north edge,
the products leave on the east edge and the AXI port is on the south edge.
runs/layout.png shows the same run's GDS.

## Revision 2

Revision 2 (release 1.1, planned) adds the tag-stall counter
`TAG_STALL_COUNT` at 0x028 and sets the `ID` revision field to 2
(doc/interface.rst, section 4.1). It is made as a functional ECO on the
routed block of release 1.0.1: `eco/rtl.patch`, `eco/model.patch` and
`eco/tb.patch` are applied to a copy of the sources (`make eco-src`), the
copy is synthesized with the frozen script (`make eco-synth`), and `make
eco` edits the routed database, routes the changed nets and runs the final
stage. `signoff/sge_eco.toml` is its sign-off configuration.

Revision 2 is **not signed off** and release 1.1 has **not** been made. The
patched copy passes the sign-off command's lock, design and bench checks
(16 of 16 runs, sustained rate 1000, latency 8), coverage (601 of 601
lines, 271 of 271 branches) and mutants (27 of 30 and 20 of 20; 28 of 30
with `--seed 2`), and the RTL clock-gate bench with 27 gates. The ECO's
trials (runs/eco.rst) routed the changed nets with no marker, 560 nets
rerouted and 275 cells added, but that database had the counter flops'
clocks unconnected. The rerun with the fix added 408 cells (135 of them
hold delay cells), and its route, the final stage, the sign-off run of
`sge_eco`, its own checks and its views have not run.
`make signoff` now runs both levels and has not been run from a clean
checkout. The test command `make ci` passed on a clean clone of 1d8ab64
with an empty HOME in about 13 minutes.

## Status

The block is **signed off**: run R13 (`make signoff SIGNOFF_ARGS=--record
NUM_CORES=12` from a clean clone of 2a4d44e) reached GDS with no routing
violation, and its `signoff run signoff/sge.toml` gave `SIGNOFF PASS sge:
28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`. Then `signoff run signoff/sge.toml --release` on the same
checkout gave `SIGNOFF PASS sge: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`. Every own check on the routed block
passes, the read-back of the hand-off views included, and `make signoff`
exited with status 0.

The Liberty models now agree with the block's own port timing within
2.26 ps at SS and 1.88 ps at FF on all 128 judged values. Releases up to
1.0 wrote them while the constraints set the port loads, and OpenSTA kept
each removed load in the output's base time, so their clock-to-output was
10 to 22 ps late (tests/cases/views). A model carries one clock-to-output
per output, and at FF the block can drive an output up to 21.3 ps before
it, which the integration notes (section 9.2) tell the integrator to allow
for at the receiving side.

Setup is met by 1.9 ps at SS, at the enable of a fine clock gate in the
response unit, with no margin to spare. Open besides: the routed-block
repair stage (`make eco`), whose detailed route does not finish in
reasonable time (trial E6, not needed by R12 or R13), and the known limits
of the design: the first-product latency of 8 cycles meets its limit with
no margin, and with 3 slices (accepted by the requirements) the reference
model sustains only 992 nonzeros per 1000 cycles on long columns, so the
block is built with 4. Three survivors of the mutant check's default draw
(12, 14 and 22) and two of the draw with `--seed 2` (7 and 29) change no
output in functional mode; the design review gives the argument and the
probe for each.

The targets are compared below with the measured figures of run R13
(`make signoff SIGNOFF_ARGS=--record NUM_CORES=12` from a clean clone of
commit 2a4d44e, runs/runs.rst section 12); runs/signoff.csv is its record.
R13 repeated every figure of R12 to the digit but the RTL simulation time.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks | R13, 2a4d44e |
| Sustained rate (FIGURE sustained_nz_per_kcycle) | at least 1000 | 1000 (RTL bench) | R13, 2a4d44e |
| First-product latency (FIGURE response_latency_cycles) | at most 8 | 8 (RTL bench) | R13, 2a4d44e |
| RTL against the pre-release model, cycle for cycle | exact | exact over 12,979 cycles | R13, 2a4d44e |
| Die area (goal) | at most 18,208 um2 | 18,208 um2, 106.704 x 170.64 um | R13, 2a4d44e |
| Setup, SS 0.63 V 100 C, 5% OCV | 0 ps | +1.9 ps (sign-off) | R13, 2a4d44e |
| Hold, every corner | 0 ps | +4.1 ps at FF, +7.6 ps at TT, +10.8 ps at SS (sign-off) | R13, 2a4d44e |
| Clock slew at TT | at most 60 ps | 49.2 ps (sign-off) | R13, 2a4d44e |
| Port skew at SS, core_clk | at most 45.45 ps | 28.1 ps (sign-off) | R13, 2a4d44e |
| Data slew | at most 320 ps | 282.2 ps at SS, no pin over at any corner (sign-off) | R13, 2a4d44e |
| Routing | no violation | 0 after 5 passes; LVS trace clean (sign-off) | R13, 2a4d44e |
| DRC (sign-off deck on a draw of windows) | 0 markers | 0 on the run's 40 of 198 windows, and 0 on each of four further draws of 40 (seeds 1 to 4) | R13, 2a4d44e |
| Final netlist against the RTL (sign-off rtl) | pass | 327 outputs and 9,763 registers proved equal | R13, 2a4d44e |
| Gate-level bench on the final netlist | pass | every test passes from every start | R13, 2a4d44e |
| Static IR drop per rail | at most 3% | VDD 1.70%, VSS 1.33% (sign-off, workload activity) | R13, 2a4d44e |
| Power at TT on the workload | \- | 64.09 mW (sign-off) | R13, 2a4d44e |
| Cells | 96,000 ceiling, 48,000 planned | 50,931 standard cells, 63.1% of the core | R13, 2a4d44e |
| Coverage (lines, branches) | 90% | 100%, 100% | R13, 2a4d44e |
| Mutants (all, control) | 85%, 70% | 27 of 30, 20 of 20 | R13, 2a4d44e |
| Waiter path slack per slice, no added stage | at least 0 ps | 396.3 ps worst (routed block, SS, extracted) | R13, 2a4d44e |
| SLVT share of cells | at most 32% | 7.03% (routed block) | R13, 2a4d44e |
| Idle standard-cell power against full load | at most 15% | 13.28% (routed block, extracted) | R13, 2a4d44e |
| Four-state reset simulation, no unknown control output | none | none (routed block) | R13, 2a4d44e |
| RTL clock gates silent in the idle window | all 26 | all 26, for 1,932 of 1,999 idle cycles | R13, 2a4d44e |
| Scan shift through all 16 chains | every chain | 16 of 16 on the routed block | R13, 2a4d44e |
| Views read back | agree | every check passes; port timing 128 of 128 within 3 ps or 1% (runs/views_readback.rst) | R13, 2a4d44e |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the flow from
synthesis to placement with scan, and beside it the sign-off command's lock,
design, bench, coverage and mutant checks, the RTL clock-gate bench, the
workload regeneration against the committed workload, the reset simulation
and the own checks on their bad inputs; once the block is placed it runs the
early sign-off check, the floorplan and scan chain checks with their failure
cases, the Vt count and the waiter-path check. A clean-clone run of
1bb06ad with an empty HOME took 11 min 42 s on this machine.

`make signoff` rebuilds the block from an empty flow folder to GDS, writes
the hand-off views (`make views`: GDS, LEF, Liberty at SS and FF, netlist,
SPEF and the SDC of each mode in `build/handoff`), runs `signoff run
signoff/sge.toml` in full, then the project's own checks on the routed
block (floorplan and scan targets, waiter-path slack per slice, SLVT share,
four-state reset simulation, RTL clock-gate bench, scan shift through every
chain, idle power against full load) and the read-back of the views
(`make views-readback`), and exits with status 0 only when all of them
pass. Run R13 took 1 h 26 min from synthesis to the final stage on 12
threads and 2 h 1 min in all. `make signoff SIGNOFF_ARGS=--record` also
writes the run's figures to runs/signoff.csv.

`make eco` is a routed-block repair stage that is not part of `make
signoff`: its detailed route passes over the whole block and did not finish
in trial E6 (runs.rst section 11.3). Other targets are `make synth`, `make
floorplan`, `make place`, `make cts`, `make route`, `make final`, `make
model` (the two Murphi models and the model's self-tests, outside CI), `make
bench`, `make checks`, `make check-gates`, `make workload` and `make
block-picture`. Everything is built under `build/`.

The project needs these tools, all on the machine image: the `signoff`
command, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`) and the ASAP7
platform in it, Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3 and Tcl. `make model` also needs Debian's `rumur` package. Only
`signoff` signs the block off, and only its verdict SIGNOFF PASS counts.

## Repository

| Folder | Content |
|---|---|
| `doc/` | Block specification, interface specification, design review, rebank record, integration notes |
| `rtl/`, `macros/` | SystemVerilog RTL, one module per file; behavioural SRAM models |
| `model/` | Cycle-accurate reference model and workload generator; Murphi models |
| `tb/` | Self-checking top-level testbench; RTL clock-gate and append-queue bench |
| `tests/cases/` | Generated workload and trace; bad inputs of the own checks; smallest cases of tool faults; mutant patches and probe |
| `constraints/`, `flow/` | SDC for both modes; ORFS settings and Tcl scripts by stage |
| `scripts/` | Macro set, floorplan check, grid comparison, pictures and the checks that `signoff` does not make |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `runs/` | Run table, run records, the pictures of the block and the sign-off record |

## Release

Release 1.0.1 is commit 2a4d44e, tag v1.0.1. Its release run is R13:
`make signoff SIGNOFF_ARGS=--record NUM_CORES=12` from a clean clone of
2a4d44e gave `SIGNOFF PASS sge: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`, every own check and the views'
read-back passed inside the run, and make exited with status 0. Then
`signoff run signoff/sge.toml --release` on the same checkout gave
`SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults` (its record check compares the figures with
runs/signoff.csv). Sign-off's DRC in both checked 40 of the die's 198
windows, the same draw, with no marker; four further draws of 40 windows
each (`signoff run signoff/sge.toml --only drc --seed N`, N from 1 to 4)
found none either. The report does not name the windows, so how many
distinct windows the five draws covered is not known (runs/runs.rst
section 12.3).

The run built the hand-off views in `build/handoff`: the GDS, the LEF
abstract, Liberty models at SS and FF, the final netlist with its 16 scan
chains, the SPEF and the SDC of each mode. None of them is committed;
`make signoff` rebuilds them. Against release 1.0 (commit c3e639a, run
R12) the layout is unchanged, the Liberty models are new (written without
port loads), the views' read-back also gives the early clock-to-output of
every output, and the bench's product test gains a pass with the outputs
stalled. The commits after 2a4d44e change only the records, the documents,
the pending list and the mutant cases in tests/cases/mutants.
