#!/bin/bash
# ============================================================================
# check.sh : a failing bench run must end with a non-zero status
# ============================================================================
# Run from the project's root. The frozen bench must pass the axi run with
# status 0, and the same bench expecting a wrong ID must fail it with
# BENCH FAIL and a non-zero status.
BUILD=${BUILD:-build/bench_exit}
CASE=tests/cases/bench_exit

rm -rf "$BUILD"
mkdir -p "$BUILD/broken/tb"
cp tb/sge_tb.sv "$BUILD/broken/tb/"
patch -s -p1 -d "$BUILD/broken" < "$CASE/broken_id.patch" || exit 1

# Sign-off's Verilator options, on the frozen RTL
RTL=$(sed -n 's|^ *"\(rtl/[a-z0-9_]*\.sv\)",*$|\1|p' design.json)
if [ -z "$RTL" ]; then
    echo "bench_exit: no RTL files read from design.json"
    exit 1
fi

build() {
    local name=$1 bench=$2
    mkdir -p "$BUILD/$name"
    verilator --binary -j 2 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
        --x-initial unique --x-assign unique --top-module sge_tb --Mdir "$BUILD/$name/obj" -o bench \
        macros/fakeram7_128x64.sv macros/fakeregfile_128x64.sv $RTL "$bench" > "$BUILD/$name/build.log" 2>&1
    if [ ! -x "$BUILD/$name/obj/bench" ]; then
        echo "bench_exit: FAIL, the $name bench did not build"
        exit 1
    fi
}

run() {
    "$BUILD/$1/obj/bench" +verilator+seed+1 +test=axi +period_ns=0.909 > "$BUILD/$1/run.log" 2>&1
}

# Frozen bench
build good tb/sge_tb.sv
run good
status=$?
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$BUILD/good/run.log" | tail -n 1)
echo "bench_exit: frozen bench, status $status, $verdict"
if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    echo "bench_exit: FAIL, the frozen bench does not pass with status 0"
    exit 1
fi

# Bench expecting a wrong ID
build broken "$BUILD/broken/tb/sge_tb.sv"
run broken
status=$?
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$BUILD/broken/run.log" | tail -n 1)
echo "bench_exit: broken bench, status $status, $verdict"
if [ $status -eq 0 ]; then
    echo "bench_exit: FAIL, the failing run ended with status 0"
    exit 1
fi
case "$verdict" in
    "BENCH FAIL"*"ID: 000 reads 53474501, expected 53474599"*) ;;
    *) echo "bench_exit: FAIL, no BENCH FAIL line for the ID"; exit 1 ;;
esac
echo "bench_exit: PASS, the failing run ends with BENCH FAIL and status $status"
