#!/usr/bin/env python3
# Kit cell models in every Vt
import argparse
import os
import re
import sys

KIT_FILES = (
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
)
RVT_SUFFIX = "_ASAP7_75t_R"
OTHER_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")

MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b[^\n]*\n", re.S | re.M)
STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description="Write the kit's RVT cell models again under the LVT and SLVT names")
    parser.add_argument("--kit-dir", required=True, help="folder of the kit's Verilog models")
    parser.add_argument("--skip-from", nargs="*", default=[], help="project models whose modules replace the kit's")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    skipped = defined_modules(args.skip_from)
    parts = []
    counts = {"R": 0, "L": 0, "SL": 0}
    storage = 0
    replaced = []
    for name in KIT_FILES:
        path = os.path.join(args.kit_dir, name)
        if not os.path.exists(path):
            print(f"kit_models: FAIL, {path} does not exist")
            return 1
        text = open(path).read()

        # Copy each cell under its LVT and SLVT names, since the function is the same in every Vt
        pieces = []
        position = 0
        for match in MODULE.finditer(text):
            pieces.append(text[position:match.start()])
            module = match.group(0)
            cell = match.group(1)
            position = match.end()
            if not cell.endswith(RVT_SUFFIX):
                pieces.append(module)
                continue
            base = cell[:-len(RVT_SUFFIX)]

            # Give flop and latch outputs one time step (10 ps), so that no zero-delay clock tree can race them
            module, delayed = STORAGE_OUTPUT.subn(r"\1buf #(0.01) (\2, \3);", module)
            if delayed and cell not in skipped:
                storage += 1
            if cell in skipped:
                pieces.append(f"// {cell} comes from the project's own model\n")
                replaced.append(cell)
            else:
                pieces.append(module)
                counts["R"] += 1
            for suffix in OTHER_SUFFIXES:
                if base + suffix in skipped:
                    continue
                pieces.append(re.sub(rf"^module\s+{cell}\b", f"module {base}{suffix}", module, count=1, flags=re.M))
                counts[suffix.rsplit("_", 1)[1]] += 1
        pieces.append(text[position:])
        parts.append(f"// From {name}\n" + "".join(pieces))

    if not counts["R"] or not storage:
        print(f"kit_models: FAIL, found {counts['R']} cell models and {storage} flop outputs in {args.kit_dir}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as output:
        output.write("\n".join(parts))
    print(f"kit_models: wrote {args.output} with {counts['L']} LVT, {counts['R']} RVT and {counts['SL']} SLVT cells"
          f"{', without ' + ', '.join(replaced) if replaced else ''}")
    print(f"kit_models: {storage} RVT flops and latches have a 10 ps output delay, and so do their other Vts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
