#!/usr/bin/env bash
# Centre sample clip proof
#
# The sign-off mutant that inverts bit 2 of u_refine.u_half.u_array's centre
# sum 7 (g_horiz[7].u_centre.sum[2]) where saturate() tests it against 0 is
# equivalent to the RTL, so no test can fail on it. The test value < 0 is a
# signed comparison with 0, which reads the sign bit of the 13-bit value alone
# (Yosys elaborates it as a 12-bit signed $lt after wreduce). Bit 2 never
# reaches the result, and the mutant leaves the sum register, the clip to
# 1023 and the returned value unchanged, so plane_j[7] is the same in every
# state and for every input.
#
# The script proves this on mctf_refine_array, with the mutant applied to
# both engines' arrays, and shows that the same proof finds the sign of that
# sample inverted. Both must hold for the run to pass.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit}
build=$build/centre_clip
mkdir -p "$build"

# Write an empty clock gate
# The proof treats the gate as a black box with the same pins in both designs.
cat > "$build/icg_box.v" <<'V'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
V

# Prove one mutated copy against the RTL
prove() {
  local mutant=$1
  python3 "$root/tests/unit/mutants.py" "$mutant" "$root/rtl" "$build/rtl_$mutant"
  local read="read_verilog -sv -lib $build/icg_box.v
read_slang --top mctf_refine_array -j 1 --single-unit --ignore-timing --ignore-assertions"
  cat > "$build/$mutant.ys" <<YS
$read $root/rtl/mctf_pkg.sv $root/rtl/mctf_clock_gate.sv $root/rtl/mctf_refine_sixtap.sv $root/rtl/mctf_refine_array.sv
proc
memory
flatten
rename mctf_refine_array gold
design -stash gold
$read $build/rtl_$mutant/mctf_pkg.sv $build/rtl_$mutant/mctf_clock_gate.sv $build/rtl_$mutant/mctf_refine_sixtap.sv $build/rtl_$mutant/mctf_refine_array.sv
proc
memory
flatten
rename mctf_refine_array gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_status -assert
YS
  if yosys -q -l "$build/$mutant.log" -s "$build/$mutant.ys" > /dev/null 2>&1; then
    grep "Of those cells" "$build/$mutant.log" | sed 's/^ */run_centre_clip: /'
    return 0
  fi
  if grep -q "Of those cells [0-9]* are proven and [1-9][0-9]* are unproven" "$build/$mutant.log"; then
    grep "Of those cells" "$build/$mutant.log" | sed 's/^ */run_centre_clip: /'
    return 1
  fi
  tail -5 "$build/$mutant.log"
  echo "run_centre_clip: the proof of $mutant did not run"
  exit 2
}

# Prove the survivor equal
echo "run_centre_clip: proving bit 2 of centre sum 7 unused by its test against 0"
if prove refine_centre_clip; then
  echo "run_centre_clip: proved equal"
else
  echo "run_centre_clip: FAIL, the mutant changes the array (log in $build/refine_centre_clip.log)"
  exit 1
fi

# Show that the proof sees the sign
echo "run_centre_clip: checking that the proof finds the sign of centre sum 7 inverted"
if prove refine_centre_sign; then
  echo "run_centre_clip: FAIL, the proof did not find the inverted sign (log in $build/refine_centre_sign.log)"
  exit 1
fi
echo "run_centre_clip: inverted sign found, as it must be"
echo "CENTRE CLIP PASS"
