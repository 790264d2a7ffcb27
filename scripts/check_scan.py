#!/usr/bin/env python3
# Scan shift and order check
import argparse
import json
import os
import random
import re
import sys
from collections import deque

from netlist_cells import DECLARATIONS, ParseError, flatten, identifier, read_verilog, tokens

CHAINS = 17
CLOCKS = ("clk", "ring_clk")
WALK = 32
ALTERNATE = 32
RANDOM = 96
MIN_WINDOW = WALK + ALTERNATE
SCAN_FLOP = "SDFH"
SHOWN = 3

# Buffers and inverters that hold repair may put between a QN and the next SI
REPAIR_CELL = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)")


def unescape(name):
    # The flow escapes brackets in instance names
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    chains = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit() or words[1] not in CLOCKS:
                raise ValueError(f"{path} line {number}: unreadable chain entry '{line.strip()}'")
            index = int(words[0])
            if index in chains:
                raise ValueError(f"{path} line {number}: chain {index} is listed twice")
            first, last = (unescape(w) for w in words[3:5])
            chains[index] = {"clock": words[1], "length": int(words[2]), "first": first, "last": last}
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def scan_flops(netlist):
    modules = read_verilog(netlist)
    top, cells = flatten(modules)
    names = {instance for master, instance in modules[top] if master.startswith(SCAN_FLOP)}
    return names, sum(count for master, count in cells.items() if master.startswith(SCAN_FLOP))


def chain_pattern(index, length, seed):
    # Walking one, alternating bits, then random bits, different for each chain
    walk = [0] * WALK
    walk[4 + index % (WALK - 8)] = 1
    alternate = [(index + k) % 2 for k in range(ALTERNATE)]
    draw = random.Random(seed * 1000 + index)
    rest = [draw.randint(0, 1) for _ in range(max(RANDOM, length - WALK - ALTERNATE))]
    return (walk + alternate + rest)[:length]


def prepare(args):
    chains = read_chains(args.chains)
    names, count = scan_flops(args.netlist)
    missing = [c["first"] for c in chains.values() if c["first"] not in names]
    missing += [c["last"] for c in chains.values() if c["last"] not in names]
    if missing:
        print(f"check_scan: FAIL, {len(missing)} listed chain ends are no scan flops of the netlist, first {missing[0]}")
        return 1
    print(f"check_scan: {args.netlist} holds {count} scan flops, the chain list {sum(c['length'] for c in chains.values())}")

    # Both clocks together as on the tester, then each clock alone, so that a flop on the wrong clock stops its chain
    phases = []
    for clocks in (CLOCKS,) + tuple((clock,) for clock in CLOCKS):
        members = [i for i in range(CHAINS) if chains[i]["clock"] in clocks]
        if members:
            cycles = max(chains[i]["length"] for i in members) + WALK + ALTERNATE + RANDOM
            phases.append({"clocks": list(clocks), "chains": members, "cycles": cycles})

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.txt"), "w") as stimulus:
        for phase in phases:
            enable = "".join("1" if clock in phase["clocks"] else "0" for clock in reversed(CLOCKS))
            patterns = {i: chain_pattern(i, phase["cycles"], args.seed + len(phase["clocks"])) for i in phase["chains"]}
            for cycle in range(phase["cycles"]):
                bits = "".join(str(patterns[i][cycle]) if i in patterns else "0" for i in reversed(range(CHAINS)))
                stimulus.write(f"{enable} {bits}\n")

    # Probe the QN of both listed ends of every chain
    peeks = [chains[i][end] for i in range(CHAINS) for end in ("first", "last")]
    with open(os.path.join(args.out, "scan_peek.svh"), "w") as include:
        include.write(f"localparam int PEEKS = {len(peeks)};\n")
        include.write("wire [PEEKS-1:0] peek = {\n")
        include.write(",\n".join(f"  dut.\\{name} .QN" for name in peeks))
        include.write("\n};\n")

    with open(os.path.join(args.out, "plan.json"), "w") as plan:
        json.dump({"phases": phases, "chains": chains, "scan_flops": count}, plan, indent=1)
    total = sum(p["cycles"] for p in phases)
    print(f"check_scan: wrote {total} shift cycles in {len(phases)} phases to {args.out}")
    return 0


