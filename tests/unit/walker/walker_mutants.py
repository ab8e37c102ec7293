#!/usr/bin/env python3
"""Builds broken copies of the walker and checks that the unit bench fails on each."""
import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
SOURCES = ["rtl/senna_walker_context.sv", "rtl/senna_walker.sv"]

# name, file, original text, broken text
MUTANTS = [
    ("inferred_origin", "rtl/senna_walker.sv",
     "assign staging_inferred = staging_inferable && staging_nonzero == 16'd0;", "assign staging_inferred = 1'b0;"),
    ("last_floor", "rtl/senna_walker.sv",
     "sub_last && scan_index(2'(column), 2'(row)) == last_position);", "1'b0);"),
    ("unsent_leak", "rtl/senna_walker.sv",
     "clear_levels <= schedule_decide && !sent[sub_address];", "clear_levels <= 1'b0;"),
    ("corner_unsent", "rtl/senna_walker.sv",
     "reads_left[READ_CORNER] <= right_inside && below_inside && sent[corner_address];",
     "reads_left[READ_CORNER] <= right_inside && below_inside;"),
    ("budget_three", "rtl/senna_walker.sv",
     "position_pass = budget_now >= 11'd4;", "position_pass = budget_now >= 11'd3;"),
    ("budget_lag", "rtl/senna_walker.sv",
     "budget_now = budget - 11'(budget_pending);", "budget_now = budget;"),
    ("after_last_cut", "rtl/senna_walker.sv",
     "assign fetch_keep = last_keep | {16{!fetch_last}};", "assign fetch_keep = '1;"),
    ("known_early", "rtl/senna_walker.sv",
     "assign known = beats_closed || seen_key <= scan_key(sub_x, sub_y);", "assign known = 1'b1;"),
    ("bypass_rice", "rtl/senna_walker_context.sv",
     "bias = pass ? 7'd20 : 7'd0;", "bias = 7'd20;"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder for the broken copies")
    parser.add_argument("--vectors", required=True, help="folder written by walker_vectors.py")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    caught = 0
    missed = []
    for name, source, original, broken in MUTANTS:
        folder = os.path.join(arguments.build, name)
        os.makedirs(folder, exist_ok=True)
        copies = []
        for path in SOURCES:
            with open(os.path.join(ROOT, path)) as handle:
                text = handle.read()
            if path == source:
                if text.count(original) != 1:
                    print(f"{name}: the text to break is not in {path} once")
                    missed.append(name)
                    break
                text = text.replace(original, broken)
            copy = os.path.join(folder, os.path.basename(path))
            with open(copy, "w") as handle:
                handle.write(text)
            copies.append(copy)
        else:
            build = subprocess.run(
                ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", "walker_tb",
                 "--Mdir", os.path.join(folder, "obj"), "-o", "Vwalker_tb",
                 os.path.join(ROOT, "rtl/senna_tables_pkg.sv"), *copies,
                 os.path.join(ROOT, "tests/unit/walker/walker_tb.sv")],
                capture_output=True, text=True)
            if build.returncode != 0:
                print(f"{name}: build failed")
                missed.append(name)
                continue
            run = subprocess.run([os.path.join(folder, "obj", "Vwalker_tb"), f"+vectors={arguments.vectors}"],
                                 capture_output=True, text=True, timeout=1200)
            summary = [line for line in run.stdout.splitlines() if "passed," in line]
            if run.returncode != 0:
                caught += 1
                print(f"{name}: caught ({summary[-1] if summary else 'no summary'})")
            else:
                missed.append(name)
                print(f"{name}: missed ({summary[-1] if summary else 'no summary'})")

    print(f"mutants: {caught} passed, {len(missed)} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
