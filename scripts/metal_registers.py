#!/usr/bin/env python3
"""Give the new registers of a synthesized netlist the names of the spare flops that hold them, or with
--reverse give the spare flops of a layout's netlist the names of the registers."""

import argparse
import csv
import re
import sys


def fail(message):
    print(f"metal_registers: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="CSV of register and spare")
    parser.add_argument("--reverse", action="store_true", help="rename spares to registers")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    rows = [row for row in csv.DictReader(line for line in open(args.map) if not line.startswith("#"))]
    if not rows or any(set(row) != {"register", "spare"} or not all(row.values()) for row in rows):
        fail(f"{args.map} needs rows of register and spare")
    text = open(args.netlist).read()

    # Each register is one flop instance, written as an escaped name; a spare's name needs no escape
    for row in rows:
        register, spare = row["register"], row["spare"]
        old, new = (spare, "\\" + register + " ") if args.reverse else ("\\" + register, spare)
        pattern = re.compile(r"^(\s*)(\w+)\s+" + re.escape(old) + r"\s+\(", re.M)
        found = pattern.findall(text)
        if len(found) != 1:
            fail(f"{old.strip()} is instantiated {len(found)} times in {args.netlist}, not once")
        if not re.match(r"(S?DFF|SDF)", found[0][1]):
            fail(f"{old.strip()} is a {found[0][1]}, not a flop")
        if re.search(r"(?<![\w.$\[\]])" + re.escape(new.strip()) + r"(?![\w\[\]$])", text):
            fail(f"{new.strip()} is already a name in {args.netlist}")
        text = pattern.sub(lambda match: f"{match.group(1)}{match.group(2)} {new} (", text)
        print(f"metal_registers: {old.strip()} ({found[0][1]}) is {new.strip()}")

    with open(args.out, "w") as out:
        out.write(text)
    print(f"metal_registers: wrote {args.out}")


if __name__ == "__main__":
    main()