def read_lines(path, width):
    rows = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) != 2 or len(words[1]) != width or any(ch not in "01xz" for ch in "".join(words)):
                raise ValueError(f"{path} line {number}: unreadable line '{line.strip()}'")
            rows.append(words)
    return rows


def find_shift(inputs, outputs):
    # Smallest lag d and polarity with outputs[j] == inputs[j - d] ^ polarity from j = d on,
    # over a window that holds at least the walking and alternating bits
    for lag in range(len(outputs) - MIN_WINDOW + 1):
        window = outputs[lag:]
        if any(v not in "01" for v in window):
            continue
        for polarity in (0, 1):
            if all(int(v) ^ polarity == inputs[j] for j, v in enumerate(window)):
                return lag, polarity
    return None


def shift_chain(index, chain, phase, rows, stimulus, response):
    # Length and polarity of one chain in one phase, and what is wrong with them
    bit = CHAINS - 1 - index
    inputs = [int(stimulus[r][1][bit]) for r in rows]
    outputs = [response[r][0][bit] for r in rows]
    first = [response[r][1][2 * index] for r in rows]
    last = [response[r][1][2 * index + 1] for r in rows]

    shift = find_shift(inputs, outputs)
    if shift is None:
        settled = next((j for j in range(len(outputs)) if all(v in "01" for v in outputs[j:])), None)
        if settled is None:
            return None, None, [f"scan_out[{index}] never settles to 0 or 1 within {len(outputs)} shifts"]
        for other in phase["chains"]:
            crossed = find_shift([int(stimulus[r][1][CHAINS - 1 - other]) for r in rows], outputs)
            if other != index and crossed:
                return None, None, [f"scan_out[{index}] repeats scan_in[{other}] after {crossed[0] + 1} shifts"]
        return None, None, [f"scan_out[{index}] settles at shift {settled + 1} but repeats no input"]

    # Each scan flop inverts, since SDFH has only QN, and buffers and inverter pairs keep the polarity
    lag, polarity = shift
    length = lag + 1
    problems = []
    if length != chain["length"]:
        problems.append(f"{length} flops, not the {chain['length']} listed")
    if polarity != length % 2:
        problems.append(f"{'inverted' if polarity else 'not inverted'} through {length} flops")
    if any(v not in "01" or int(v) != 1 - inputs[j] for j, v in enumerate(first)):
        problems.append(f"listed first flop {chain['first']} does not follow scan_in[{index}]")
    if any(last[j] != outputs[j] for j in range(lag, len(outputs))):
        problems.append(f"listed last flop {chain['last']} does not drive scan_out[{index}]")
    return length, polarity, problems


def analyse(args):
    plan = json.load(open(os.path.join(args.out, "plan.json")))
    chains = {int(i): c for i, c in plan["chains"].items()}
    stimulus = read_lines(os.path.join(args.out, "stimulus.txt"), CHAINS)
    response_path = os.path.join(args.out, "response.txt")
    if not os.path.exists(response_path):
        print(f"check_scan: FAIL, the simulation wrote no {response_path}")
        return 1
    response = read_lines(response_path, 2 * CHAINS)
    if len(response) != len(stimulus):
        print(f"check_scan: FAIL, the simulation stopped after {len(response)} of {len(stimulus)} cycles")
        return 1

    # Shift results of each chain, first phase first
    results = {i: [] for i in range(CHAINS)}
    start = 0
    for phase in plan["phases"]:
        rows = range(start, start + phase["cycles"])
        start += phase["cycles"]
        name = "both clocks" if len(phase["clocks"]) > 1 else f"{phase['clocks'][0]} alone"
        for index in phase["chains"]:
            results[index].append((name,) + shift_chain(index, chains[index], phase, rows, stimulus, response))

    failed = []
    measured_total = 0
    for index in range(CHAINS):
        chain = chains[index]
        label = f"chain {index} on {chain['clock']}"
        problems = [f"{name}: {p}" for name, _, _, found in results[index] for p in found]
        name, length, polarity, _ = results[index][0]
        if problems:
            print(f"check_scan: {label}: FAIL, {'; '.join(problems)}")
            failed.append(index)
            continue
        measured_total += length
        print(f"check_scan: {label}: PASS, {length} flops by simulation, {chain['length']} listed, "
              f"{'inverted' if polarity else 'not inverted'}, shifts with {' and with '.join(r[0] for r in results[index])}")

    if not failed and measured_total != plan["scan_flops"]:
        print(f"check_scan: FAIL, the chains hold {measured_total} flops, the netlist {plan['scan_flops']} scan flops")
        failed.append("count")
    if failed:
        print(f"check_scan: FAILED on {len(failed)} of {CHAINS} chains")
        return 1
    print(f"check_scan: all {CHAINS} chains shift, {measured_total} scan flops in all")
    return 0


