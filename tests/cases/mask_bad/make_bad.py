#!/usr/bin/env python3
# Bad layouts for the mask comparison
import argparse
import os
import sys

import klayout.db as db

M3 = (30, 0)
GATE = (7, 0)
# Two M3 tracks of 0.036 um
M3_SHIFT_UM = 0.072
# The gate box sits in the keep-out, where no cell is placed
GATE_BOX_UM = (89.0, 89.0, 89.018, 89.234)


def main():
    parser = argparse.ArgumentParser(description="Write layouts with planted mask changes.")
    parser.add_argument("--gds", required=True, help="layout to start from")
    parser.add_argument("--top", default="mxe")
    parser.add_argument("--out", required=True, help="folder for the layouts")
    args = parser.parse_args()

    print(f"mask_bad: reading {args.gds}", flush=True)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"mask_bad: FAIL, {args.gds} has no cell {args.top}")
        return 1
    os.makedirs(args.out, exist_ok=True)

    # Move the M3 wire of the top cell nearest the die centre
    wires = [shape for shape in top.shapes(layout.layer(*M3)).each(db.Shapes.SRegions)]
    if not wires:
        print("mask_bad: FAIL, the top cell has no M3 shape")
        return 1
    centre = top.bbox().center()
    wire = min(wires, key=lambda shape: (shape.bbox().center().distance(centre),
                                         shape.bbox().left, shape.bbox().bottom))
    print(f"mask_bad: moving the M3 shape at {wire.dbbox()} by {M3_SHIFT_UM} um in x", flush=True)
    wire.transform(db.DTrans(M3_SHIFT_UM, 0.0))
    routing_only = os.path.join(args.out, "routing_only.gds")
    layout.write(routing_only)
    print(f"mask_bad: wrote {routing_only}", flush=True)

    # Add a gate box as well
    box = db.DBox(*GATE_BOX_UM)
    top.shapes(layout.layer(*GATE)).insert(box)
    print(f"mask_bad: adding a gate box at {box}", flush=True)
    bad = os.path.join(args.out, "bad.gds")
    layout.write(bad)
    print(f"mask_bad: wrote {bad}", flush=True)

    # List the faults that the comparison must report on bad.gds
    with open(os.path.join(args.out, "expected_failures.txt"), "w") as file:
        file.write(f"({GATE[0]}/{GATE[1]})\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
