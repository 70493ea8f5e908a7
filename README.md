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

Revision 2 adds the tag-stall counter `TAG_STALL_COUNT` at 0x028 and sets
the `ID` revision field to 2 (doc/interface.rst, section 4.1). It is made as
a functional ECO on the routed base block, which it leaves in place: the new
cells sit in free sites, and only the nets whose pins changed, with a few
neighbours, are routed again.

<img src="runs/block.png" alt="Routed revision 2 block by unit" width="360">

The picture is the routed revision 2 block of run R19E, drawn from its
database by `make eco-block-picture`. It shows the nine memories as
labelled boxes (slice.bank, and the tag table), each standard cell in the
colour of its unit, the 286 cells that the ECO added in white, and the pins
on the four edges in the colour of their interface. Cells whose names carry
no unit take the unit of their neighbours (runs/block.txt gives the key).
The streams enter on the west edge, the vector interface is on the north
edge, the products leave on the east edge and the AXI port is on the south
edge. runs/layout.png shows the GDS of the base block of run R19 (`make
layout-picture`).

## Status

The block is **laid out at both levels and not signed off**. Every limit
of the specification passes at both levels, and both sign-off runs are
`SIGNOFF OPEN` on the same two goals of release 1.2 and on nothing else:
the `core_clk` register skew (67.5 ps against 50 ps) and the power at TT
(64.54 mW against 64.08 mW). The own checks pass at both levels but
`make check-clock`, which fails on the same skew. The figures come from
runs R19 (base) and R19E (revision 2), run on the checkout of commit
921c4bc with the design inputs of commit 248b273 (runs/runs.rst, sections
14.2 and 14.3):

* `signoff run signoff/sge.toml --record -j 6` on R19: `SIGNOFF OPEN sge
  (not signed off): 27 passed; open: goals; not applicable: frozen,
  antenna, rebuilt, levels, faults, record`.
* `signoff run signoff/sge_eco.toml --record -j 6` on R19E: `SIGNOFF OPEN
  sge_eco (not signed off): 28 passed; open: goals; not applicable:
  antenna, rebuilt, levels, faults, record`.
* `make eco-views` on R19E: every view built and read back with no failure.

The RTL carries the mended reset synchronizer. The port handshakes are in
reset while synchronizer stage 3, 4 or 5 is low, so a reset pulse that only
one edge samples keeps them in reset from the cycle before the logic's
reset cycle to the cycle after it (block specification, section 6.2;
interface specification, section 5.1). `bench:reset` fails on the old
synchronizer (runs/runs.rst, section 14). The flow builds the core clock
tree of release 1.2 (block specification, section 6.5), which brought the
mean insertion from 405.4 ps to 293.5 ps at SS and the skew from 90.7 ps to
67.5 ps, short of the 50 ps goal. The skew trim at global route is no
longer in the flow, since in run R18 it left the skew at 66 ps and stopped
detailed routing (DRT-0222). Its script stays in the tree as
flow/clock_trim.tcl, which the flow of commits cf9f4a3 to ec52718 runs.

Open, besides the two goals: the `make signoff` run from a clean checkout
that signs a release off has not been made for this design, so R19 and R19E
are not a release. Run R20, `make final NUM_CORES=12` from a clean clone of
921c4bc, rebuilt R19's final DEF and netlist byte for byte (runs/runs.rst,
section 14.4). Hold is met by 0.35 ps at FF on a waiter bank's address
pin, and setup by 25.4 ps at SS (goal 20 ps). The first-product latency of
8 cycles meets its limit with no margin, and with 3 slices (accepted by the
requirements) the reference model sustains only 992 nonzeros per 1000
cycles on long columns, so the block is built with 4. Three survivors of
the mutant check's draw (12, 14 and 22) change no output in functional
mode; the design review gives the argument and the probe for each. The
block can drive its outputs up to 19.18 ps (FF) and 38.73 ps (SS) earlier
than its timing models' clock-to-output, and the integration notes,
section 9.2, give the allowance for each interface. signoff/pending lists
every open item.