def read_order(path):
    # Flops of each chain by position, and the chain and position of each flop
    positions = {index: {} for index in range(CHAINS)}
    where = {}
    try:
        with open(path) as listing:
            lines = listing.read().splitlines()
    except UnicodeDecodeError:
        raise ValueError(f"{path} is no text file")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            raise ValueError(f"{path} line {number}: unreadable order entry '{line.strip()}'")
        index, position, flop = int(words[0]), int(words[1]), unescape(words[2])
        if index >= CHAINS:
            raise ValueError(f"{path} line {number}: there is no chain {index}")
        if position in positions[index]:
            raise ValueError(f"{path} line {number}: chain {index} lists position {position} twice")
        if flop in where:
            raise ValueError(f"{path} line {number}: {flop} is listed twice, first in chain {where[flop][0]}")
        positions[index][position] = flop
        where[flop] = (index, position)
    if not where:
        raise ValueError(f"{path} lists no flop")

    order = {}
    for index, listed in positions.items():
        gaps = [p for p in range(len(listed)) if p not in listed]
        if gaps:
            raise ValueError(f"{path}: chain {index} lists {len(listed)} flops but no position {gaps[0]}")
        order[index] = [listed[p] for p in range(len(listed))]
    return order, where


def net_name(items):
    # A signal, a bit of a bus, or the text of any other expression
    if not items:
        return None
    kind, value, _ = items[0]
    head = identifier(kind, value) if kind in ("word", "escaped") else value
    return head + "".join(value for _, value, _ in items[1:])


