#!/usr/bin/env python3
"""Workload power by group"""

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

LIMITS = Path(__file__).resolve().parent.parent / "signoff" / "mxe.limits.toml"
TOLERANCE_MW = 0.01
FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["SRAM instances", "assumed SRAM power", "clock network", "hold buffers", "spare cells",
          "other standard cells", "fill, decap and taps"]
STANDARD_CELLS = GROUPS[2:]


def fail(text):
    print(f"power_share: FAIL, {text}")


def share(part, whole):
    return f"{100 * part / whole:8.1f}%" if whole else f"{'':9s}"


def group_of(name, cell, macros):
    if cell.startswith("fakeram_") or cell in macros:
        return "SRAM instances"
    # Spare cells go first, so that a spare clock gate is not counted in the clock network
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith(("clkbuf_", "sram_clock_")) or cell.startswith("ICG"):
        return "clock network"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill, decap and taps"
    return "other standard cells"


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"can't read {path}: {error}")
        return None
    macros = limits.get("power", {}).get("macro_mw", {})
    if not all(isinstance(value, (int, float)) for value in macros.values()):
        fail(f"{path} has a power.macro_mw entry that is not a number: {macros}")
        return None
    return macros


def read_report(path):
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError, AttributeError) as error:
        fail(f"can't read {path}: {error}")
        return None
    missing = [key for key in ("power_mw", "macro_power_mw") if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}; was the power check run?")
        return None
    return figures


def spare_kind(name):
    """Kind of a spare from its name, spare_<group>_<kind>_<index> or spare_<group>_hold."""
    match = re.match(r"spare_[^_]+_(.+?)(?:_\d+)?$", name)
    return match.group(1) if match else "unnamed"


def read_table(path, macros, power, counts, spares):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"can't read {path}: {error}")
        return None
    unreadable = 0
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != FIELDS:
            fail(f"{path} has the header {header}, not {FIELDS}")
            return None
        for row in reader:
            try:
                if len(row) != len(FIELDS):
                    raise ValueError(f"{len(row)} fields")
                watts = float(row[5])
                if not math.isfinite(watts) or watts < 0:
                    raise ValueError("not a power")
            except ValueError:
                fail(f"unreadable row at line {reader.line_num} of {path}: {row}")
                unreadable += 1
                continue
            group = group_of(row[0], row[1], macros)
            power[group] += watts * 1e3
            counts[group] += 1
            if group == "spare cells":
                kind = spare_kind(row[0])
                spares.setdefault(kind, [0, 0.0])
                spares[kind][0] += 1
                spares[kind][1] += watts * 1e3
            if group == "SRAM instances" and row[1] in macros:
                power["assumed SRAM power"] += macros[row[1]]
                counts["assumed SRAM power"] += 1
    if not counts["SRAM instances"] + sum(counts[group] for group in STANDARD_CELLS):
        fail(f"{path} has no instances")
        return None
    return unreadable


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="a sign-off run's output folder, or its power/instances.tsv")
    parser.add_argument("--report", help="the run's report.json (default: the one in the run's folder)")
    parser.add_argument("--limits", default=LIMITS, help="limits file with power.macro_mw (default: %(default)s)")
    args = parser.parse_args()

    run = Path(args.run)
    if not run.exists():
        fail(f"can't read {run}: no such run folder or table")
        return 1
    table = run / "power" / "instances.tsv" if run.is_dir() else run
    report = Path(args.report) if args.report else table.parent.parent / "report.json"

    # Read the inputs
    print(f"power_share: reading {table}, {report} and {args.limits}")
    power = dict.fromkeys(GROUPS, 0.0)
    counts = dict.fromkeys(GROUPS, 0)
    macros = read_limits(args.limits)
    figures = read_report(report)
    spares = {}
    unreadable = read_table(table, macros or {}, power, counts, spares)
    if macros is None or figures is None or unreadable is None:
        return 1

    # Print each group against the workload power and the standard cells' power
    total = sum(power.values())
    standard = sum(power[group] for group in STANDARD_CELLS)
    print(f"power_share: {'group':22s} {'cells':>7s} {'mW':>8s} {'of total':>9s} {'of cells':>9s}")
    for group in GROUPS:
        cells = share(power[group], standard) if group in STANDARD_CELLS else ""
        print(f"power_share: {group:22s} {counts[group]:7d} {power[group]:8.2f} {share(power[group], total)} {cells}".rstrip())
    print(f"power_share: {'standard cells':22s} {sum(counts[group] for group in STANDARD_CELLS):7d} {standard:8.2f} "
          f"{share(standard, total)}")
    print(f"power_share: {'total':22s} {'':7s} {total:8.2f}")

    # Spares by kind, in microwatts since each is small
    for kind in sorted(spares):
        count, milliwatts = spares[kind]
        print(f"power_share: spare {kind:16s} {count:7d} {milliwatts * 1e3:8.2f} uW")

    # Compare with the report's own figures
    status = 1 if unreadable else 0
    macro = power["SRAM instances"] + power["assumed SRAM power"]
    if abs(macro - figures["macro_power_mw"]) > TOLERANCE_MW:
        fail(f"SRAM instances and assumed SRAM power add up to {macro:.2f} mW, "
             f"but macro_power_mw is {figures['macro_power_mw']:.2f} mW in {report}")
        status = 1
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the groups do not add up: {total:.2f} mW against power_mw {figures['power_mw']:.2f} mW in {report}")
        status = 1
    if status == 0:
        print(f"power_share: PASS, the groups add up to power_mw {figures['power_mw']:.2f} mW "
              f"(difference {total - figures['power_mw']:+.4f} mW)")
    return status


if __name__ == "__main__":
    sys.exit(main())