Setup, hold and the waiter-path slack rest on typical-only memory views, so
every slack figure is an **estimate** where its path starts or ends at a
memory. Both memory views carry only the corner `tt_1.0_25.0`, and the
constraints derate the memories' cell delays by 0.90 (early) and 1.10
(late) at every corner and leave their setup and hold checks at the typical
values, while the kit's cells move much further (BUFx2 x1.43 from TT to SS,
x0.75 to FF). `make check-memory-paths` gives the worst such paths on
R19E's final database with the flow's extraction, as constrained and with
the memories' delays and checks scaled like the kit's BUFx2:

| Paths | Check | SS (ps) | SS, kit-scaled | FF (ps) | FF, kit-scaled |
|---|---|---|---|---|---|
| From a memory | setup | +35.3 | -51.5 | +330.7 | +399.1 |
| From a memory | hold | +129.9 | +229.2 | +135.7 | +94.5 |
| Into a memory | setup | +25.4 | +0.5 | +353.2 | +363.9 |
| Into a memory | hold | +31.7 | +14.0 | +0.4 | +14.8 |

The block's worst hold path at FF thus rests wholly on the memory view's
typical hold check, and a bank read at SS that slowed like the kit's cells
would miss setup into the multiplier by about 52 ps.

The targets are compared below with the figures of runs R19E and R19.
runs/signoff.csv is the record of both sign-off runs.

| Target | Limit | Revision 2 (`sge_eco`, R19E) | Base (`sge`, R19) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed, goals open | SIGNOFF OPEN, 27 checks passed, goals open |
| Cells added by the ECO (goal) | at most 495 (1% of 49,508) | 286, none removed, resized or moved | \- |
| Nets rerouted by the ECO (goal) | at most 2,382 (5% of 47,659) | 515 (1.08%) | \- |
| Frozen design (ports, pins, pin order, outline, placement, clock tree, logic) | unchanged but the listed exceptions | 0 changes outside the exceptions | \- |
| Sustained rate, products spread over the four outputs (FIGURE sustained_nz_per_kcycle) | at least 1000 | 1000 (RTL bench) | 1000 |
| First-product latency (FIGURE response_latency_cycles) | at most 8 | 8 (RTL bench) | 8 |
| Die area (goal) | at most 18,208 um2 | 18,208 um2, 106.704 x 170.64 um | 18,208 um2 |
| Setup, SS 0.63 V 100 C, 5% OCV (estimate, typical-only memory views) | 0 ps (goal +20 ps) | +25.4 ps | +31.7 ps |
| Hold, every corner (estimate, typical-only memory views) | 0 ps | +0.35 ps at FF | +0.46 ps at FF |
| Port skew at SS, core_clk | at most 45.45 ps | 31.5 ps | 31.4 ps |
| `core_clk` register skew at SS (goal) | at most 50 ps | **67.5 ps, missed** | **67.4 ps, missed** |
| `core_clk` mean register insertion at SS (`make check-clock`) | at most 330 ps | 293.5 ps | 293.7 ps |
| Clock slew at TT | at most 60 ps | 47.7 ps | 47.7 ps |
| Data slew | at most 320 ps | 294.5 ps at SS, 237.4 at TT, 228.0 at FF | 294.5, 237.4, 227.9 ps |
| Routing | no violation | 0 (sign-off routing check) | 0 |
| DRC (sign-off deck on a draw of windows) | 0 markers | 0 on the run's draw of 40 of 198 windows | 0 |
| Final netlist against the RTL (sign-off rtl, equiv) | pass | pass, against the patched RTL | pass |
| Gate-level bench on the final netlist | pass | 24 of 24 items | 22 of 22 items |
| Static IR drop per rail | at most 3% | VDD 1.71%, VSS 1.34% | VDD 1.71%, VSS 1.34% |
| Power at TT on the workload (goal) | at most 64.08 mW | **64.54 mW, missed** | **64.53 mW, missed** |
| Cell area | \- | 7,619.3 um2 | 7,580.6 um2 |
| Coverage, mutants | 90%; 85% and 70% | pass (patched copy) | pass |
| Waiter path slack per slice, no added stage (estimate, typical-only memory views) | at least 0 ps | 457.2 ps worst | 457.3 ps |
| SLVT share of cells | at most 32% | 10.87% | 10.82% |
| Idle standard-cell power against full load | at most 15% | 5.30% | 5.30% |
| Four-state reset simulation, no unknown control output | none | none | none |
| RTL clock gates silent in the idle window | all | all 27 | all 26 |
| Scan shift through all 16 chains | every chain | 16 of 16, chain 7 with 672 flops | 16 of 16 |
| Views read back | agree | every check passes, port timing 128 of 128 within 3 ps or 1% (`make eco-views`) | not built for the base |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the flow from
synthesis to placement with scan, and beside it the sign-off command's lock,
design, bench, coverage and mutant checks, the RTL clock-gate bench, the
workload regeneration against the committed workload, the reset simulation
and the own checks on their bad inputs; once the block is placed it runs the
early sign-off check, the floorplan and scan chain checks with their failure
cases, the Vt count, the waiter-path check and the memory-path report with
its failure case. For revision 2 it also runs
the lock, design, bench, coverage and mutant checks of `sge_eco` on the
patched copy of the sources, the tag-stall case check and the bench's exit
status on a failing case. A clean clone of 72b74a0 with an empty HOME
passed in 21 min, beside run R20.

