#!/usr/bin/env python3
# Cells banned by the kit update
import argparse
import os
import re
import sys
from collections import Counter
from fnmatch import fnmatchcase

from netlist_cells import ParseError, VT_NAMES, classify, read_cells

BANNED_LIST = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "banned_cells.txt"))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_LEFS = {"L": "asap7sc7p5t_28_L_1x_220121a.lef", "R": "asap7sc7p5t_28_R_1x_220121a.lef",
            "SL": "asap7sc7p5t_28_SL_1x_220121a.lef"}
GLOB = re.compile(r"^[A-Za-z0-9_*?]+$")
CHANGE_SHARE = 0.05


class ListError(Exception):
    pass


def read_banned(path, kit):
    # Banned kit cells by Vt tag, from the list's globs and the kit's cell LEFs
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise ListError(f"the banned cell list {path} can't be read ({error.strerror})")
    patterns = []
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if not GLOB.match(line):
            raise ListError(f"{path} line {number}: '{line}' is not a cell name or a glob of * and ?")
        if line in patterns:
            raise ListError(f"{path} line {number}: '{line}' is listed twice")
        patterns.append(line)
    if not patterns:
        raise ListError(f"{path} lists no cells")

    cells = {}
    for vt, name in KIT_LEFS.items():
        lef = os.path.join(kit, "lef", name)
        try:
            with open(lef) as file:
                masters = re.findall(r"^MACRO\s+(\S+)", file.read(), re.M)
        except OSError as error:
            raise ListError(f"the kit LEF {lef} can't be read ({error.strerror})")
        if not masters:
            raise ListError(f"the kit LEF {lef} holds no cells")
        cells[vt] = sorted(master for master in masters if any(fnmatchcase(master, pattern) for pattern in patterns))

    # Fail on a glob that the kit does not answer, since it is most likely a misspelt name
    for pattern in patterns:
        if not any(fnmatchcase(master, pattern) for masters in cells.values() for master in masters):
            raise ListError(f"{path}: {pattern} matches no cell of the kit in {kit}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Count the instances of cells that the kit update bans")
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--max", type=int, default=None, help="most banned instances allowed (none by default)")
    parser.add_argument("--banned", default=BANNED_LIST, help="list of banned cells, one glob a line")
    parser.add_argument("--kit", default=KIT, help="installed ASAP7 platform folder")
    args = parser.parse_args()

    try:
        banned_by_vt = read_banned(args.banned, args.kit)
    except ListError as error:
        print(f"count_banned: FAIL, {error}")
        return 1
    banned = set().union(*banned_by_vt.values())
    print(f"count_banned: {args.banned} bans {len(banned)} kit cells")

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
    found = Counter({m: c for m, c in cells.items() if m in banned and classify(m)[0] == "kit"})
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
