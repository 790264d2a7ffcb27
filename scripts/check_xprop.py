#!/usr/bin/env python3
# Ports and flops after functional and scan-mode resets
import argparse
import os
import sys

CLOCK_OUTPUTS = ("op_ready", "fill_ready", "coef_valid", "coef_last", "cost_valid")
RING_OUTPUTS = ("ring_out_valid",)
READY = ("op_ready", "fill_ready")
COUNTS = ("operations", "fill beats", "coefficient rows", "costs", "ring bytes")
DOMAINS = (("clk", CLOCK_OUTPUTS), ("ring", RING_OUTPUTS))
FLOP_DOMAINS = (("clk", "clk"), ("ring", "ring_clk"))
SNAPSHOTS = ("held", "idle")
PHASES = ("before", "held", "release", "run")
MODES = ("functional", "scan")
MIN_CLOCK_SAMPLES = 200
MIN_RING_SAMPLES = 20

# First rising edge at which the ports must be 0 while the reset is held, and the last edge after
# release at which the registers still take their reset values (Resets in the interface document)
FIRST_RESET_EDGE = {"functional": 3, "scan": 1}
LAST_RESET_EDGE = {"functional": 3, "scan": 0}

# op_ready is low for at most five cycles after rst_n rises. The interface gives no bound for
# fill_ready, which is held to the same one.
READY_BY_EDGE = 5


def read_response(path):
    run = {"mode": None, "start": None, "samples": {"clk": [], "ring": []}, "flops": {}, "counts": None}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if words and words[0] == "run" and len(words) == 3 and words[1] in MODES:
                run["mode"], run["start"] = words[1], words[2]
            elif words and words[0] == "count" and len(words) == 1 + len(COUNTS) and all(w.isdigit() for w in words[1:]):
                run["counts"] = [int(w) for w in words[1:]]
            elif words and words[0] == "flops" and len(words) == 3 and words[1] in SNAPSHOTS:
                run["flops"][words[1]] = words[2]
            elif (len(words) == 4 and words[0] in run["samples"] and words[1] in PHASES and words[2].isdigit()
                  and len(words[3]) == len(dict(DOMAINS)[words[0]]) and all(ch in "01xz" for ch in words[3])):
                run["samples"][words[0]].append((words[1], int(words[2]), words[3]))
            else:
                raise ValueError(f"{path} line {number}: unreadable line '{line.strip()[:80]}'")
    if run["mode"] is None:
        raise ValueError(f"{path} has no run line, so the bench did not start")
    if run["counts"] is None:
        raise ValueError(f"{path} has no closing count line, so the bench did not finish")
    return run


def read_flops(path):
    domains = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 5 or words[0] != str(len(domains)):
                raise ValueError(f"{path} line {number}: unreadable flop entry '{line.strip()}'")
            domains.append((words[1], words[4]))
    if not domains:
        raise ValueError(f"{path} lists no flops")
    return domains


def edges(phase, samples):
    return [(edge, bit) for name, edge, bit in samples if name == phase]


def port_problems(name, mode, samples):
    # Rules of one output in one run, as a list of what is wrong
    problems = []
    first = FIRST_RESET_EDGE[mode]
    held = [(e, b) for e, b in edges("held", samples) if e >= first]

    # coef_last has no reset of its own, so it is judged from release on
    if name != "coef_last":
        wrong = [(e, b) for e, b in held if b != "0"]
        if wrong:
            problems.append(f"{wrong[0][1]} at F{wrong[0][0]} while held ({len(wrong)} of {len(held)} samples not 0)")
    if not held:
        problems.append(f"no sample from F{first} while held")

    released = edges("release", samples)
    unknown = [(e, b) for e, b in released if b not in "01"]
    if unknown:
        problems.append(f"unknown at R{unknown[0][0]} after release ({len(unknown)} of {len(released)} samples)")
    if name in READY:
        early = [(e, b) for e, b in released if e <= LAST_RESET_EDGE[mode] and b == "1"]
        if early:
            problems.append(f"1 at R{early[0][0]}, while the registers are still reset")
        late = [(e, b) for e, b in released if e >= READY_BY_EDGE and b != "1"]
        if late:
            problems.append(f"{late[0][1]} at R{late[0][0]}, not 1 from R{READY_BY_EDGE} on")
        if not any(e >= READY_BY_EDGE for e, _ in released):
            problems.append(f"no sample from R{READY_BY_EDGE} after release")
    else:
        raised = [(e, b) for e, b in released if b == "1"]
        if raised:
            problems.append(f"1 at R{raised[0][0]} after release without traffic")

    running = [b for phase, _, b in samples if phase == "run"]
    unknown = [k for k, b in enumerate(running) if b not in "01"]
    if unknown:
        problems.append(f"unknown in {len(unknown)} of {len(running)} cycles of traffic, first in cycle {unknown[0] + 1}")
    return problems


def port_summary(name, mode, samples):
    running = [b for phase, _, b in samples if phase == "run"]
    seen = ", ".join(sorted(set(running))) or "none"
    traffic = f"known in {len(running)} cycles of traffic (values {seen})"
    if name == "coef_last":
        return f"0 after release, {traffic}"
    if name in READY:
        rise = next((e for e, b in edges("release", samples) if b == "1"), None)
        after = f"1 from R{rise}" if rise is not None else "never 1"
    else:
        after = "0"
    return f"0 from F{FIRST_RESET_EDGE[mode]} while held, {after} after release, {traffic}"


