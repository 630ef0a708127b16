#!/usr/bin/env bash
# Vector store test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit}
shift || true
build=$build/vstore
mkdir -p "$build"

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
# Extra arguments go to Verilator. Pass -DSAME_CYCLE_FAULT, -DEARLY_FAULT or
# -DLATE_FAULT to check that the test fails when a request is taken in the
# cycle of a write, before its neighbour is written, or a cycle late, and
# -DNO_READ_AHEAD or -DNO_LEAD_LIMIT when s_vec waits for the neighbour reads
# or runs more than three vectors ahead of s_out.
echo "run_vstore: building in $build"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module vstore_tb \
  --Mdir "$build" -o vstore_tb "$@" \
  "$root/rtl/mctf_clock_gate.sv" "$root/sim/fakeram_256x64.sv" "$root/rtl/mctf_sram_256x64.sv" \
  "$root/rtl/mctf_vstore.sv" "$build/icg_model.sv" "$root/tests/unit/vstore_tb.sv" > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "run_vstore: build failed"
  exit 1
fi

# Run three seeds
# A run passes only on its own last line, so an assertion that stops the
# simulator early fails it too.
status=0
for seed in 1 2 3; do
  echo "run_vstore: running seed $seed"
  "$build/vstore_tb" +seed="$seed" > "$build/seed_$seed.log" 2>&1 || true
  grep "^vstore_tb:\|^VSTORE\|%Error\|Assertion" "$build/seed_$seed.log" | head -30
  if ! tail -n 5 "$build/seed_$seed.log" | grep -q "^VSTORE PASS"; then
    status=1
  fi
done
if [ "$status" -eq 0 ]; then
  echo "run_vstore: all runs passed"
else
  echo "run_vstore: FAIL"
fi
exit "$status"
