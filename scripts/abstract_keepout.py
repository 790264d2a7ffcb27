#!/usr/bin/env python3
# Keep-out hole in the abstract
import argparse
import csv
import re
import sys

# Layers that the block leaves empty over the keep-out: the Vt implants (no cells) and M1 to M4
HOLE_LAYERS = ("LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP", "M1", "M2", "M3", "M4")


def read_keepout(path):
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        boxes = [row for row in rows if row["kind"] == "keepout"]
    if len(boxes) != 1:
        sys.exit(f"abstract_keepout: FAIL, {len(boxes)} keep-out rows in {path}, not 1")
    row = boxes[0]
    return tuple(float(row[key]) for key in ("x_um", "y_um", "x2_um", "y2_um"))


def cut(lines, keepout):
    x1, y1, x2, y2 = keepout
    size = None
    out = []
    layer = None
    cut_layers = set()
    in_obs = False
    for line in lines:
        words = line.split()

        # Track the block size and the obstruction section
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]

        # Replace a layer's full-block rectangle by four around the hole
        if in_obs and layer in HOLE_LAYERS and words[:1] == ["RECT"]:
            numbers = [float(n) for n in words[1:5]]
            if size is None or numbers != [0.0, 0.0, size[0], size[1]]:
                sys.exit(f"abstract_keepout: FAIL, {layer} obstruction {words[1:5]} is not the whole block")
            if layer in cut_layers:
                sys.exit(f"abstract_keepout: FAIL, {layer} has more than one obstruction")
            cut_layers.add(layer)
            indent = line[:len(line) - len(line.lstrip())]
            width, height = size
            for box in ((0, 0, x1, height), (x2, 0, width, height), (x1, 0, x2, y1), (x1, y2, x2, height)):
                out.append(f"{indent}RECT  {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;\n")
            continue
        out.append(line)

    missing = [name for name in HOLE_LAYERS if name not in cut_layers]
    if missing:
        sys.exit(f"abstract_keepout: FAIL, no obstruction to cut on {' '.join(missing)}")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("pins", help="pin and keep-out view")
    parser.add_argument("out")
    args = parser.parse_args()

    # Read the keep-out and the abstract
    keepout = read_keepout(args.pins)
    with open(args.lef) as handle:
        lines = handle.readlines()

    # Open the hole and write the abstract
    lines = cut(lines, keepout)
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"abstract_keepout: opened {keepout[0]:g} {keepout[1]:g} {keepout[2]:g} {keepout[3]:g} on "
          f"{len(HOLE_LAYERS)} layers in {args.out}")


if __name__ == "__main__":
    main()
