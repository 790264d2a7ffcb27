#!/usr/bin/env python3
"""Picture of the spare cells in a layout: SRAMs, keep-out, spare groups and the revision pairs, and
for a metal change the spares it uses and the nets it routed."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "outline": 0x808080,
    "sram": 0x4060a0,
    "keepout": 0xa04040,
    "gate": 0x40c040,
    "flop": 0xe0a020,
    "revision": 0xe040e0,
    "wire": 0x2020d0,
    "used": 0xd02020,
}


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS", start)
    if not units or not die or start < 0 or end < 0:
        sys.exit(f"spare_picture: FAIL, {path} has no units, die area or COMPONENTS")
    scale = int(units.group(1))
    components = []
    pattern = r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)"
    for match in re.finditer(pattern, text[start:end], re.M):
        name, master, x, y = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale))
    return [int(v) / scale for v in die.groups()], components


def read_wires(path, names):
    """Centre lines of the routed segments of the named nets, in um."""
    text = open(path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    segments = []
    found = set()
    for match in re.finditer(r"^    - (\S+)(.*?);\n", text[start:end], re.M | re.S):
        name = match.group(1).replace("\\", "")
        if name not in names:
            continue
        found.add(name)
        for statement in re.split(r"\+ ROUTED|\n\s+NEW", match.group(2))[1:]:
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement)
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px) / scale
                ny = y if py == "*" else int(py) / scale
                if x is not None and (nx, ny) != (x, y):
                    segments.append((x, y, nx, ny))
                x, y = nx, ny
    missing = names - found
    if missing:
        sys.exit(f"spare_picture: FAIL, {path} lacks the nets {', '.join(sorted(missing))}")
    return segments


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF files")
    parser.add_argument("--keepout", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--output", required=True)
    parser.add_argument("--used", help="list of the spares that a metal change uses")
    parser.add_argument("--nets", help="list of the nets that a metal change routed")
    args = parser.parse_args()
    used = set()
    if args.used:
        used = {line.split(",")[0] for line in open(args.used)
                if line.strip() and not line.startswith("#") and not line.startswith("spare,")}
    nets = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()} if args.nets else set()

    die, components = read_def(args.def_path)
    sizes = read_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mxe")
    layers = {key: layout.layer(index, 0) for index, key in enumerate(COLOURS, 1)}

    def box(key, x1, y1, x2, y2, grow=0.0):
        top.shapes(layers[key]).insert(db.DBox(x1 - grow, y1 - grow, x2 + grow, y2 + grow))

    box("outline", *die)
    box("keepout", *args.keepout)
    spares = 0
    for name, master, x, y in components:
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith("fakeram"):
            box("sram", x, y, x + width, y + height)
        elif name in used:
            box("used", x, y, x + width, y + height, grow=1.2)
            spares += 1
        elif name.startswith("spare_"):
            kind = "flop" if master.startswith("SDF") else "gate"
            box(kind, x, y, x + width, y + height, grow=0.6)
            spares += 1
        elif name.startswith("u_ring.u_revision."):
            box("revision", x, y, x + width, y + height, grow=0.6)
    print(f"spare_picture: {spares} spare cells and holders drawn, {len(used)} of them used")
    if nets:
        segments = read_wires(args.def_path, nets)
        for x1, y1, x2, y2 in segments:
            box("wire", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), grow=0.25)
        print(f"spare_picture: {len(nets)} changed nets drawn in {len(segments)} segments")

    # Draw outlines for the die and the SRAMs, filled boxes for the rest
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "mxe"
    for key, colour in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(COLOURS).index(key) + 1}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if key in ("outline", "sram") else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(2.0, 2.0))
    view.save_image(args.output, 1200, int(1200 * (die[3] - die[1]) / (die[2] - die[0])))
    print(f"spare_picture: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
