#!/usr/bin/env bash
# Equivalence of one synthesized unit
# Usage: bash tools/eq_unit.sh WORK TOP REFERENCE_DIR CANDIDATE_DIR FILE...
# Exit 0 when the candidate's netlist is proved equal to the reference RTL, 1 on
# a definite difference and 2 on any other end.
set -uo pipefail

if [ $# -lt 5 ]; then
  echo "eq_unit: usage: eq_unit.sh WORK TOP REFERENCE_DIR CANDIDATE_DIR FILE..."
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
top=$2
reference=$3
candidate=$4
shift 4
threads=${THREADS:-4}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# Work in the real folder
# eqcheck refuses a path through a link and inputs in its own folder.
mkdir -p "$work" || exit 2
work=$(realpath "$work")
rm -rf "$work/in" "$work"/*.log "$work/job.yaml" "$work/report.json" "$work/eqcheck.out"
mkdir -p "$work/in"

# Synthesize the candidate with the block's script and constraints
# Only the clock clk of the constraints reaches a unit. Their other ports give
# SDC-002 warnings in synth.log, which are expected.
echo "eq_unit: synthesizing $top from $candidate"
if ! MCTF_TOP=$top MCTF_SYNTH_DIR=$work/in MCTF_LIB_DIR=$platform/lib/NLDM MCTF_THREADS=$threads \
  MCTF_TECH_LEF=$platform/lef/asap7_tech_1x_201209.lef \
  MCTF_CELL_LEFS="$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
  MCTF_RTL_FILES="${*/#/$candidate/}" MCTF_SDC=$root/constraints/mctf_func.sdc \
  gatesyn "$root/tools/synth.tcl" > "$work/synth.log" 2>&1; then
  tail -20 "$work/synth.log"
  echo "eq_unit: synthesis of $top failed (log in $work/synth.log)"
  exit 2
fi
grep "^Note: \[FLOW-040\]" "$work/synth.log" | sed 's/^/eq_unit: /'

# Write the reference from the RTL
libs=()
lib_args=()
for vt in R L; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    lib=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*)
    libs+=("$lib")
    lib_args+=(--lib "$lib")
  done
done
echo "eq_unit: writing the reference from $reference"
if ! gatesyn ref --top "$top" --threads "$threads" "${lib_args[@]}" --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "${@/#/$reference/}" > "$work/ref.log" 2>&1; then
  cat "$work/ref.log"
  echo "eq_unit: the reference of $top was not written"
  exit 2
fi

# Write the job
# Free the registers, as in the block's check, because a job with paired
# registers ends without an answer (unmatched-registers) on
# mctf_refine_array. The unit has no reset, so each power-up of the netlist
# must act as some power-up of the RTL.
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$top.v', 'in/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: replace
coarse_cells: true
clock: [clk]
hints: ['in/stages']
threads: $threads
budget_wall_s: ${EQ_BUDGET_S:-120}
report_json: report.json
log_file: eqcheck.log
YAML

# Prove
echo "eq_unit: proving $top"
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
grep -h "Verdict" "$work/eqcheck.out" | sed 's/^.*\[eqcheck\] */eq_unit: /'
case $status in
  0)
    exit 0
    ;;
  1)
    python3 -c 'import json, sys; print("eq_unit: differs at", " ".join(point["golden"] for point in json.load(open(sys.argv[1]))["diagnosis"]["failing"]))' \
      "$work/report.json" || true
    exit 1
    ;;
  *)
    tail -5 "$work/eqcheck.out"
    echo "eq_unit: no answer from the proof (exit $status, log in $work/eqcheck.log)"
    exit 2
    ;;
esac
