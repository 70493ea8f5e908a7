# Bench Exit Status

A failing run of the testbench must end with a non-zero exit status as well as its `BENCH FAIL` line. `fail()` ends the run with `$fatal`, because `$finish` leaves Verilator's exit status at 0.

`broken_id.patch` makes a copy of the frozen bench expect the ID 0x53474599. `check.sh` builds the frozen bench and the broken copy on the frozen RTL with the sign-off's Verilator options, runs the axi run of each, and fails unless the frozen bench passes with status 0 and the broken copy prints its `BENCH FAIL` line for the ID with a non-zero status. It runs from the project's root and writes only under `build/bench_exit`.

```
tests/cases/bench_exit/check.sh
```