def read_connections(path):
    # Leaf instances of a flat netlist with the net on each pin, and the nets that assign statements join
    stream = list(tokens(open(path).read()))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise ParseError(f"{path}: the file ends inside a statement")
        index += 1
        return stream[index - 1]

    def take_until(*ends):
        items = []
        depth = 0
        while True:
            item = take()
            if depth == 0 and item[1] in ends:
                return items, item[1]
            depth += item[1] in ("(", "{")
            depth -= item[1] in (")", "}")
            items.append(item)

    modules = {}
    while index < len(stream):
        kind, value, line = take()
        if value != "module":
            raise ParseError(f"{path} line {line}: '{value}' outside a module")
        name = identifier(*take()[:2])
        instances, assigns = [], []
        modules[name] = (instances, assigns)
        take_until(";")
        while True:
            kind, value, line = take()
            if value == "endmodule":
                break
            if value == "assign":
                statement, _ = take_until(";")
                split = [k for k, item in enumerate(statement) if item[1] == "="]
                if len(split) != 1:
                    raise ParseError(f"{path} line {line}: unreadable assign statement")
                assigns.append((net_name(statement[:split[0]]), net_name(statement[split[0] + 1:])))
                continue
            if kind == "word" and value in DECLARATIONS:
                take_until(";")
                continue
            if kind not in ("word", "escaped"):
                raise ParseError(f"{path} line {line}: unexpected '{value}' in module {name}")
            master = identifier(kind, value)
            following = take()
            if following[1] == "#":
                if take()[1] != "(":
                    raise ParseError(f"{path} line {line}: bad parameters of {master}")
                take_until(")")
                following = take()

            # One or more instances, each with its pins connected by name
            while True:
                instance = identifier(*following[:2])
                if take()[1] != "(":
                    raise ParseError(f"{path} line {following[2]}: expected '(' after {instance}")
                pins = {}
                while True:
                    kind, value, line = take()
                    if value == ")":
                        break
                    if value == ",":
                        continue
                    if value != ".":
                        raise ParseError(f"{path} line {line}: {instance} connects a pin by position")
                    pin = identifier(*take()[:2])
                    if take()[1] != "(":
                        raise ParseError(f"{path} line {line}: expected '(' after pin {pin} of {instance}")
                    pins[pin] = net_name(take_until(")")[0])
                instances.append((master, instance, pins))
                following = take()
                if following[1] == ";":
                    break
                if following[1] != ",":
                    raise ParseError(f"{path} line {following[2]}: expected ';' after {instance}")
                following = take()

    used = {master for instances, _ in modules.values() for master, _, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ParseError(f"{path}: expected one top module, found {', '.join(tops) or 'none'}")
    instances, assigns = modules[tops[0]]
    inner = next((instance for master, instance, _ in instances if master in modules), None)
    if inner:
        raise ParseError(f"{path}: {inner} is a module of the netlist; the chains are traced in a flat netlist only")
    return instances, assigns


class ScanNets:
    # Scan inputs, repair cells and scan outputs on each net of a flat netlist

    def __init__(self, path):
        instances, assigns = read_connections(path)
        self.joined = {}
        for left, right in assigns:
            left, right = self.net(left), self.net(right)
            if left != right:
                self.joined[left] = right
        self.loads = {}
        self.output = {}
        self.inverting = set()
        self.flops = []
        for master, instance, pins in instances:
            if "SI" in pins and "QN" in pins:
                self.add_load(pins["SI"], instance, "SI")
                self.output[instance] = self.net(pins["QN"])
                if master.startswith(SCAN_FLOP):
                    self.flops.append(instance)
            elif REPAIR_CELL.match(master) and "A" in pins and "Y" in pins:
                self.add_load(pins["A"], instance, "A")
                self.output[instance] = self.net(pins["Y"])
                if INVERTER.match(master):
                    self.inverting.add(instance)
        self.ports = {self.net(f"scan_out[{index}]"): index for index in range(CHAINS)}

    def net(self, name):
        while name in self.joined:
            name = self.joined[name]
        return name

    def add_load(self, name, instance, pin):
        if name is not None:
            self.loads.setdefault(self.net(name), []).append((instance, pin))

    def reach(self, start):
        # Scan inputs and outputs that a net reaches through buffers and inverters,
        # each with the number of buffers and inverters on its way
        before = {start: None}
        queue = deque([start])
        found = []
        while queue:
            net = queue.popleft()
            if net in self.ports:
                found.append(("port", self.ports[net], net))
            for instance, pin in self.loads.get(net, ()):
                if pin == "SI":
                    found.append(("flop", instance, net))
                elif self.output[instance] is not None and self.output[instance] not in before:
                    before[self.output[instance]] = (net, instance)
                    queue.append(self.output[instance])
        ends = []
        for kind, name, net in found:
            buffers = inverters = 0
            while before[net]:
                net, cell = before[net]
                inverters += cell in self.inverting
                buffers += cell not in self.inverting
            ends.append((kind, name, buffers, inverters))
        return ends

    def trace(self, index):
        # Flops from scan_in to scan_out, the repair cells between them, and where the trace stopped
        flops = []
        seen = set()
        cells = [0, 0]
        net = self.net(f"scan_in[{index}]")
        while True:
            source = f"the QN of {flops[-1]}" if flops else f"scan_in[{index}]"
            ends = self.reach(net)
            if not ends:
                return flops, cells, f"{source} reaches no scan input and no scan output"
            if len(ends) > 1:
                names = ", ".join(f"scan_out[{name}]" if kind == "port" else name for kind, name, _, _ in ends[:SHOWN])
                return flops, cells, f"{source} reaches {len(ends)} scan inputs and outputs ({names})"
            kind, name, buffers, inverters = ends[0]
            cells[0] += buffers
            cells[1] += inverters
            if kind == "port":
                return flops, cells, None if name == index else f"{source} drives scan_out[{name}]"
            if name in seen:
                return flops, cells, f"{source} leads back to {name}"
            flops.append(name)
            seen.add(name)
            net = self.output[name]
            if net is None:
                return flops, cells, f"the QN of {name} is unconnected"


def count_flops(count):
    return f"{count} flop" if count == 1 else f"{count} flops"


def compare_order(index, chain, traced, stop, listed, where):
    # What differs between the traced chain and the two lists
    problems = []
    if stop:
        problems.append(f"the trace stops after {count_flops(len(traced))}, as {stop}")
    else:
        if len(traced) != chain["length"]:
            problems.append(f"{count_flops(len(traced))} traced, {chain['length']} in the chain list")
        if traced and traced[-1] != chain["last"]:
            problems.append(f"the chain ends at {traced[-1]}, the chain list names {chain['last']}")
    if len(listed) != chain["length"]:
        problems.append(f"{count_flops(len(listed))} in the order list, {chain['length']} in the chain list")
    if traced and traced[0] != chain["first"]:
        problems.append(f"the chain starts at {traced[0]}, the chain list names {chain['first']}")

    # Positions, with the first few that differ
    differ = [p for p in range(min(len(traced), len(listed))) if traced[p] != listed[p]]
    if differ:
        shown = []
        for position in differ[:SHOWN]:
            flop = traced[position]
            if flop not in where:
                shown.append(f"position {position} holds {flop} (not listed)")
            elif where[flop][0] != index:
                shown.append(f"position {position} holds {flop} (listed in chain {where[flop][0]} at {where[flop][1]})")
            else:
                shown.append(f"position {position} holds {flop} (listed at {where[flop][1]})")
        count = f"{len(differ)} positions differ" if len(differ) > 1 else "1 position differs"
        first = f", the first {SHOWN}" if len(differ) > SHOWN else ""
        problems.append(f"{count} from the order list{first}: {', '.join(shown)}")

    # Flops on one side only
    extra = [flop for flop in traced if where.get(flop, (None,))[0] != index]
    if extra:
        problems.append(f"{count_flops(len(extra))} on the chain but not listed for it, first {extra[0]}")
    if not stop:
        on_chain = set(traced)
        missing = [flop for flop in listed if flop not in on_chain]
        if missing:
            problems.append(f"{count_flops(len(missing))} listed but not on the chain, first {missing[0]}")
    return problems


def order(args):
    chains = read_chains(args.chains)
    listed, where = read_order(args.order)
    print(f"check_scan: tracing the chains of {args.netlist} against {args.order}")
    nets = ScanNets(args.netlist)
    print(f"check_scan: {args.netlist} holds {len(nets.flops)} scan flops, the order list {len(where)}")

    failed = []
    on_chains = set()
    totals = [0, 0]
    for index in range(CHAINS):
        chain = chains[index]
        label = f"order of chain {index} on {chain['clock']}"
        traced, cells, stop = nets.trace(index)
        on_chains.update(traced)
        problems = compare_order(index, chain, traced, stop, listed[index], where)
        if problems:
            print(f"check_scan: {label}: FAIL, {'; '.join(problems)}")
            failed.append(index)
            continue
        totals[0] += cells[0]
        totals[1] += cells[1]
        print(f"check_scan: {label}: PASS, {len(traced)} flops from scan_in[{index}] to scan_out[{index}] as listed, "
              f"through {cells[0]} buffers and {cells[1]} inverters")

    # A flop on no chain shows only once every chain traces
    if not failed:
        stray = [flop for flop in nets.flops if flop not in on_chains]
        if stray:
            print(f"check_scan: order: FAIL, {len(stray)} scan flops of the netlist are on no chain, first {stray[0]}")
            failed.append("stray")
    if failed:
        print(f"check_scan: order FAILED on {len(failed)} of {CHAINS} chains")
        return 1
    print(f"check_scan: all {CHAINS} chains run in the listed order, {len(on_chains)} scan flops, "
          f"{totals[0]} buffers and {totals[1]} inverters between them")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through the scan chains of a netlist, "
                                                 "or trace them against the order list")
    parser.add_argument("step", choices=("prepare", "analyse", "order"))
    parser.add_argument("--chains", required=True, help="chain list written by the stitching")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", help="folder for the stimulus, the probes and the response")
    parser.add_argument("--order", help="order list written by the stitching")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.step == "order" and not args.order:
        parser.error("the order step needs --order")
    if args.step != "order" and not args.out:
        parser.error(f"the {args.step} step needs --out")

    for path in (args.chains, args.netlist) + ((args.order,) if args.step == "order" else ()):
        if not os.path.exists(path):
            print(f"check_scan: FAIL, {path} does not exist")
            return 1
    steps = {"prepare": prepare, "analyse": analyse, "order": order}
    try:
        return steps[args.step](args)
    except (OSError, ValueError, ParseError) as error:
        print(f"check_scan: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
