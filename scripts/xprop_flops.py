#!/usr/bin/env python3
# Flops of a netlist by clock domain
import argparse
import os
import re
import sys
from collections import Counter

from netlist_cells import DECLARATIONS, KIT_CELL, ParseError, identifier, tokens

CLOCKS = ("clk", "ring_clk")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)")
RISING = re.compile(r"^(DFFH|DFFASRH|SDFH)")
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE = re.compile(r"^ICG")
OUTPUTS = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")
CHUNK = 32


def read_top(path):
    # Instances of the only module as (master, name, {pin: net}), and the assigned aliases
    stream = list(tokens(open(path).read()))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise ParseError(f"{path}: the file ends inside a statement")
        index += 1
        return stream[index - 1]

    def net_until(closing):
        # Text of a net expression up to the closing symbol at depth 0
        parts = []
        depth = 0
        while True:
            kind, value, _ = take()
            if depth == 0 and value in closing:
                return "".join(parts), value
            depth += value in "({"
            depth -= value in ")}"
            parts.append(identifier(kind, value))

    if take()[1] != "module":
        raise ParseError(f"{path}: does not begin with a module")
    top = identifier(*take()[:2])
    while take()[1] != ";":
        pass

    instances = []
    aliases = {}
    while True:
        kind, value, line = take()
        if value == "endmodule":
            break
        if value == "assign":
            target, _ = net_until("=")
            source, _ = net_until(";")
            aliases[target] = source
            continue
        if value in DECLARATIONS:
            while take()[1] != ";":
                pass
            continue
        if kind not in ("word", "escaped"):
            raise ParseError(f"{path} line {line}: unexpected '{value}' in module {top}")
        master = identifier(kind, value)
        kind, value, line = take()
        if value == "#":
            raise ParseError(f"{path} line {line}: parameters of {master} are not expected in a netlist")
        name = identifier(kind, value)
        if take()[1] != "(":
            raise ParseError(f"{path} line {line}: expected '(' after {name}")
        pins = {}
        while True:
            kind, value, line = take()
            if value == ")":
                break
            if value == ",":
                continue
            if value != ".":
                raise ParseError(f"{path} line {line}: {name} has a connection by position")
            pin = identifier(*take()[:2])
            if take()[1] != "(":
                raise ParseError(f"{path} line {line}: expected '(' after pin {pin} of {name}")
            pins[pin], _ = net_until(")")
        if take()[1] != ";":
            raise ParseError(f"{path} line {line}: expected ';' after {name}")
        instances.append((master, name, pins))
    return top, instances, aliases


def cell_base(master):
    match = KIT_CELL.match(master)
    return match.group(1) if match else master


def clock_domain(net, drivers, connections, aliases):
    # Follow buffers, inverters and clock gates back to a clock port
    seen = []
    while net not in CLOCKS:
        if net in seen or len(seen) > 64:
            return None, f"clock path loops or runs past 64 cells at {net}"
        seen.append(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return None, f"clock net {net} has no driver"
        master, name = drivers[net]
        base = cell_base(master)
        if BUFFERS.match(base):
            net = connections[name].get("A")
        elif GATE.match(base):
            net = connections[name].get("CLK")
        else:
            return None, f"clock net {net} is driven by {name} ({master})"
        if net is None:
            return None, f"{name} ({master}) has no clock input connected"
    return net, None


def main():
    parser = argparse.ArgumentParser(description="List every flop of a netlist with its clock and write a bench include")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="folder for flops.txt and xprop_flops.svh")
    args = parser.parse_args()

    if not os.path.exists(args.netlist):
        print(f"xprop_flops: FAIL, {args.netlist} does not exist")
        return 1
    try:
        top, instances, aliases = read_top(args.netlist)
    except ParseError as error:
        print(f"xprop_flops: FAIL, {error}")
        return 1

    drivers = {}
    connections = {}
    for master, name, pins in instances:
        connections[name] = pins
        for pin in OUTPUTS:
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (master, name)

    # Give each flop its output pin and its domain
    flops = []
    problems = []
    for master, name, pins in instances:
        if not STORAGE.match(cell_base(master)):
            continue
        output = "QN" if "QN" in pins else "Q"
        if output not in pins or "CLK" not in pins:
            problems.append(f"{name} ({master}) has no {output} or CLK connection")
            continue
        domain, problem = clock_domain(pins["CLK"], drivers, connections, aliases)
        if problem:
            problems.append(f"{name}: {problem}")
            continue
        flops.append((domain, master, output, name))
    if problems:
        for problem in problems[:10]:
            print(f"xprop_flops: FAIL, {problem}")
        print(f"xprop_flops: FAIL, {len(problems)} flops without a known clock domain in {args.netlist}")
        return 1
    if not flops:
        print(f"xprop_flops: FAIL, no flop in {args.netlist}")
        return 1
    bad = [name for _, _, _, name in flops if " " in name or "\\" in name]
    if bad:
        print(f"xprop_flops: FAIL, {len(bad)} flop names cannot be written as escaped names, first {bad[0]}")
        return 1
    other = sorted({master for _, master, _, _ in flops if not RISING.match(cell_base(master))})
    if other:
        print(f"xprop_flops: FAIL, no random start is written for {', '.join(other)}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "flops.txt"), "w") as listing:
        listing.write(f"# {args.netlist}: index domain cell pin instance\n")
        for index, (domain, master, output, name) in enumerate(flops):
            listing.write(f"{index} {domain} {master} {output} {name}\n")

    # Write a task that prints every flop output in list order
    with open(os.path.join(args.out, "xprop_flops.svh"), "w") as include:
        include.write(f"// Flops of {top}\n\n")
        include.write(f"localparam int FLOP_COUNT = {len(flops)};\n\n")
        include.write("task automatic write_flops(input int file);\n")
        for start in range(0, len(flops), CHUNK):
            part = flops[start:start + CHUNK]
            include.write(f"  $fwrite(file, \"{'%b' * len(part)}\",\n")
            include.write(",\n".join(f"    dut.\\{name} .{output}" for _, _, output, name in part))
            include.write(");\n")
        include.write("endtask\n\n")

        # Write a task that loads a random state. The bench can't write a cell's sequential table, so
        # each flop takes one forced edge on the kit model's own clock and data nets, then both are released.
        include.write("bit [FLOP_COUNT-1:0] random_state;\n\n")
        include.write("task automatic load_random_flops();\n")
        include.write("  foreach (random_state[k]) random_state[k] = 1'($urandom_range(1));\n")
        for step, lines in (("force", ("int_fwire_d = random_state[{k}]", "delayed_CLK = 1'b0")),
                            ("force", ("delayed_CLK = 1'b1",)),
                            ("release", ("delayed_CLK", "int_fwire_d"))):
            include.write("  #0.1;\n")
            for k, (_, _, _, name) in enumerate(flops):
                for line in lines:
                    include.write(f"  {step} dut.\\{name} .{line.format(k=k)};\n")
        include.write("endtask\n")

    by_domain = Counter(domain for domain, _, _, _ in flops)
    by_cell = Counter(cell_base(master) for _, master, _, _ in flops)
    print(f"xprop_flops: {args.netlist}: {len(flops)} flops, " +
          ", ".join(f"{by_domain[c]} on {c}" for c in CLOCKS) +
          " (" + ", ".join(f"{n} {c}" for c, n in sorted(by_cell.items())) + ")")
    return 0


if __name__ == "__main__":
    sys.exit(main())
