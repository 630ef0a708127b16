#!/usr/bin/env bash
# Refinement test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit}
shift || true
build=$build/refine
mkdir -p "$build"

# Generate the cases from the reference model
python3 "$root/tests/unit/gen_refine.py" "$build/cases"

# Write a latch model of the clock gate
# The kit's own model needs timing checks, which the test does not run.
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

# Build the testbench
# Extra arguments go to Verilator. Pass -DTIE_FAULT, -DHANDOVER_FAULT,
# -DSTREAM_TAP_FAULT or -DLEAD_FAULT to check that the test fails on a broken
# tie order, handover, half-pel row tap or lead limit.
echo "run_refine: building in $build"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module refine_tb \
  --Mdir "$build" -o refine_tb "$@" \
  "$root/rtl/mctf_pkg.sv" "$root/rtl/mctf_clock_gate.sv" "$root/rtl/mctf_refine_sixtap.sv" \
  "$root/rtl/mctf_refine_sadrow.sv" "$root/rtl/mctf_refine_best.sv" "$root/rtl/mctf_refine_array.sv" \
  "$root/rtl/mctf_refine_half.sv" "$root/rtl/mctf_refine_quarter.sv" "$root/rtl/mctf_refine.sv" \
  "$build/icg_model.sv" "$root/tests/unit/refine_tb.sv" > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "run_refine: build failed"
  exit 1
fi

# Run each mode
# A run passes only on its own last line, so an assertion that stops the
# simulator early fails it too.
status=0
for run in "+mode=full" "+mode=blend +seed=5" "+mode=stalls +seed=1" "+mode=stalls +seed=7" "+mode=window +seed=3" \
  "+mode=lead +seed=4"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  echo "run_refine: running $run"
  # shellcheck disable=SC2086
  "$build/refine_tb" +cases="$build/cases" $run > "$build/$name.log" 2>&1 || true
  grep "^refine_tb:\|^REFINE\|%Error\|Assertion" "$build/$name.log" | head -40
  if ! tail -n 5 "$build/$name.log" | grep -q "^REFINE PASS"; then
    status=1
  fi
done
if [ "$status" -eq 0 ]; then
  echo "run_refine: all runs passed"
else
  echo "run_refine: FAIL"
fi
exit "$status"
