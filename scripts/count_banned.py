#!/usr/bin/env python3
# Cells banned by the kit update
import argparse
import os
import re
import sys
from collections import Counter

from netlist_cells import ParseError, VT_NAMES, classify, read_cells

BANNED_ANY_VT = re.compile(r"^(BUFx12f|BUFx16f|BUFx24)$")
BANNED_SLVT = re.compile(r"^(XOR2|XNOR2)(x\d+|xp\d+)$")
CHANGE_SHARE = 0.05


def banned(master):
    kind, base, vt = classify(master)
    if kind != "kit":
        return False
    return bool(BANNED_ANY_VT.match(base) or (vt == "SL" and BANNED_SLVT.match(base)))


def main():
    parser = argparse.ArgumentParser(description="Count the instances of cells that the kit update bans")
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--max", type=int, default=None, help="most banned instances allowed (none by default)")
    args = parser.parse_args()

    if not os.path.exists(args.design):
        print(f"count_banned: FAIL, {args.design} does not exist")
        return 1
    print(f"count_banned: reading {args.design}")
    try:
        top, cells = read_cells(args.design)
    except ParseError as error:
        print(f"count_banned: FAIL, {error}")
        return 1

    instances = sum(cells.values())
    unknown = Counter({m: c for m, c in cells.items() if classify(m)[0] == "other"})
    if unknown:
        names = ", ".join(f"{m} ({c})" for m, c in unknown.most_common(5))
        print(f"count_banned: FAIL, {sum(unknown.values())} instances of masters that are neither kit cells nor macros: {names}")
        return 1
    physical = sum(c for m, c in cells.items() if classify(m)[0] == "physical")
    macros = sum(c for m, c in cells.items() if classify(m)[0] == "macro")
    if instances == 0:
        print(f"count_banned: FAIL, {args.design}: no instances in {top}")
        return 1

    # Count by master
    found = Counter({m: c for m, c in cells.items() if banned(m)})
    for master, count in sorted(found.items(), key=lambda item: (-item[1], item[0])):
        _, base, vt = classify(master)
        print(f"count_banned:   {base:<10} {VT_NAMES[vt]:<5} {count:6d}")
    count = sum(found.values())
    budget = CHANGE_SHARE * instances
    print(f"count_banned: {top}: {count} of {instances} instances are banned ({100.0 * count / instances:.2f}%)")
    print(f"count_banned: the {instances} instances include {physical} taps, fill and decaps and {macros} macros")
    print(f"count_banned: 5% of all instances is {budget:.0f}, and the banned count is {100.0 * count / budget:.1f}% of that")

    if args.max is None:
        print("count_banned: counted for the record, no limit set")
        return 0
    ok = count <= args.max
    print(f"count_banned: {'PASS' if ok else 'FAIL'}, {count} banned instances, at most {args.max} allowed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
