#!/usr/bin/env python3
"""Mutated RTL copies for the fault runs"""

import argparse
import shutil
import sys
from pathlib import Path

# Each mutant names a file, then pairs of a statement as written in the RTL
# and its replacement, which together apply the sign-off mutant. Each
# statement must occur exactly once, so an edit of the RTL that moves or
# rewrites it stops the fault run instead of letting it pass on an unchanged
# copy.
MUTANTS = {
    # Bit 4 of the refinement limit's sum stuck at 1
    "fill_rf_limit": (
        "mctf_win_fill.sv",
        "rf_limit <= {12'(rf_next_col) + 12'd17, 2'b11};",
        "rf_limit <= {(12'(rf_next_col) + 12'd17) | 12'h010, 2'b11};",
    ),
    # Bit 3 of the registered oldest column stuck at 0
    # The bit is cleared at the register's input. Its only reader is
    # pending_col behind plan_busy, which is 0 until the register has been
    # clocked, so this matches a stuck output.
    "rdseq_plan_oldest": (
        "mctf_rdseq.sv",
        "plan_oldest <= rows_col;",
        "plan_oldest <= rows_col & ~11'h008;",
    ),
    # Busy flag of the placed reads inverted
    "rdseq_plan_busy": (
        "mctf_rdseq.sv",
        "plan_busy <= |place_valid;",
        "plan_busy <= ~|place_valid;",
    ),
    # Bit 2 of centre sample 7 inverted in its test against 0 alone
    "refine_centre_clip": (
        "mctf_refine_array.sv",
        "function automatic logic [9:0] sample(input logic [139:0] row, input int index);",
        "function automatic logic [9:0] saturate_flipped(input logic signed [12:0] value);\n"
        "    if ((value ^ 13'sd4) < 0) begin\n"
        "      return 10'd0;\n"
        "    end\n"
        "    if (value > 13'sd1023) begin\n"
        "      return 10'd1023;\n"
        "    end\n"
        "    return value[9:0];\n"
        "  endfunction\n\n"
        "  function automatic logic [9:0] sample(input logic [139:0] row, input int index);",
        "plane_j[k] = saturate(13'(j1[k]));",
        "plane_j[k] = (k == 7) ? saturate_flipped(13'(j1[k])) : saturate(13'(j1[k]));",
    ),
    # Sign of centre sample 7 inverted in the same test, which must show
    "refine_centre_sign": (
        "mctf_refine_array.sv",
        "function automatic logic [9:0] sample(input logic [139:0] row, input int index);",
        "function automatic logic [9:0] saturate_flipped(input logic signed [12:0] value);\n"
        "    if ((value ^ 13'sh1800) < 0) begin\n"
        "      return 10'd0;\n"
        "    end\n"
        "    if (value > 13'sd1023) begin\n"
        "      return 10'd1023;\n"
        "    end\n"
        "    return value[9:0];\n"
        "  endfunction\n\n"
        "  function automatic logic [9:0] sample(input logic [139:0] row, input int index);",
        "plane_j[k] = saturate(13'(j1[k]));",
        "plane_j[k] = (k == 7) ? saturate_flipped(13'(j1[k])) : saturate(13'(j1[k]));",
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("source", type=Path, help="RTL folder to copy")
    parser.add_argument("target", type=Path, help="folder for the mutated copy")
    args = parser.parse_args()

    # Copy the RTL
    if args.target.exists():
        shutil.rmtree(args.target)
    shutil.copytree(args.source, args.target)

    # Apply the edits
    file, *edits = MUTANTS[args.name]
    path = args.target / file
    text = path.read_text()
    for statement, mutated in zip(edits[0::2], edits[1::2]):
        count = text.count(statement)
        if count != 1:
            print(f"mutants: '{statement}' found {count} times in {file}, expected once", file=sys.stderr)
            print("MUTANT NOT APPLIED", file=sys.stderr)
            return 2
        text = text.replace(statement, mutated)
    path.write_text(text)
    print(f"mutants: {args.name} applied to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
