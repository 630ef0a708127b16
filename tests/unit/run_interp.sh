#!/usr/bin/env bash
# Interpolator test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit}
shift || true
build=$build/interp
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

# Write the cases from the reference model
echo "run_interp: writing the cases"
python3 "$root/tests/unit/interp_case.py" "$build/smooth" --kind smooth --blocks 12 --seed 3
python3 "$root/tests/unit/interp_case.py" "$build/object" --kind object --blocks 24 --seed 5
python3 "$root/tests/unit/interp_case.py" "$build/above" --kind above --blocks 24 --seed 6
python3 "$root/tests/unit/interp_case.py" "$build/unrelated" --kind unrelated --blocks 12 --seed 7
python3 "$root/tests/unit/interp_case.py" "$build/workload" --kind workload --blocks 128

# Build the testbench
# Extra arguments go to Verilator. Pass -DSWAP_SLOT_DATA to check that the
# test fails when the own buffer's rows come out of order.
echo "run_interp: building in $build"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module interp_tb \
  --Mdir "$build/obj" -o interp_tb "$@" \
  "$root/rtl/mctf_pkg.sv" "$root/rtl/mctf_clock_gate.sv" "$root/rtl/mctf_rdseq.sv" \
  "$root/rtl/mctf_primebuf.sv" "$root/rtl/mctf_rowbuf.sv" "$root/rtl/mctf_hfilt.sv" \
  "$root/rtl/mctf_vfilt.sv" "$root/rtl/mctf_interp.sv" \
  "$build/icg_model.sv" "$root/tests/unit/interp_tb.sv" > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "run_interp: build failed"
  exit 1
fi

# Run each case
# Rows must leave every two cycles wherever the reads of a row pair fit the
# four slots: in the smooth field, around a moving object in the strip's row or
# below it, and in rows 0 and 1 of the workload case's own vectors. The
# unrelated field needs more reads than the slots carry, so it reports its
# spacing. Stalls of the source and output FIFOs and a fill that runs just
# ahead check values and liveness alone.
passed=0
failed=0
run() {
  local name=$1
  shift
  echo "run_interp: $name"
  if "$build/obj/interp_tb" "$@" > "$build/$name.log" 2>&1 && grep -q "^INTERP PASS" "$build/$name.log"; then
    grep "^\[interp\] [0-9]* rows" "$build/$name.log" || true
    passed=$((passed + 1))
  else
    grep -m 8 "ERROR\|%Error\|rows in" "$build/$name.log" || true
    echo "run_interp: $name FAIL (log in $build/$name.log)"
    failed=$((failed + 1))
  fi
}

run smooth +case="$build/smooth" +blocks=12 +cadence
run object +case="$build/object" +blocks=24 +cadence
run above +case="$build/above" +blocks=24 +cadence
run workload +case="$build/workload" +blocks=128 +cadence
run object_stalls +case="$build/object" +blocks=24 +stall=30 +fill=3 +seed=11
run unrelated +case="$build/unrelated" +blocks=12
run unrelated_stalls +case="$build/unrelated" +blocks=12 +stall=20 +fill=2 +seed=13

echo "run_interp: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && echo "INTERP PASS"
