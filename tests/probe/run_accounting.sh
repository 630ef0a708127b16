#!/usr/bin/env bash
# Cycle accounting of the workload and unrelated runs
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/accounting}
mode=${2:-runs}
jobs=${JOBS:-4}
cd "$root"
mkdir -p "$out"

# Collect the RTL from design.json and add the memory models it does not list
mapfile -t sources < <(python3 - <<'PY'
import glob, json
files = json.load(open("design.json"))["files"]
files += [path for path in sorted(glob.glob("sim/*.sv")) if path not in files]
print("\n".join(files))
PY
)

# Write a latch model of the clock gate
# The kit's own model needs timing checks, which the bench does not run.
cat > "$out/icg_model.sv" <<'SV'
`timescale 1ns / 1ps
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
SV

# Build the bench with the probe as its top
# The options are those of the sign-off's bench build, so the run matches it
# cycle for cycle.
echo "accounting: building in $out/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module mctf_accounting -Mdir "$out/obj" -o accounting \
    "$out/icg_model.sv" "${sources[@]}" tb/mctf_case_pkg.sv tb/mctf_tb.sv tests/probe/mctf_accounting.sv \
    > "$out/build.log" 2>&1; then
  grep -m 10 "%Error" "$out/build.log" || tail -20 "$out/build.log"
  echo "accounting: build failed (log in $out/build.log)"
  exit 1
fi

# Run one bench test with the probe
run() {
  local name=$1
  local test=$2
  shift 2
  echo "accounting: running $name"
  "$out/obj/accounting" +verilator+seed+1 +test="$test" +period_ns=0.943 +accounting_report="$out/$name.txt" "$@" \
    > "$out/$name.log" 2>&1 || true
  grep -E "^FIGURE (output_msps|cycles_per_block)|^\[accounting\] (first|last|frame)|^check|^ACCOUNTING" "$out/$name.log" || true
}

if [ "$mode" = "runs" ]; then
  failed=0
  for test in workload unrelated; do
    run "$test" "$test"
    if ! grep -q "^BENCH PASS" "$out/$test.log"; then
      echo "accounting: $test: the bench failed with the probe in (log in $out/$test.log)"
      failed=$((failed + 1))
    elif ! grep -q "^ACCOUNTING PASS" "$out/$test.log"; then
      echo "accounting: $test: the accounting failed (report in $out/$test.txt)"
      failed=$((failed + 1))
    fi
  done
  echo "accounting: tables in $out/workload.txt and $out/unrelated.txt"
  echo "$((2 - failed)) passed, $failed failed"
  [ "$failed" -eq 0 ]
else
  # Break the probe three ways, and require each run to fail on its own check
  failed=0
  for fault in count cause double; do
    case $fault in
      count) expected="causes of interpolator add up to" ;;
      cause) expected="interpolator has 0 causes" ;;
      double) expected="window fill has 2 causes" ;;
    esac
    run "fault_$fault" unrelated +accounting_fault="$fault"
    if grep -q "^ACCOUNTING FAIL" "$out/fault_$fault.log" && grep -q "$expected" "$out/fault_$fault.log"; then
      echo "accounting: fault $fault fails the accounting, as it must"
    else
      echo "accounting: fault $fault was not caught (report in $out/fault_$fault.txt)"
      failed=$((failed + 1))
    fi
  done
  echo "$((3 - failed)) passed, $failed failed"
  [ "$failed" -eq 0 ]
fi
