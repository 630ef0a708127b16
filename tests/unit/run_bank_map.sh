#!/usr/bin/env bash
# Window bank mapping test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit}
shift || true
build=$build/bank_map
mkdir -p "$build"

# Build the testbench
# Extra arguments go to Verilator. Pass -DWRONG_BANK_MAP or -DWRONG_RING_OFFSET
# to check that the test fails on a broken mapping or a broken strip turn.
echo "run_bank_map: building in $build"
if ! verilator --binary -j 2 -Wno-fatal --top-module bank_map_tb \
  --Mdir "$build" -o bank_map_tb "$@" \
  "$root/rtl/mctf_pkg.sv" "$root/tests/unit/bank_map_tb.sv" > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "run_bank_map: build failed"
  exit 1
fi

# Run it
echo "run_bank_map: running"
"$build/bank_map_tb"
