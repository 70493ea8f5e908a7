# Mutant Cases

The cases in this folder are the three survivors of the sign-off mutant check drawn with `--seed 2`, applied by hand to a copy of the RTL, and an RTL probe for the two that no bench test can catch. The sign-off draw itself simulates a flattened netlist, so these copies serve only to repeat a mutant by name. The RTL under `rtl/` is never patched.

| Case                             | Mutant | Change                                                        |
|----------------------------------|--------|---------------------------------------------------------------|
| `seed2_109_underflow_load.patch` | 109    | Slice 3's multiplier loads `stage_underflow_low` in every cycle |
| `seed2_29_second_data.patch`     | 29     | Stream 9's port FIFO loads its second entry at every edge      |
| `seed2_7_node6_empty.patch`      | 7      | Merge node 6 always reports empty                              |
| `survivor_probe.sv`              | 7, 29  | Probe bound into the testbench, which reaches inside the block |
| `probe_bad.sv`                   | 7, 29  | Forced design states that each of the probe's checks must flag |

## 1. Building a Patched Copy

The copy is built with the sign-off's Verilator options, from the project's root.

```
B=build/mutant
rm -rf $B && mkdir -p $B && cp -r rtl $B/
patch -d $B -p1 < tests/cases/mutants/seed2_109_underflow_load.patch
verilator --binary -j 2 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --top-module sge_tb --Mdir $B/obj -o bench \
  macros/fakeram7_128x64.sv macros/fakeregfile_128x64.sv \
  $(sed -n 's|^ *"rtl/\([a-z0-9_]*\.sv\)",*$|'$B'/rtl/\1|p' design.json) tb/sge_tb.sv
$B/obj/bench +verilator+rand+reset+1 +test=product
```

With mutant 109 the product run fails in its stalled pass, on a product of slice 3 whose exact result underflows to zero.

## 2. Probe

`survivor_probe.sv` is added after `tb/sge_tb.sv` in the same command, on the unpatched RTL. It raises `$error` when a stream port's clock has an edge while the FIFO's second entry waits without a pop, which is the only case in which mutant 29 changes a register. It also raises `$error` when merge node 6 holds the tree's only beats with every other term of DRAINED true, or when the tree changes after a cycle in which node 6 held its only beats and no stream had a head. Those are the two cases in which mutant 7 could act. At the end it prints the cycles in which each case came close.

With `scan_en` held at 1 in the testbench, every clock gate is open, and the port check fails in the first random run. That is the only input found that exposes mutant 29, and it is the scan shift mode, in which the block has no function.

## 3. Probe on Bad Inputs

`probe_bad.sv` is bound into the testbench next to the probe and, with a `+probe_bad` plusarg, forces one internal signal of the unpatched RTL for a cycle to create the state that one check looks for. Without the plusarg it does nothing. Both files are added to the command of section 1, and the product run is used for all three cases.

```
B=build/probe
rm -rf $B && mkdir -p $B
verilator --binary -j 2 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --top-module sge_tb --Mdir $B/obj -o bench \
  macros/fakeram7_128x64.sv macros/fakeregfile_128x64.sv \
  $(sed -n 's|^ *"rtl/\([a-z0-9_]*\.sv\)",*$|rtl/\1|p' design.json) tb/sge_tb.sv \
  tests/cases/mutants/survivor_probe.sv tests/cases/mutants/probe_bad.sv
$B/obj/bench +verilator+rand+reset+1 +test=product
$B/obj/bench +verilator+rand+reset+1 +test=product +probe_bad=drained
$B/obj/bench +verilator+rand+reset+1 +test=product +probe_bad=moved
$B/obj/bench +verilator+rand+reset+1 +test=product +probe_bad=port
```

The three bad inputs are listed below.

| Plusarg              | Forced state                                                                                         |
|----------------------|------------------------------------------------------------------------------------------------------|
| `+probe_bad=drained` | Node 6's FIFO `valid` is held at 1 for one cycle once DRAINED is set after the run is stopped          |
| `+probe_bad=moved`   | After 20 enabled cycles with no stream head and an empty tree, node 6's `valid` is set to 1, and two cycles later its `out_pop` is held at 1 for one cycle |
| `+probe_bad=port`    | Stream 9's `gate_enable` is held at 1 for one cycle while its second entry waits without a pop        |

In the moved case the register keeps the forced value after the release, so the stray beat stays in node 6 until the forced pop removes it. The pop is forced on node 6's port, and node 11's `left_pop` stays at 0, so the tree changes with no move at node 11.

These runs, built with Verilator 5.046, gave the following results.

| Check                              | Bad input            | Result                                                         |
|------------------------------------|----------------------|----------------------------------------------------------------|
| All three                          | none                 | `BENCH PASS`, node 6 alone 0 cycles, port clock edges 0        |
| 2, node 6 alone with DRAINED terms | `+probe_bad=drained` | Fails at survivor_probe.sv line 71, forced in cycle 4897       |
| 3, tree changed after node 6 alone | `+probe_bad=moved`   | Fails at survivor_probe.sv line 59, pop forced in cycle 1850   |
| 1, port clock edge                 | `+probe_bad=port`    | Fails at survivor_probe.sv line 33 for stream 9, forced in cycle 37 |

Each failing run prints the forced signal as read back, which shows that the force was applied, then stops at the probe's first `$error` with exit status 1. A run in which the bad input is never applied, or is applied without a probe error, prints a `PROBE_BAD` line with `MISS` after the bench's verdict. Its exit status is 0, like that of every bench run that reaches `$finish`, so the `MISS` line and the missing `$error` are what mark it. The port case needs the product run, because stream 9's second entry never waits after reset in the latency run.

A copy of `probe_bad.sv` without the forced pop was also run with `+probe_bad=moved`. Node 6 then held the stray beat alone for 37 cycles, 36 of them with no stream head, and check 3 stayed silent, so the check responds to the change and not to the beat. The bench's scoreboard failed later on a request for the wrong column. Note that without a plusarg node 6 is never alone in the product, latency or random runs, so checks 2 and 3 are reached only through the forced states.
