#!/usr/bin/env bash
# Window fill test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit}
shift || true

# Pick the RTL
# Pass --mutant NAME to run on a copy of the RTL with that sign-off mutant
# applied (see mutants.py). The copy and its build stay apart from the clean run.
rtl=$root/rtl
build=$build/fill
if [ "${1:-}" = "--mutant" ]; then
  build=$build/mutant_$2
  mkdir -p "$build"
  python3 "$root/tests/unit/mutants.py" "$2" "$root/rtl" "$build/rtl"
  rtl=$build/rtl
  shift 2
fi
mkdir -p "$build"

# Build the testbench
echo "run_fill: building in $build"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module fill_tb \
  --Mdir "$build/obj" -o fill_tb "$@" \
  "$rtl/mctf_pkg.sv" "$rtl/mctf_win_fill.sv" "$root/tests/unit/fill_tb.sv" > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "run_fill: build failed"
  exit 1
fi

# Run each seed
# The readers hold some blocks long enough for the fill to reach its limit, so
# every run stops at the limit of each reader many times.
status=0
for seed in 1 2 3; do
  echo "run_fill: seed $seed"
  "$build/obj/fill_tb" +seed=$seed > "$build/seed_$seed.log" 2>&1 || true
  grep "^\[fill\]" "$build/seed_$seed.log" || true
  if ! grep -q "^FILL PASS" "$build/seed_$seed.log"; then
    echo "run_fill: seed $seed FAIL (log in $build/seed_$seed.log)"
    status=1
  fi
done
if [ "$status" -eq 0 ]; then
  echo "run_fill: all seeds passed"
fi
exit "$status"
