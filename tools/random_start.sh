#!/usr/bin/env bash
# Bench run from a random start state
# Usage: random_start.sh OUT_DIR SEED PLUSARGS...
# SIM holds the simulator's command line and POWER_UP_NS the end of the
# power-up window.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
seed=$2
shift 2
name=$(echo "$*" | tr -d '+' | tr ' =' ',_')
mkdir -p "$out"
log=$out/$name.seed$seed.log
cd "$root"

# List the sources
# The clock gate cell's own model needs timing checks, so a latch stands in.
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
python3 - "$out/files.f" "$out/icg_model.sv" <<'PY'
import glob, json, sys
design = json.load(open("design.json"))
files = design["files"] + sorted(glob.glob("sim/*.sv")) + [sys.argv[2]] + design["bench"]["files"]
open(sys.argv[1], "w").write("\n".join(files) + "\n")
PY

# Run with every register of mctf drawn from the seed
echo "random_start: $* seed $seed"
timeout 300 $SIM -f "$out/files.f" --two-state=random:"$seed" --seed "$seed" "$@" +period_ns=0.943 > "$log" 2>&1
status=$?
if [ "$status" -ne 0 ] && [ "$status" -ne 1 ]; then
  echo "random_start: FAIL, the simulator ended with status $status (log in $log)"
  tail -5 "$log"
  exit 1
fi

# Judge the bench's verdict
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
if [ "$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
  echo "random_start: FAIL, the bench did not pass (log in $log)"
  grep -m 5 '\[tb\] ERROR' "$log"
  exit 1
fi

# Judge the assertion reports
# A report before POWER_UP_NS comes from the power-up values themselves,
# because the simulator also draws the sampled history that the RTL's
# assertions use to skip the first edge. Every later report fails the run, as
# does a report without a time.
window_ps=$((POWER_UP_NS * 1000))
reports=$(awk -v window="$window_ps" '
  /^(ERROR|FATAL|%Error|%Fatal)/ { pending = 1; total++; line = $0; next }
  pending && /Time: [0-9]+/ {
    match($0, /Time: [0-9]+/); time = substr($0, RSTART + 6, RLENGTH - 6) + 0
    if (time < window) early++; else { late++; print "late: " line " at " time " ps" > "/dev/stderr" }
    pending = 0; next }
  pending { untimed++; print "untimed: " line > "/dev/stderr"; pending = 0 }
  END { if (pending) untimed++; printf "%d %d %d\n", total, early + 0, late + untimed }' "$log" 2>"$out/$name.seed$seed.reports")
read -r total early bad <<< "$reports"
if [ "$bad" -ne 0 ]; then
  echo "random_start: FAIL, $bad assertion reports after the power-up window of $POWER_UP_NS ns (log in $log)"
  head -5 "$out/$name.seed$seed.reports"
  exit 1
fi
if [ "$status" -eq 1 ] && [ "$total" -eq 0 ]; then
  echo "random_start: FAIL, the simulator failed with no report (log in $log)"
  exit 1
fi
echo "random_start: PASS, $early assertion reports inside the first $POWER_UP_NS ns left out"
