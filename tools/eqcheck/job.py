#!/usr/bin/env python3
"""Equivalence job file"""

import argparse
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--hints")
    parser.add_argument("--constants", nargs="*", default=[])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    constants = {}
    for word in args.constants:
        name, _, value = word.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"job.py: constant {word} needs the form name=0 or name=1")
        constants[name] = value

    lines = [
        "input_paths:",
        f"  - {quoted([args.golden, args.boxes])}",
        f"  - {quoted([args.candidate, args.boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
        # Leave glitches and crossings to the crossing check, since the clocks are asynchronous
        "control_rule: off",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if args.hints:
        lines.append(f"hints: {quoted([args.hints])}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: check.log",
    ]

    with open(args.out, "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"job: wrote {args.out}")


if __name__ == "__main__":
    main()
