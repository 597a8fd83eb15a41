#!/bin/sh
# Run the compute core unit testbench for every accepted column count.
# CLOCK_GATE names the clock gate model to compile with, BUILD the output folder.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit}
gate=${CLOCK_GATE:-$root/rtl/mxu_clock_gate.sv}
cells=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
status=0
for columns in 3 4 5; do
  echo "Building compute_tb with COLUMNS=$columns"
  out=$build/compute_tb_c$columns
  mkdir -p "$out"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module compute_tb -GCOLUMNS=$columns -Mdir "$out" -o compute_tb \
    -Wno-SPECIFYIGN -v "$cells" "$gate" \
    "$root/rtl/mxu_pe.sv" "$root/rtl/mxu_array.sv" "$root/rtl/mxu_steer.sv" \
    "$root/rtl/mxu_sched.sv" "$root/rtl/mxu_stream.sv" "$root/rtl/mxu_compute.sv" \
    "$root/tests/unit/compute_tb.sv" > "$out/build.log" 2>&1 || { echo "FAIL build COLUMNS=$columns (see $out/build.log)"; status=1; continue; }
  echo "Running compute_tb with COLUMNS=$columns"
  "$out/compute_tb" | tee "$out/run.log"
  grep -q "^PASS compute_tb" "$out/run.log" || status=1
done
if [ $status -eq 0 ]; then echo "PASS unit"; else echo "FAIL unit"; fi
exit $status
