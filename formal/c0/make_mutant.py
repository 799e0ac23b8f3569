#!/usr/bin/env python3
"""Write a mutated copy of one C0 RTL file for the equivalence proofs under formal/c0/."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# name: (source file, text to find, replacement, description)
MUTANTS = {
    # the four sign-off survivors
    "nlms_clip_shift_reset": (
        "rtl/c0/pimc_nlms.sv",
        "      period_clip_shift <= '0;\n",
        "      period_clip_shift <= 4'b1000;\n",
        "reset value of u_nlms.period_clip_shift with bit 3 inverted (mutant 15)",
    ),
    "engine_combine_branch_reset": (
        "rtl/c0/pimc_nlms_engine.sv",
        "      combine_branch <= '0;\n",
        "      combine_branch <= (TAP == 1) ? 2'b10 : 2'b00;\n",
        "reset value of g_engine[1] combine_branch with bit 1 inverted (mutant 28)",
    ),
    "delay_issued_valid_no_reset": (
        "rtl/c0/pimc_delay_line.sv",
        "      issued_valid <= 1'b0;\n",
        "      issued_valid <= (BRANCH == 1) ? read_now : 1'b0;\n",
        "g_branch[1] issued_valid without reset (mutant 92)",
    ),
    "engine_multiply_half_no_reset": (
        "rtl/c0/pimc_nlms_engine.sv",
        "      multiply_half <= 1'b0;\n",
        "      multiply_half <= (TAP == 0) ? issue_half : 1'b0;\n",
        "g_engine[0] multiply_half without reset (mutant 103)",
    ),
    # survivor of release 2.1's draw, as in A0 (formal/nlms_small_valid.sby)
    "nlms_small_valid_high": (
        "rtl/c0/pimc_nlms.sv",
        "  assign small_valid = newton_select || gain_select;\n",
        "  assign small_valid = 1'b1;\n",
        "u_nlms.small_valid stuck at 1 (mutant 112)",
    ),
    # survivors of release 2.1's top draw
    "nlms_stage1_valid_reset_high": (
        "rtl/c0/pimc_nlms.sv",
        "      small_stage1_valid <= 1'b0;\n",
        "      small_stage1_valid <= 1'b1;\n",
        "reset value of u_nlms.small_stage1_valid stuck at 1 (top mutant 94 of release 2.1's draw)",
    ),
    "ring_pending_reset_high": (
        "rtl/c0/pimc_ring_node.sv",
        "        pending[index] <= 1'b0;\n        pending_frame[index] <= '0;\n",
        "        pending[index] <= 1'b1;\n        pending_frame[index] <= '0;\n",
        "reset value of u_ring_node.pending inverted (top mutant 97 of release 2.1's draw)",
    ),
    # survivor of the power recovery's mutant draw
    "nlms_y_load_stuck": (
        "rtl/c0/pimc_nlms.sv",
        "  always_ff @(posedge y_clk) begin\n    if (y_load) begin\n",
        "  always_ff @(posedge y_clk) begin\n    if (1'b1) begin\n",
        "y_load stuck at 1 as the condition of u_nlms.y under its gate (mutant 93)",
    ),
    # mutants that do change an output, for the bad-input runs
    "nlms_clip_shift_load": (
        "rtl/c0/pimc_nlms.sv",
        "      period_clip_shift <= clip_shift_q;\n",
        "      period_clip_shift <= clip_shift_q ^ 4'b1000;\n",
        "u_nlms.period_clip_shift loaded with bit 3 inverted",
    ),
    "engine_combine_branch_load": (
        "rtl/c0/pimc_nlms_engine.sv",
        "      combine_branch <= multiply_branch;\n",
        "      combine_branch <= multiply_branch ^ ((TAP == 1) ? 2'b10 : 2'b00);\n",
        "g_engine[1] combine_branch loaded with bit 1 inverted",
    ),
    "delay_issued_valid_high": (
        "rtl/c0/pimc_delay_line.sv",
        "      issued_valid <= read_now;\n",
        "      issued_valid <= (BRANCH == 1) ? 1'b1 : read_now;\n",
        "g_branch[1] issued_valid stuck at 1 out of reset",
    ),
    "engine_multiply_valid_no_reset": (
        "rtl/c0/pimc_nlms_engine.sv",
        "      multiply_valid <= 1'b0;\n",
        "      multiply_valid <= (TAP == 0) ? issue_valid : 1'b0;\n",
        "g_engine[0] multiply_valid without reset",
    ),
    "nlms_small_valid_low": (
        "rtl/c0/pimc_nlms.sv",
        "  assign small_valid = newton_select || gain_select;\n",
        "  assign small_valid = 1'b0;\n",
        "u_nlms.small_valid stuck at 0",
    ),
    "nlms_stage1_valid_low": (
        "rtl/c0/pimc_nlms.sv",
        "      small_stage1_valid <= small_valid;\n",
        "      small_stage1_valid <= 1'b0;\n",
        "u_nlms.small_stage1_valid stuck at 0 out of reset",
    ),
    "ring_pending_write_low": (
        "rtl/c0/pimc_ring_node.sv",
        "        pending[index] <= 1'b1;\n",
        "        pending[index] <= 1'b0;\n",
        "u_ring_node.pending left clear by a write, so no write takes effect",
    ),
    "nlms_y_load_inverted": (
        "rtl/c0/pimc_nlms.sv",
        "  always_ff @(posedge y_clk) begin\n    if (y_load) begin\n",
        "  always_ff @(posedge y_clk) begin\n    if (!y_load) begin\n",
        "y_load inverted as the condition of u_nlms.y",
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="+", choices=sorted(MUTANTS))
    parser.add_argument("--out", default=str(ROOT / "build/formal/c0/mutants"))
    args = parser.parse_args()

    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    for name in args.names:
        source, find, replace, description = MUTANTS[name]
        text = (ROOT / source).read_text()

        # The edit must land exactly once, else the RTL has moved and the proof would be stale.
        count = text.count(find)
        if count != 1:
            sys.exit(f"make_mutant: {name}: expected one match of {find.strip()!r} in {source}, found {count}")

        out_file = out_dir / f"{name}.sv"
        header = f"// Generated by formal/c0/make_mutant.py from {source}: {description}\n"
        out_file.write_text(header + text.replace(find, replace))
        print(f"make_mutant: {out_file}: {description}")


if __name__ == "__main__":
    main()