`make signoff` builds both levels from empty build folders. It builds the
base block to GDS (`make final`) and then runs two parts side by side: `signoff run signoff/sge.toml` with the project's own checks on that
database (floorplan and scan targets, waiter-path slack per slice, SLVT
share, four-state reset simulation, RTL clock-gate bench, scan shift through
every chain, idle power against full load, clock targets, memory paths), and `make signoff-eco`, which
runs `make eco`, `signoff run signoff/sge_eco.toml`, the same own checks on
the ECO database (`make eco-checks`, with 27 RTL clock gates and the new
scan group) and the hand-off views of revision 2 with their read-back
(`make eco-views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF and the SDC
of each mode in `build/handoff`). It exits with status 0 only when all of
them pass. `SIGNOFF_ARGS=--record` writes both runs' figures to
runs/signoff.csv.

`make eco` applies `eco/rtl.patch`, `eco/model.patch` and `eco/tb.patch` to
a copy of the sources (`make eco-src`), synthesizes the copy with the frozen
script (`make eco-synth`), edits the routed base database in
steps that each save a database (`make eco-edit`: cones, read-path patch,
placement with every existing cell locked, clocks, scan, repair), routes
the changed nets with the other nets held and checks them (`make
eco-route`, two sessions; `make eco-route-check` resumes at the check), and
runs the final stage (`make eco-final`). The old routed-block repair stage,
whose detailed route did not finish in trial E6, is `make repair` and is
not used. Other targets are `make synth`, `make floorplan`, `make place`,
`make cts`, `make route`, `make final`, `make model` (the two Murphi models
and the model's self-tests, outside CI), `make bench`, `make checks`, `make
check-gates`, `make workload`, `make block-picture` and `make
eco-block-picture`. Everything is built under `build/`.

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

No release of the mended design has been declared, because its sign-off
is open on the two goals above and it has not been built by one `make
signoff` from a clean checkout. The hand-off views of R19E were built by
`make eco-views` in `build/handoff` (none is committed) and read back; the
integration notes, sections 9 to 11, give their figures.

Release 1.1 (revision 2) is commit 6b02f7c, with the old reset
synchronizer. Its release run R16, `make signoff SIGNOFF_ARGS=--record
NUM_CORES=12` from a clean clone, gave `SIGNOFF PASS sge: 28 passed` and
`SIGNOFF PASS sge_eco: 29 passed`, passed every own check and the views'
read-back, and exited with status 0. Run R17 repeated it with the same
figures, and the `--release` runs on its checkout gave `SIGNOFF PASS sge:
29 passed` and `SIGNOFF PASS sge_eco: 30 passed` (runs/runs.rst, sections
13.5 and 13.6).

Release 1.0.1 is commit 2a4d44e, tag v1.0.1, with its release run R13
(runs/runs.rst, section 12). Its layout is the frozen base of release 1.1.
