#!/usr/bin/env bash
# Interpolator liveness test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit}
shift || true

# Pick the RTL
# Pass --mutant NAME to run on a copy of the RTL with that sign-off mutant
# applied (see mutants.py). The copy and its build stay apart from the clean run.
rtl=$root/rtl
build=$build/liveness
if [ "${1:-}" = "--mutant" ]; then
  build=$build/mutant_$2
  mkdir -p "$build"
  python3 "$root/tests/unit/mutants.py" "$2" "$root/rtl" "$build/rtl"
  rtl=$build/rtl
  shift 2
fi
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
echo "run_liveness: writing the cases"
python3 "$root/tests/unit/interp_case.py" "$build/object" --kind object --blocks 24 --seed 5
python3 "$root/tests/unit/interp_case.py" "$build/unrelated" --kind unrelated --blocks 12 --seed 7
python3 "$root/tests/unit/interp_case.py" "$build/workload" --kind workload --blocks 40

# Build the interpolator test with the probe bound into the interpolator
echo "run_liveness: building in $build"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module interp_tb \
  --Mdir "$build/obj" -o interp_tb "$@" \
  "$rtl/mctf_pkg.sv" "$rtl/mctf_clock_gate.sv" "$rtl/mctf_rdseq.sv" \
  "$rtl/mctf_primebuf.sv" "$rtl/mctf_rowbuf.sv" "$rtl/mctf_hfilt.sv" \
  "$rtl/mctf_vfilt.sv" "$rtl/mctf_interp.sv" \
  "$build/icg_model.sv" "$root/tests/unit/interp_tb.sv" "$root/tests/unit/liveness_probe.sv" > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "run_liveness: build failed"
  exit 1
fi

# Run each case
# A run passes on both the interpolator test's verdict and the probe's.
passed=0
failed=0
run() {
  local name=$1
  shift
  echo "run_liveness: $name"
  "$build/obj/interp_tb" "$@" > "$build/$name.log" 2>&1 || true
  grep "^\[liveness\]\|^\[interp\] ERROR" "$build/$name.log" | head -14 || true
  if grep -q "^INTERP PASS" "$build/$name.log" && grep -q "^LIVENESS PASS" "$build/$name.log"; then
    passed=$((passed + 1))
  else
    echo "run_liveness: $name FAIL (log in $build/$name.log)"
    failed=$((failed + 1))
  fi
}

run workload +case="$build/workload" +blocks=40
run object_stalls +case="$build/object" +blocks=24 +stall=30 +fill=3 +seed=11
run unrelated_fill +case="$build/unrelated" +blocks=12 +fill=2 +seed=13

echo "run_liveness: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && echo "LIVENESS PASS"
