#!/usr/bin/env python3
# Scan shift check
import argparse
import json
import os
import random
import sys

from netlist_cells import ParseError, flatten, read_verilog

CHAINS = 17
CLOCKS = ("clk", "ring_clk")
WALK = 32
ALTERNATE = 32
RANDOM = 96
MIN_WINDOW = WALK + ALTERNATE
SCAN_FLOP = "SDFH"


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
            # The flow escapes brackets in instance names
            first, last = (w.replace("\\[", "[").replace("\\]", "]") for w in words[3:5])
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


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through the scan chains of a netlist")
    parser.add_argument("step", choices=("prepare", "analyse"))
    parser.add_argument("--chains", required=True, help="chain list written by the stitching")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the stimulus, the probes and the response")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in (args.chains, args.netlist):
        if not os.path.exists(path):
            print(f"check_scan: FAIL, {path} does not exist")
            return 1
    try:
        return prepare(args) if args.step == "prepare" else analyse(args)
    except (ValueError, ParseError) as error:
        print(f"check_scan: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
