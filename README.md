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
a functional ECO on the routed base block, which it leaves in place (in
release 1.1, the block of release 1.0.1): the new cells sit in free sites and only the nets whose pins changed,
with a few neighbours, are routed again.

<img src="runs/block.png" alt="Routed revision 2 block by unit" width="360">

The picture is the routed revision 2 block of run R14E (commit 084dc3c),
drawn from its database by `make eco-block-picture`. It shows the nine
memories as labelled boxes (slice.bank, and the tag table), each standard
cell in the colour of its unit, the 280 cells that the ECO added in white
(revision 2), and the pins on the four edges in the colour of their
interface. Cells whose names carry no unit take the unit of their
neighbours (runs/block.txt gives the key). The streams enter on the west
edge, the vector interface is on the north edge, the products leave on the
east edge and the AXI port is on the south edge. runs/layout.png shows the
GDS of the mended base block of run R19 (`make layout-picture`).

## Status

The RTL of this commit carries the mended reset synchronizer. The port
handshakes are in reset while synchronizer stage 3, 4 or 5 is low, so a
reset pulse that only one edge samples keeps them in reset from the cycle
before the logic's reset cycle to the cycle after it (block specification,
section 6.2; interface specification, section 5.1). Release 1.1 (commit
6b02f7c) has the old port reset, under which such a pulse can leave an
accepted AXI read unanswered and let a request or a product of discarded
core work leave the block. `bench:reset` holds both cases and fails on the
old synchronizer (runs/runs.rst, section 14).

The mended block is **laid out but not signed off**. The flow of this
commit builds the core clock tree of release 1.2 (block specification,
section 6.5) and no longer trims the skew at global route: in run R18 the
trim left the skew at 66 ps and stopped detailed routing (DRT-0222), and it
stays in the tree as flow/clock_trim.tcl, used only by trial T9 (commits
cf9f4a3 to ec52718). Run R19 (R18's tree database, global route onward on
commit 248b273, 12 threads) routed with no violation. In the flow's final
report setup is +31.7 ps at SS. `make check-clock` gives the `core_clk`
registers 293.7 ps of mean insertion (limit 330 ps, release 1.1 405.4 ps)
and 67.4 ps of skew at SS (limit 50 ps, release 1.1 90.7 ps), so the skew
target is missed; at FF the figures are 197.5 ps and 50.5 ps, and the
`ctl_clk` mean is 23.1 ps (SS) and 8.4 ps (FF) after the core's. `signoff run signoff/sge.toml --record -j 8` on R19
gave `SIGNOFF OPEN sge (not signed off): 26 passed; open: goals; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record`. Every
limit passed, with setup +31.7 ps at SS, hold +0.46 ps at FF, port skew
31.4 ps, clock slew 47.7 ps at TT, static drop 1.71% and 0 DRC markers.
Two goals of release 1.2 were missed: the register skew (67.4 ps against
50 ps) and the power at TT (64.53 mW against 64.08 mW). The lock check was
not applicable because that run's checkout lay outside the project's
folder; `signoff lock` passes on this commit. The own checks on R19's
final database passed but the clock skew: waiter path 457.3 ps worst,
SLVT share 10.82%, idle power 5.30% of full load, no unknown control
output after reset, every RTL clock gate silent in the idle window, 16 of
16 chains, and the floorplan and scan targets.
Revision 2 has not been applied to R19's base in a finished run, so the
`sge_eco` level, its own checks and the hand-off views of the mended
block are open. The open items are listed in signoff/pending.

Setup, hold and the waiter-path slack rest on typical-only memory views.
Both memory views carry only the corner `tt_1.0_25.0`, and the constraints
derate the memories' cell delays by 0.90 (early) and 1.10 (late) at every
corner and leave their setup and hold checks at the typical values. The
kit's cells move much further (BUFx2 x1.43 from TT to SS, x0.75 to FF), so
every slack figure below is an **estimate** where its path starts or ends
at a memory. `make check-memory-paths` gives the worst such paths on R19's
final database with the flow's extraction, as constrained and with the
memories' delays and checks scaled like the kit's BUFx2:

| Paths | Check | SS (ps) | SS, kit-scaled | FF (ps) | FF, kit-scaled |
|---|---|---|---|---|---|
| From a memory | setup | +35.4 | -51.4 | +330.8 | +399.2 |
| From a memory | hold | +129.9 | +229.2 | +135.7 | +94.5 |
| Into a memory | setup | +31.7 | +6.8 | +353.4 | +364.1 |
| Into a memory | hold | +31.7 | +14.0 | +0.5 | +14.9 |

The block's worst hold path at FF is a waiter bank's address pin, so its
hold margin rests wholly on the memory view's typical hold check, and a
bank read at SS that slowed like the kit's cells would miss setup into the
multiplier by about 51 ps. The release 1.1 figures in the table further
down carry the same caveat; their memory paths were not measured before
that build was lost.

