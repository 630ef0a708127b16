#!/usr/bin/env bash
# Window bank scheduler test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit}
shift || true
build=$build/win_sched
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
# Extra arguments go to Verilator. Pass -DDROP_PARKED_WORD to check that the
# test fails when a parked word is lost, or -DFILL_ONE_COLUMN_EARLY to check
# that the scheduler's assertion fires on a fill that runs one column too far.
echo "run_win_sched: building in $build"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module win_sched_tb \
  --Mdir "$build" -o win_sched_tb "$@" \
  "$root/rtl/mctf_pkg.sv" "$root/rtl/mctf_clock_gate.sv" "$root/sim/fakeram7_128x64.sv" \
  "$root/rtl/mctf_sram_128x64.sv" "$root/rtl/mctf_align.sv" "$root/rtl/mctf_win_sched.sv" \
  "$build/icg_model.sv" "$root/tests/unit/win_sched_tb.sv" > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "run_win_sched: build failed"
  exit 1
fi

# Run it
# The run passes only on its own last line, so an assertion that stops the
# simulator early fails it too.
echo "run_win_sched: running"
"$build/win_sched_tb" | tee "$build/run.log"
tail -n 5 "$build/run.log" | grep -q "^WIN_SCHED PASS"
