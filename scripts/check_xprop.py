#!/usr/bin/env python3
# Control outputs after reset from X
import argparse
import os
import sys

CLOCK_OUTPUTS = ("op_ready", "fill_ready", "coef_valid", "coef_last", "cost_valid")
RING_OUTPUTS = ("ring_out_valid",)
COUNTS = ("operations", "fill beats", "coefficient rows", "costs", "ring bytes")
MIN_CLOCK_SAMPLES = 200
MIN_RING_SAMPLES = 20


def read_response(path):
    samples = {"clk": [], "ring": []}
    counts = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if words and words[0] == "count" and len(words) == 1 + len(COUNTS) and all(w.isdigit() for w in words[1:]):
                counts = [int(w) for w in words[1:]]
                continue
            width = len(CLOCK_OUTPUTS) if words and words[0] == "clk" else len(RING_OUTPUTS)
            if (len(words) != 3 or words[0] not in samples or words[1] not in ("reset", "run")
                    or len(words[2]) != width or any(ch not in "01xz" for ch in words[2])):
                raise ValueError(f"{path} line {number}: unreadable line '{line.strip()}'")
            samples[words[0]].append((words[1], words[2]))
    if counts is None:
        raise ValueError(f"{path} has no closing count line, so the bench did not finish")
    return samples, counts


def main():
    parser = argparse.ArgumentParser(description="Fail on unknown control outputs after both resets")
    parser.add_argument("response", help="samples written by the bench")
    parser.add_argument("--label", required=True, help="what was simulated, for the report")
    args = parser.parse_args()

    if not os.path.exists(args.response):
        print(f"check_xprop: {args.label}: FAIL, the simulation wrote no {args.response}")
        return 1
    try:
        samples, counts = read_response(args.response)
    except ValueError as error:
        print(f"check_xprop: {args.label}: FAIL, {error}")
        return 1

    failed = []
    for domain, names, least in (("clk", CLOCK_OUTPUTS, MIN_CLOCK_SAMPLES), ("ring", RING_OUTPUTS, MIN_RING_SAMPLES)):
        running = [bits for phase, bits in samples[domain] if phase == "run"]
        if len(running) < least:
            print(f"check_xprop: {args.label}: FAIL, only {len(running)} {domain} samples after reset, at least {least} needed")
            failed.append(domain)
            continue
        for position, name in enumerate(names):
            values = [bits[position] for bits in running]
            unknown = [k for k, v in enumerate(values) if v not in "01"]
            seen = "".join(sorted(set(v for v in values if v in "01"))) or "none"
            if unknown:
                print(f"check_xprop: {args.label}: {name}: FAIL, unknown in {len(unknown)} of {len(values)} "
                      f"{domain} cycles after reset, first in cycle {unknown[0] + 1}")
                failed.append(name)
            else:
                print(f"check_xprop: {args.label}: {name}: PASS, known in all {len(values)} {domain} cycles "
                      f"after reset (values seen: {', '.join(seen)})")

    print(f"check_xprop: {args.label}: traffic after reset: " + ", ".join(f"{c} {n}" for n, c in zip(COUNTS, counts)))
    if failed:
        print(f"check_xprop: {args.label}: FAILED on {', '.join(failed)}")
        return 1
    print(f"check_xprop: {args.label}: every control output is known after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