def check_ports(label, run):
    failed = []
    for domain, names in DOMAINS:
        samples = run["samples"][domain]
        for position, name in enumerate(names):
            own = [(phase, edge, bits[position]) for phase, edge, bits in samples]
            problems = port_problems(name, run["mode"], own)
            if problems:
                print(f"check_xprop: {label}: {name}: FAIL, {'; '.join(problems)}")
                failed.append(name)
            else:
                print(f"check_xprop: {label}: {name}: PASS, {port_summary(name, run['mode'], own)}")
        least = MIN_CLOCK_SAMPLES if domain == "clk" else MIN_RING_SAMPLES
        running = sum(1 for phase, _, _ in samples if phase == "run")
        if running < least:
            print(f"check_xprop: {label}: {domain} traffic: FAIL, only {running} samples, at least {least} needed")
            failed.append(f"{domain} traffic")
    return failed


def check_flops(label, run, reference, flops):
    # Every flop that the reference reset makes known must be known and equal after this one
    failed = []
    for snapshot in SNAPSHOTS:
        for source in (run, reference):
            if len(source["flops"].get(snapshot, "")) != len(flops):
                found = len(source["flops"].get(snapshot, ""))
                print(f"check_xprop: {label}: flops: FAIL, the {snapshot} record of the {source['mode']} run "
                      f"from {source['start']} holds {found} flops, the list {len(flops)}")
                return ["flops"]
    for short, domain in FLOP_DOMAINS:
        members = [k for k, (d, _) in enumerate(flops) if d == domain]
        known = []
        expected = []
        problems = []
        for snapshot in SNAPSHOTS:
            mine = run["flops"][snapshot]
            theirs = reference["flops"][snapshot]
            cleared = [k for k in members if theirs[k] in "01"]
            differ = [k for k in cleared if mine[k] != theirs[k]]
            known.append(sum(1 for k in members if mine[k] in "01"))
            expected.append(len(cleared))
            if not cleared:
                problems.append(f"the functional reset from x makes no flop known {snapshot}")
            elif differ:
                k = differ[0]
                problems.append(f"{len(differ)} of {len(cleared)} differ {snapshot}, first {flops[k][1]} "
                                f"({mine[k]}, not {theirs[k]})")
        counts = f"{known[0]} held and {known[1]} idle of {len(members)} known"
        if problems:
            print(f"check_xprop: {label}: {short} flops: FAIL, {'; '.join(problems)}")
            failed.append(f"{short} flops")
        elif run is reference:
            print(f"check_xprop: {label}: {short} flops: {counts}, the reference for the other runs")
        else:
            print(f"check_xprop: {label}: {short} flops: PASS, {counts}, equal to the reference "
                  f"on its {expected[0]} held and {expected[1]} idle")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Judge the ports and flops after functional and scan-mode resets")
    parser.add_argument("responses", nargs="+", help="samples written by the bench, one file a run")
    parser.add_argument("--label", required=True, help="what was simulated, for the report")
    parser.add_argument("--flops", help="flop list of the netlist, to compare every flop with the functional reset from x")
    args = parser.parse_args()

    runs = []
    for path in args.responses:
        if not os.path.exists(path):
            print(f"check_xprop: {args.label}: FAIL, the simulation wrote no {path}")
            return 1
        try:
            runs.append(read_response(path))
        except ValueError as error:
            print(f"check_xprop: {args.label}: FAIL, {error}")
            return 1
    flops = None
    if args.flops:
        try:
            flops = read_flops(args.flops)
        except (OSError, ValueError) as error:
            print(f"check_xprop: {args.label}: FAIL, {error}")
            return 1

    references = [run for run in runs if run["mode"] == "functional" and run["start"] == "x"]
    if len(references) != 1:
        print(f"check_xprop: {args.label}: FAIL, {len(references)} functional runs from x given, exactly 1 needed")
        return 1
    reference = references[0]
    runs.sort(key=lambda run: (run is not reference, run["start"] != "x", run["start"], run["mode"]))

    failed = []
    for run in runs:
        label = f"{args.label}: {run['mode']} from {run['start']}"
        failed += [f"{run['mode']} from {run['start']}: {name}" for name in check_ports(label, run)]
        if flops is not None:
            failed += [f"{run['mode']} from {run['start']}: {name}" for name in check_flops(label, run, reference, flops)]
        traffic = ", ".join(f"{c} {n}" for n, c in zip(COUNTS, run["counts"]))
        if run is reference:
            print(f"check_xprop: {label}: traffic: {traffic}")
        elif run["counts"] != reference["counts"]:
            print(f"check_xprop: {label}: traffic: FAIL, {traffic}, not as after the functional reset from x")
            failed.append(f"{run['mode']} from {run['start']}: traffic")
        else:
            print(f"check_xprop: {label}: traffic: PASS, {traffic}, as after the functional reset from x")

    if failed:
        print(f"check_xprop: {args.label}: FAILED on {len(failed)}: {', '.join(failed)}")
        return 1
    print(f"check_xprop: {args.label}: PASS, {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