Release 1.1 (revision 2) is **declared on commit 6b02f7c, runs R16 and
R17**: `make signoff SIGNOFF_ARGS=--record NUM_CORES=12` from a clean
clone of 6b02f7c rebuilt release 1.0.1's layout (final DEF equal to R13's
in R16), gave `SIGNOFF PASS sge: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`, ran the ECO and gave `SIGNOFF
PASS sge_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults,
record`, passed every own check on both databases, read the revision 2
views back with no failure, and exited with status 0 (R16: 8,760 s,
runs/runs.rst section 13.5). R17 repeated R16 on a new, slower machine
with the same figures and exited with status 0 after 17,713 s, and on
R17's checkout `signoff run signoff/sge.toml --release` gave `SIGNOFF PASS
sge: 29 passed` and `signoff run signoff/sge_eco.toml --release` gave
`SIGNOFF PASS sge_eco: 30 passed` (runs/runs.rst section 13.6). Every
sign-off figure of R16 and R17 equals that of R14 (base) and R14E
(revision 2), so the table below holds for both.

Open: setup is met by 1.9 ps at SS at the enable of a fine clock gate in
the response unit, with no margin to spare, in both databases; hold is met
by 4.1 ps (base) and 4.2 ps (revision 2) at FF, a small margin that the
chip's flat timing should confirm (integration notes, section 10); the
first-product latency of 8 cycles meets its limit with no margin; and with
3 slices (accepted by the requirements) the reference model sustains only
992 nonzeros per 1000 cycles on long columns, so the block is built with
4. Three survivors of the mutant check's default draw (12, 14 and 22)
change no output in functional mode, in the base sources and in the
patched copy; the design review gives the argument and the probe for each.
The revision 2 block can drive its outputs up to 21.40 ps (FF) and 46.37
ps (SS) earlier than its timing models' clock-to-output (R17 read-back);
the integration notes, section 11, give the figures for each interface and
the allowance that the receiving side must make for hold.

The targets are compared below with the figures of release 1.1. The revision 2
column comes from run R14E (`make signoff-eco SIGNOFF_ARGS=--record
NUM_CORES=12` on the checkout of run R14, updated to commit 084dc3c; runs/eco.rst
section 6), the base column from run R14 (`make signoff
SIGNOFF_ARGS=--record NUM_CORES=12` from a clean clone of commit 0bd12b7,
whose base part rebuilt release 1.0.1's layout, its final DEF equal to
R13's byte for byte; runs/runs.rst section 13). runs/signoff.csv is the
record of both.

| Target | Limit | Revision 2 (`sge_eco`, R14E) | Base (`sge`, R14) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 28 checks |
| Cells added by the ECO (goal) | at most 509 (1% of 50,931) | 280, none removed, resized or moved | \- |
| Nets rerouted by the ECO (goal) | at most 2,454 (5% of 49,083) | 501 (1.02%) | \- |
| Frozen design (ports, pins, pin order, outline, placement, clock tree, logic) | unchanged but the listed exceptions | 0 changes outside 35 clock-tree and 68 logic exceptions | \- |
| Sustained rate, products spread over the four outputs (FIGURE sustained_nz_per_kcycle) | at least 1000 | 1000 (RTL bench) | 1000 |
| First-product latency (FIGURE response_latency_cycles) | at most 8 | 8 (RTL bench) | 8 |
| Die area (goal) | at most 18,208 um2 | 18,208 um2, 106.704 x 170.64 um | 18,208 um2 |
| Setup, SS 0.63 V 100 C, 5% OCV (estimate, typical-only memory views) | 0 ps | +1.87 ps | +1.92 ps |
| Hold, every corner (estimate, typical-only memory views) | 0 ps | +4.2 ps (worst corner) | +4.1 ps |
| Port skew at SS, core_clk | at most 45.45 ps | 28.6 ps (`--release` run) | 28.1 ps |
| Data slew | at most 320 ps | 282.2 ps at SS, 231.6 at TT, 236.4 at FF | the same |
| Routing | no violation | 0 (sign-off routing check) | 0 |
| DRC (sign-off deck on a draw of windows) | 0 markers | 0 on the run's draw of 40 of 198 windows | 0 |
| Final netlist against the RTL (sign-off rtl, equiv) | pass | pass, against the patched RTL | pass |
| Gate-level bench on the final netlist | pass | 24 of 24 items | 22 of 22 items |
| Static IR drop per rail | at most 3% | VDD 1.70%, VSS 1.33% | VDD 1.70%, VSS 1.33% |
| Power at TT on the workload | \- | 64.11 mW | 64.09 mW |
| Cell area | \- | 7,898.1 um2 | 7,860.5 um2 |
| Coverage, mutants | 90%; 85% and 70% | pass (patched copy) | pass |
| Waiter path slack per slice, no added stage (estimate, typical-only memory views) | at least 0 ps | 396.0 ps worst | 396.3 ps |
| SLVT share of cells | at most 32% | 7.07% | 7.03% |
| Idle standard-cell power against full load | at most 15% | 13.30% | 13.28% |
| Four-state reset simulation, no unknown control output | none | none | none |
| RTL clock gates silent in the idle window | all | all 27 | all 26 |
| Scan shift through all 16 chains | every chain | 16 of 16, chain 7 with 672 flops | 16 of 16 |
| Views read back | agree | every check passes, port timing 128 of 128 within 3 ps or 1% (`make eco-views`) | not rebuilt in R14 |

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
status on a failing case. Clean-clone runs of ec52718 and ed970ee with an empty HOME
passed in 22 and 24 min beside runs R18 and R19.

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

Release 1.1 (revision 2) is commit 6b02f7c with its release runs R16 and
R17 and the `--release` runs of both configurations on R17's checkout (see
Status). It has the old reset synchronizer. No later release has been
declared.

The hand-off views of revision 2 were built by R14E from the ECO database
(`make eco-views`, in `build/handoff`; none is committed) and read back;
the integration notes (section 11) say what changed for the integrator.

Release 1.0.1 is commit 2a4d44e, tag v1.0.1, with its release run R13
(runs/runs.rst section 12): `SIGNOFF PASS sge` in the recorded run and
with `--release`, every own check and the views' read-back passed, and
make exited with status 0. It is the frozen base of revision 2.
