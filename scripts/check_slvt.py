#!/usr/bin/env python3
# SLVT share of the standard cells
import argparse
import os
import sys
from collections import Counter

from netlist_cells import ParseError, VT_NAMES, classify, read_cells

LIMIT_PERCENT = 32.0


def check(path, limit):
    print(f"check_slvt: reading {path}")
    top, cells = read_cells(path)
    by_vt = Counter()
    macros = physical = 0
    unknown = Counter()
    for master, count in cells.items():
        kind, _, vt = classify(master)
        if kind == "kit":
            by_vt[vt] += count
        elif kind == "macro":
            macros += count
        elif kind == "physical":
            physical += count
        else:
            unknown[master] += count

    if unknown:
        names = ", ".join(f"{m} ({c})" for m, c in unknown.most_common(5))
        print(f"check_slvt: FAIL, {path}: {sum(unknown.values())} instances of masters that are neither kit cells nor macros: {names}")
        return False
    total = sum(by_vt.values())
    if total == 0:
        print(f"check_slvt: FAIL, {path}: no standard cells in {top}")
        return False

    share = 100.0 * by_vt["SL"] / total
    counts = ", ".join(f"{VT_NAMES[vt]} {by_vt[vt]}" for vt in ("L", "R", "SL"))
    print(f"check_slvt: {top}: {total} standard cells ({counts}); {macros} macros and {physical} taps, fill and decaps left out")
    ok = share <= limit
    print(f"check_slvt: {'PASS' if ok else 'FAIL'}, {path}: SLVT share {share:.1f}% (limit {limit:.0f}%)")
    return ok


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of the standard cells to its limit")
    parser.add_argument("designs", nargs="+", help="Verilog netlists (.v) or DEF files (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest SLVT share in percent")
    args = parser.parse_args()

    failed = 0
    for path in args.designs:
        if not os.path.exists(path):
            print(f"check_slvt: FAIL, {path} does not exist")
            failed += 1
            continue
        try:
            failed += not check(path, args.limit)
        except ParseError as error:
            print(f"check_slvt: FAIL, {error}")
            failed += 1
    if failed:
        print(f"check_slvt: FAILED on {failed} of {len(args.designs)} designs")
        return 1
    print(f"check_slvt: all {len(args.designs)} designs within the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
