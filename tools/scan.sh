#!/bin/bash
# Scan chain trace and shift simulation of a netlist

set -uo pipefail

work=$1
netlist=$2
mkdir -p "$work"
start=$SECONDS

fail() {
    echo "scan: $*"
    echo "SCAN FAIL"
    exit 1
}

for file in "$netlist" $CELL_MODELS $MACRO_MODELS; do
    test -f "$file" || fail "missing $file"
done

# Trace every chain from scan_in to scan_out
python3 tests/scan/trace_chains.py "$netlist" --domain clk=0-9 --domain pclk=10 --max-length 1000 \
    --svh "$work/scan_chains.svh" --json "$work/chains.json" || fail "the chains do not trace"

# Shift a pattern through all chains at once
status=0
timeout "$TIMEOUT" poppy sim --top scan_tb --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 2 \
    --cache "$work/../cache" -nospecify -I "$work" -v "$CELL_MODELS" $MACRO_MODELS "$netlist" tests/scan/scan_tb.sv \
    > "$work/shift.log" 2>&1 || status=$?
grep -E '^scan' "$work/shift.log"
echo "scan: trace and simulation took $((SECONDS - start)) s"
test $status -eq 124 && fail "the simulation timed out after $TIMEOUT s"
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$work/shift.log" | tail -n 1)
if test $status -ne 0 || test "$verdict" != "SCAN PASS"; then
    fail "${verdict:-no verdict}, simulator exit $status, see $work/shift.log"
fi
echo "SCAN PASS"
