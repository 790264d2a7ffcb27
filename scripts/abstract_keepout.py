#!/usr/bin/env python3
# Keep-out, corridor and supply openings in the abstract
import argparse
import csv
import sys

# Layers that the block leaves empty over the keep-out: the Vt implants (no cells) and M1 to M4
HOLE_LAYERS = ("LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP", "M1", "M2", "M3", "M4")


def fail(message):
    sys.exit(f"abstract_keepout: FAIL, {message}")


def read_view(path, dbu):
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))

    def box(row):
        try:
            return tuple(round(float(row[key]) * dbu) for key in ("x_um", "y_um", "x2_um", "y2_um"))
        except (KeyError, TypeError, ValueError):
            fail(f"{row.get('kind')} row {row} in {path} has no rectangle")

    keepouts = [box(row) for row in rows if row["kind"] == "keepout"]
    corridors = [(row["layer"], box(row)) for row in rows if row["kind"] == "corridor"]
    supply = [(row["name"], row["layer"], box(row)) for row in rows if row["kind"] == "supply"]
    if len(keepouts) != 1:
        fail(f"{len(keepouts)} keep-out rows in {path}, not 1")
    if not corridors:
        fail(f"no corridor row in {path}")
    if not supply:
        fail(f"no supply rows in {path}")
    return keepouts[0], corridors, supply


def subtract(block, holes):
    # Cut each hole out of every piece so far, which keeps the pieces apart
    pieces = [block]
    for hole in holes:
        kept = []
        for x1, y1, x2, y2 in pieces:
            hx1, hy1 = max(x1, hole[0]), max(y1, hole[1])
            hx2, hy2 = min(x2, hole[2]), min(y2, hole[3])
            if hx1 >= hx2 or hy1 >= hy2:
                kept.append((x1, y1, x2, y2))
                continue
            for part in ((x1, y1, hx1, y2), (hx2, y1, x2, y2), (hx1, y1, hx2, hy1), (hx1, hy2, hx2, y2)):
                if part[0] < part[2] and part[1] < part[3]:
                    kept.append(part)
        pieces = kept
    return pieces


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def database_units(lines):
    for line in lines:
        words = line.split()
        if words[:2] == ["DATABASE", "MICRONS"]:
            return int(float(words[2]))
    fail("the abstract has no DATABASE MICRONS")


def rewrite(lines, holes, ports, dbu):
    places = len(str(dbu)) - 1

    def microns(value):
        return f"{value / dbu:.{places}f}".rstrip("0").rstrip(".")

    size = None
    out = []
    layer = None
    cut_layers = {}
    in_obs = False
    pin = None
    in_port = False
    port_indent = ("      ", "        ")
    added = set()
    for line in lines:
        words = line.split()
        indent = line[:len(line) - len(line.lstrip())]

        # Track the block size, the pins and the obstruction section
        if words[:1] == ["SIZE"]:
            size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["PIN"] and not in_obs:
            pin = words[1]
        elif pin and words == ["END", pin]:
            pin = None
        elif pin and words == ["PORT"]:
            in_port = True
        elif in_port and words[:1] == ["LAYER"]:
            port_indent = (indent, port_indent[1])
        elif in_port and words[:1] == ["RECT"]:
            port_indent = (port_indent[0], indent)

        # Add the supply straps to the first port of their pin
        if in_port and words == ["END"]:
            in_port = False
            if pin in ports and pin not in added:
                for port_layer in dict.fromkeys(shape[0] for shape in ports[pin]):
                    out.append(f"{port_indent[0]}LAYER {port_layer} ;\n")
                    for box in (shape[1] for shape in ports[pin] if shape[0] == port_layer):
                        out.append(f"{port_indent[1]}RECT  {' '.join(microns(v) for v in box)} ;\n")
                added.add(pin)

        # Replace a layer's whole-block rectangle by the rectangles around its holes
        if in_obs and layer in holes and words[:1] == ["RECT"]:
            numbers = [round(float(n) * dbu) for n in words[1:5]]
            if size is None or numbers != [0, 0, size[0], size[1]]:
                fail(f"{layer} obstruction {' '.join(words[1:5])} is not the whole block")
            if layer in cut_layers:
                fail(f"{layer} has more than one obstruction")
            pieces = subtract(tuple(numbers), holes[layer])
            if any(overlaps(piece, hole) for piece in pieces for hole in holes[layer]):
                fail(f"the {layer} obstruction still covers a hole")
            cut_layers[layer] = len(pieces)
            for piece in pieces:
                out.append(f"{indent}RECT  {' '.join(microns(v) for v in piece)} ;\n")
            continue
        out.append(line)

    missing = [name for name in holes if name not in cut_layers]
    if missing:
        fail(f"no obstruction to cut on {' '.join(missing)}")
    missing = [name for name in ports if name not in added]
    if missing:
        fail(f"no PIN with a PORT for {' '.join(missing)} in the abstract")
    return out, cut_layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("pins", help="pin, keep-out and corridor view")
    parser.add_argument("out")
    args = parser.parse_args()

    # Read the abstract and the view
    with open(args.lef) as handle:
        lines = handle.readlines()
    dbu = database_units(lines)
    keepout, corridors, supply = read_view(args.pins, dbu)

    # Gather the holes of each layer and the supply ports of each pin
    holes = {layer: [keepout] for layer in HOLE_LAYERS}
    ports = {}
    for layer, box in corridors:
        holes.setdefault(layer, []).append(box)
    for net, layer, box in supply:
        holes.setdefault(layer, []).append(box)
        ports.setdefault(net, []).append((layer, box))

    # Open the holes, add the ports and write the abstract
    lines, cut_layers = rewrite(lines, holes, ports, dbu)
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"abstract_keepout: opened the keep-out {' '.join(f'{v / dbu:g}' for v in keepout)} on "
          f"{len(HOLE_LAYERS)} layers")
    for layer, box in corridors:
        print(f"abstract_keepout: opened the corridor {' '.join(f'{v / dbu:g}' for v in box)} on {layer}")
    for net, shapes in sorted(ports.items()):
        layers = " ".join(sorted({layer for layer, _ in shapes}))
        print(f"abstract_keepout: added {len(shapes)} {layers} supply rectangles to PIN {net}")
    extra = sorted(set(cut_layers) - set(HOLE_LAYERS))
    print(f"abstract_keepout: wrote {args.out}, "
          + ", ".join(f"{layer} obstruction in {cut_layers[layer]} rectangles" for layer in extra))


if __name__ == "__main__":
    main()
