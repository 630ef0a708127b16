#!/bin/bash
# Lane-count smoke test of mctf
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/lanes}
jobs=${JOBS:-3}
test=${1:-}
cd "$root"
mkdir -p "$build"

# Collect the RTL from design.json and add the memory models it does not list
mapfile -t sources < <(python3 - <<'PY'
import glob, json
files = json.load(open("design.json"))["files"]
files += [path for path in sorted(glob.glob("sim/*.sv")) if path not in files]
print("\n".join(files))
PY
)

# The kit's clock gate model only works with timing checks, so a plain latch model stands in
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

# Run a test of the testbench at 4 and 3 lanes, when one is named
# The testbench keeps the parameter defaults of mctf, so the 3-lane build takes
# a copy of mctf.sv with its LANES default changed.
if [ -n "$test" ]; then
  if [ "$(grep -c "parameter int LANES = 4," rtl/mctf.sv)" -ne 1 ]; then
    echo "$test: FAIL, rtl/mctf.sv has no single LANES default of 4 to change"
    exit 1
  fi
  passed=0
  failed=0
  for lanes in 4 3; do
    files=()
    for file in "${sources[@]}"; do
      if [ "$file" = rtl/mctf.sv ] && [ "$lanes" -ne 4 ]; then
        mkdir -p "$build/rtl_$lanes"
        file=$build/rtl_$lanes/mctf.sv
        sed "s/parameter int LANES = 4,/parameter int LANES = $lanes,/" rtl/mctf.sv > "$file"
      fi
      files+=("$file")
    done

    echo "$test at $lanes lanes: building"
    obj=$build/obj_${test}_$lanes
    log=$build/${test}_$lanes.log
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
        --top-module mctf_tb -Mdir "$obj" -o bench \
        "${files[@]}" "$build/icg_model.sv" tb/mctf_case_pkg.sv tb/mctf_tb.sv \
        > "$build/build_${test}_$lanes.log" 2>&1; then
      echo "$test at $lanes lanes: FAIL, build error (log in $build/build_${test}_$lanes.log)"
      grep -m 5 "%Error" "$build/build_${test}_$lanes.log"
      failed=$((failed + 1))
      continue
    fi

    echo "$test at $lanes lanes: running"
    "$obj/bench" +test="$test" +period_ns=0.943 > "$log" 2>&1
    grep -m 3 "^\[tb\] ERROR" "$log"
    grep "^\[tb\] [0-9]* frames" "$log"
    if tail -n 20 "$log" | grep -q "^BENCH PASS" && ! grep -q "^BENCH FAIL" "$log"; then
      echo "$test at $lanes lanes: PASS"
      passed=$((passed + 1))
    else
      echo "$test at $lanes lanes: FAIL (log in $log)"
      failed=$((failed + 1))
    fi
  done
  echo "$test: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

passed=0
failed=0
for lanes in 3 4 5; do
  echo "lanes $lanes: building"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
      --top-module lanes_tb -GLANES="$lanes" -Mdir "$build/obj_$lanes" -o lanes_tb \
      "${sources[@]}" "$build/icg_model.sv" tb/mctf_case_pkg.sv tests/unit/lanes_tb.sv \
      > "$build/build_$lanes.log" 2>&1; then
    echo "lanes $lanes: FAIL, build error (log in $build/build_$lanes.log)"
    grep -m 5 "%Error" "$build/build_$lanes.log"
    failed=$((failed + 1))
    continue
  fi

  echo "lanes $lanes: simulating the small case"
  "$build/obj_$lanes/lanes_tb" > "$build/run_$lanes.log" 2>&1
  grep "^\[lanes" "$build/run_$lanes.log" | tail -4
  if tail -n 20 "$build/run_$lanes.log" | grep -q "^LANES PASS"; then
    echo "lanes $lanes: PASS"
    passed=$((passed + 1))
  else
    echo "lanes $lanes: FAIL (log in $build/run_$lanes.log)"
    grep -m 3 "%Error" "$build/run_$lanes.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
