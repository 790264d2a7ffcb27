#!/usr/bin/env python3
"""Splice the routed changed nets of a metal change into the base DEF."""

import argparse
import re
import sys


def fail(message):
    print(f"metal_splice: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def sections(text, path):
    """Split a DEF into the text before NETS, the net entries and the text after them."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        fail(f"{path} has no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for match in re.finditer(r"^    - (\S+).*?;\n(?=    - |\Z)", body, re.M | re.S):
        name = plain(match.group(1))
        if name in entries:
            fail(f"{path} lists net {name} twice")
        entries[name] = match.group(0)
        order.append(name)
    if sum(len(entry) for entry in entries.values()) != len(body):
        fail(f"{path}: not every line of NETS was read as part of a net")
    if len(order) != int(start.group(1)):
        fail(f"{path} counts {start.group(1)} nets and lists {len(order)}")
    return text[:start.start()], order, entries, text[end.start():]


def block(text, name):
    match = re.search(rf"^{name} .*?^END {name}\n", text, re.M | re.S)
    return match.group(0) if match else ""


def wire_layers(entry):
    """Wire length in um on each layer of one net's routing, from its path points."""
    lengths = {}
    for statement in re.split(r"\+ ROUTED|\n\s+NEW", entry)[1:]:
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement)
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return {layer: length / 1000 for layer, length in lengths.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base_text = open(args.base).read()
    routed_text = open(args.routed).read()
    changed = [plain(line.strip()) for line in open(args.changed) if line.strip()]
    if not changed:
        fail(f"{args.changed} lists no net")

    # The routed nets may only use vias that the base defines
    for name in ("VIAS", "NONDEFAULTRULES"):
        if block(base_text, name) != block(routed_text, name):
            fail(f"the {name} of the routed change differ from the base's")

    head, base_order, base_entries, tail = sections(base_text, args.base)
    _, _, routed_entries, _ = sections(routed_text, args.routed)

    # Take each changed net from the routed change, and every other net as the base has it
    entries = dict(base_entries)
    order = list(base_order)
    rows = []
    for name in changed:
        entry = routed_entries.get(name)
        if entry is None:
            fail(f"the routed change has no net {name}")
        pins = len(re.findall(r"\( \S+ \S+ \)", entry.split("+")[0]))
        layers = wire_layers(entry)
        if pins > 1 and not layers:
            fail(f"net {name} has {pins} pins and no wire")
        if name not in entries:
            order.append(name)
        entries[name] = entry
        before = sum(wire_layers(base_entries[name]).values()) if name in base_entries else 0.0
        rows.append((name, "new" if name not in base_entries else "rerouted", pins, layers, before))

    with open(args.out, "w") as out:
        out.write(head)
        out.write(f"NETS {len(order)} ;\n")
        for name in order:
            out.write(entries[name])
        out.write(tail)

    # Every net outside the change keeps its text exactly
    _, check_order, check_entries, check_tail = sections(open(args.out).read(), args.out)
    kept = [name for name in base_order if name not in changed]
    for name in kept:
        if check_entries.get(name) != base_entries[name]:
            fail(f"net {name} differs from the base")
    if check_tail != tail:
        fail("the text after NETS differs from the base")

    with open(args.report, "w") as report:
        report.write("net,status,pins,um_before,um_after,um_by_layer\n")
        for name, status, pins, layers, before in rows:
            text = " ".join(f"{layer}:{length:.1f}" for layer, length in sorted(layers.items()))
            report.write(f"{name},{status},{pins},{before:.1f},{sum(layers.values()):.1f},{text}\n")
    total = sum(sum(row[3].values()) for row in rows)
    print(f"metal_splice: {len(rows)} nets from the routed change "
          f"({sum(1 for row in rows if row[1] == 'new')} new, {total:.1f} um of wire), "
          f"{len(kept)} nets kept as in the base; wrote {args.out}")


if __name__ == "__main__":
    main()
