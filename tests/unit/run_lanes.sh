#!/bin/bash
# Lane-count smoke test of mctf
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/lanes}
jobs=${JOBS:-3}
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
