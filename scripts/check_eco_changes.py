#!/usr/bin/env python3
# ECO changes against the start layout
import argparse
import os
import re
import sys

from netlist_cells import classify

CHANGE_SHARE = 0.05
FILL = re.compile(r"^(FILLER\w*|DECAPx\d+)_ASAP7_75t_(L|R|SL)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class DefError(Exception):
    pass


def section(text, name, path):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    if not start:
        return None
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        raise DefError(f"{path}: {name} has no END")
    return text[start.end():end]


def entries(body):
    # Each entry starts with '-' and ends with ';'
    for entry in re.split(r";\s*(?=-|\Z)", body):
        entry = " ".join(entry.split())
        if entry.startswith("- "):
            yield entry.rstrip(" ;")


def read_def(path):
    if not os.path.exists(path):
        raise DefError(f"{path} does not exist")
    with open(path) as file:
        text = file.read()
    die = re.search(r"^DIEAREA\s+(.*?)\s*;", text, re.M)
    if not die:
        raise DefError(f"{path}: no DIEAREA")
    rows = sorted(" ".join(line.split()) for line in re.findall(r"^ROW\s.*?;", text, re.M))
    if not rows:
        raise DefError(f"{path}: no ROW")

    components = section(text, "COMPONENTS", path)
    if components is None:
        raise DefError(f"{path}: no COMPONENTS")
    cells = {}
    for entry in entries(components):
        words = entry.split()
        place = PLACEMENT.search(entry)
        cells[words[1]] = (words[2], place.groups() if place else ("UNPLACED",))

    pins = {}
    for entry in entries(section(text, "PINS", path) or ""):
        pins[entry.split()[1]] = entry
    blockages = sorted(entries(section(text, "BLOCKAGES", path) or ""))
    return {"die": " ".join(die.group(1).split()), "rows": rows, "cells": cells, "pins": pins, "blockages": blockages}


def core_box(rows):
    # Rows read ROW name site x y orient DO columns BY lines STEP dx dy
    boxes = []
    heights = set()
    for row in rows:
        words = row.split()
        x, y, columns, lines, step_x, step_y = (int(words[i]) for i in (3, 4, 7, 9, 11, 12))
        boxes.append((x, y, x + max(columns * step_x, step_x), y + lines * step_y))
        heights.add(y)
    ys = sorted(heights)
    pitch = min((b - a for a, b in zip(ys, ys[1:]) if b > a), default=0)
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes) + pitch)


def some(names, count=5):
    names = sorted(names)
    shown = ", ".join(names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO's DEF with the DEF it started from")
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("eco", help="DEF after the ECO")
    args = parser.parse_args()

    layouts = {}
    for label, path in (("start", args.start), ("eco", args.eco)):
        print(f"check_eco_changes: reading the {label} layout {path}")
        try:
            layouts[label] = read_def(path)
        except (DefError, OSError) as error:
            print(f"check_eco_changes: FAIL, {error}")
            return 1
    start, eco = layouts["start"], layouts["eco"]
    results = []

    # Count changed cells; fill is laid again after an ECO and is left out
    def counted(cells):
        return {name: cell for name, cell in cells.items() if not FILL.match(cell[0])}

    before, after = counted(start["cells"]), counted(eco["cells"])
    if not before:
        print("check_eco_changes: FAIL, the start layout has no cells")
        return 1
    added = after.keys() - before.keys()
    removed = before.keys() - after.keys()
    kept = before.keys() & after.keys()
    resized = {name for name in kept if before[name][0] != after[name][0]}
    moved = {name for name in kept if before[name][1] != after[name][1]}
    changed = len(added) + len(removed) + len(resized | moved)
    limit = int(CHANGE_SHARE * len(before))
    share = 100.0 * changed / len(before)
    print(f"check_eco_changes: {len(before)} start instances besides fill and decaps "
          f"({len(start['cells'])} with them), {len(after)} after the ECO")
    print(f"check_eco_changes: {len(added)} added, {len(removed)} removed, {len(resized)} resized, "
          f"{len(moved)} moved, {len(resized & moved)} of them both")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            print(f"check_eco_changes:   {label}: {some(names)}")
    ok = changed <= limit
    results.append(ok)
    print(f"check_eco_changes: changes: {'PASS' if ok else 'FAIL'}, {changed} of {len(before)} start instances changed "
          f"({share:.2f}%), at most {limit} (5%) allowed; {100.0 * changed / len(start['cells']):.2f}% of all instances")

    # SRAM places and orientations
    srams = [name for name, cell in start["cells"].items() if classify(cell[0])[0] == "macro"]
    wrong = [name for name in srams if eco["cells"].get(name) != start["cells"][name]]
    new = [name for name, cell in eco["cells"].items() if classify(cell[0])[0] == "macro" and name not in start["cells"]]
    ok = bool(srams) and not wrong and not new
    results.append(ok)
    detail = f"{len(srams)} SRAMs in place" if ok else f"{len(wrong)} SRAMs changed or missing, {len(new)} added: {some(wrong + new)}"
    print(f"check_eco_changes: srams: {'PASS' if ok else 'FAIL'}, {detail}")

    # Pins, shapes and places
    wrong = [name for name in start["pins"].keys() | eco["pins"].keys() if start["pins"].get(name) != eco["pins"].get(name)]
    ok = bool(start["pins"]) and not wrong
    results.append(ok)
    detail = f"{len(start['pins'])} pins unchanged" if ok else f"{len(wrong)} pins differ: {some(wrong)}"
    print(f"check_eco_changes: pins: {'PASS' if ok else 'FAIL'}, {detail}")

    # Die and core outline
    ok = start["die"] == eco["die"]
    results.append(ok)
    print(f"check_eco_changes: die: {'PASS' if ok else 'FAIL'}, {eco['die']}" + ("" if ok else f", was {start['die']}"))
    ok = start["rows"] == eco["rows"]
    results.append(ok)
    box = core_box(eco["rows"])
    if ok:
        print(f"check_eco_changes: core: PASS, {len(eco['rows'])} rows unchanged, spanning {box}")
    else:
        differ = len(set(start["rows"]) ^ set(eco["rows"]))
        print(f"check_eco_changes: core: FAIL, {differ} rows differ, spanning {box}, was {core_box(start['rows'])}")

    # Keep-out and corridor blockages
    ok = bool(start["blockages"]) and start["blockages"] == eco["blockages"]
    results.append(ok)
    shown = "; ".join(eco["blockages"]) or "none"
    print(f"check_eco_changes: keep-out and corridor: {'PASS' if ok else 'FAIL'}, blockages {shown}"
          + ("" if ok else f", were {'; '.join(start['blockages']) or 'none'}"))

    failed = results.count(False)
    print(f"check_eco_changes: {'PASS' if not failed else 'FAILED'}, {len(results) - failed} of {len(results)} items pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
