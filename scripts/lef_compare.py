#!/usr/bin/env python3
"""Compare two abstracts of one macro, pin by pin, whatever the order of the pins."""

import re
import sys


def blocks(path):
    """Split a macro LEF into its pins, its obstructions and the rest."""
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n.*?^    END\n^  END \1\n", text, re.M | re.S):
        if match.group(1) in pins:
            raise ValueError(f"{path} has pin {match.group(1)} twice")
        pins[match.group(1)] = match.group(0)
    rest = re.sub(r"^  PIN (\S+)\n.*?^    END\n^  END \1\n", "", text, flags=re.M | re.S)
    if "PIN " in rest:
        raise ValueError(f"{path}: a pin was not read")
    return pins, rest


def main():
    if len(sys.argv) != 3:
        print("usage: lef_compare.py BEFORE.lef AFTER.lef")
        sys.exit(2)
    try:
        before, before_rest = blocks(sys.argv[1])
        after, after_rest = blocks(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"lef_compare: FAIL, {error}")
        sys.exit(1)
    faults = []
    for name in sorted(set(before) | set(after)):
        if name not in after:
            faults.append(f"pin {name} is missing from {sys.argv[2]}")
        elif name not in before:
            faults.append(f"pin {name} is new in {sys.argv[2]}")
        elif before[name] != after[name]:
            faults.append(f"pin {name} differs")
    if before_rest != after_rest:
        faults.append("the macro's header, size or obstructions differ")
    for fault in faults:
        print(f"lef_compare: FAIL, {fault}")
    if faults:
        sys.exit(1)
    print(f"lef_compare: PASS, {len(before)} pins and the obstructions are equal")


if __name__ == "__main__":
    main()
