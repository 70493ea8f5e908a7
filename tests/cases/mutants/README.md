# Mutant Cases

The cases in this folder are the three survivors of the sign-off mutant check drawn with `--seed 2`, applied by hand to a copy of the RTL, and an RTL probe for the two that no bench test can catch. The sign-off draw itself simulates a flattened netlist, so these copies serve only to repeat a mutant by name. The RTL under `rtl/` is never patched.

| Case                             | Mutant | Change                                                        |
|----------------------------------|--------|---------------------------------------------------------------|
| `seed2_109_underflow_load.patch` | 109    | Slice 3's multiplier loads `stage_underflow_low` in every cycle |
| `seed2_29_second_data.patch`     | 29     | Stream 9's port FIFO loads its second entry at every edge      |
| `seed2_7_node6_empty.patch`      | 7      | Merge node 6 always reports empty                              |
| `survivor_probe.sv`              | 7, 29  | Probe bound into the testbench, which reaches inside the block |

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
