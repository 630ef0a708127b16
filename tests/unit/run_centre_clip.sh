#!/usr/bin/env bash
# Centre sample clip proof
#
# The sign-off mutant that inverts bit 2 of u_refine.u_half.u_array's centre
# sum 7 (g_horiz[7].u_centre.sum[2]) where saturate() tests it against 0 is
# equivalent to the RTL, so no test can fail on it. The test value < 0 is a
# signed comparison with 0, which reads the sign bit of the 13-bit value alone,
# and synthesis builds it from that bit. Bit 2 never reaches the result, and
# the mutant leaves the sum register, the clip to 1023 and the returned value
# unchanged, so plane_j[7] is the same in every state and for every input.
#
# The script synthesizes a mutated copy of mctf_refine_array with the block's
# synthesis script and proves the netlist equal to the unmutated RTL, as the
# block's equivalence check does. The array is proved with GH_FIRST at its
# default of 0. GH_FIRST moves only the first column of plane_g and plane_h,
# so the proof also holds for u_half's array (GH_FIRST 1). The same proof must
# find the sign of that sample inverted, and only a definite difference
# counts. Both must hold for the run to pass, and a proof that ends without an
# answer fails it.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit}
build=$build/centre_clip
mkdir -p "$build"
sources=(mctf_pkg.sv mctf_clock_gate.sv mctf_refine_sixtap.sv mctf_refine_array.sv)

# Prove one mutated copy against the RTL
# Returns the proof's own status: 0 equal, 1 different, 2 no answer.
prove() {
  local mutant=$1
  python3 "$root/tests/unit/mutants.py" "$mutant" "$root/rtl" "$build/rtl_$mutant" || return 2
  local status=0
  bash "$root/tools/eq_unit.sh" "$build/$mutant" mctf_refine_array "$root/rtl" "$build/rtl_$mutant" "${sources[@]}" \
    | sed 's/^/run_centre_clip: /' || status=$?
  return "$status"
}

# Prove the survivor equal
echo "run_centre_clip: proving bit 2 of centre sum 7 unused by its test against 0"
status=0
prove refine_centre_clip || status=$?
case $status in
  0)
    echo "run_centre_clip: proved equal"
    ;;
  1)
    echo "run_centre_clip: FAIL, the mutant changes the array (log in $build/refine_centre_clip)"
    exit 1
    ;;
  *)
    echo "run_centre_clip: FAIL, the proof of refine_centre_clip did not run or gave no answer"
    exit 1
    ;;
esac

# Show that the proof sees the sign
# The proof names the ports flat, so sample 7 of plane_j shows as plane_j[10]
# to plane_j[19].
echo "run_centre_clip: checking that the proof finds the sign of centre sum 7 inverted"
status=0
prove refine_centre_sign || status=$?
case $status in
  1)
    echo "run_centre_clip: inverted sign found, as it must be"
    ;;
  0)
    echo "run_centre_clip: FAIL, the proof did not find the inverted sign (log in $build/refine_centre_sign)"
    exit 1
    ;;
  *)
    echo "run_centre_clip: FAIL, the proof of refine_centre_sign did not run or gave no answer"
    exit 1
    ;;
esac
echo "CENTRE CLIP PASS"
