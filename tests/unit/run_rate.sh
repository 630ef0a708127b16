#!/usr/bin/env bash
# Block rate of the blending rows
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit}
shift || true
build=$build/rate
mkdir -p "$build"
cd "$root"

# Write a latch model of the clock gate
# The kit's own model needs timing checks, which the run does not do.
cat > "$build/icg_model.sv" <<'SV'
`timescale 1ns / 1ps
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
SV

# Build the testbench with a probe bound into mctf
# The probe times each block's first s_out beat and prints the cycles a block
# of each block row. Row 1 of the workload is blended alone, so it shows the
# interpolator's rate without refinement running beside it.
mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")

echo "run_rate: building in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD --top-module mctf_tb --Mdir "$build/obj" -o bench "$@" \
  sim/fakeram7_128x64.sv sim/fakeram_256x64.sv "$build/icg_model.sv" "${sources[@]}" \
  tb/mctf_case_pkg.sv tb/mctf_tb.sv tests/unit/rate_probe.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "run_rate: build failed"
  exit 1
fi

status=0
for test in workload unrelated; do
  echo "run_rate: $test"
  "$build/obj/bench" +test=$test +period_ns=0.943 > "$build/$test.log" 2>&1 || true
  grep "^FIGURE\|^\[rate\]" "$build/$test.log" || true
  if ! grep -q "^BENCH PASS" "$build/$test.log"; then
    echo "run_rate: $test FAIL (log in $build/$test.log)"
    status=1
  fi
done
exit $status
