#!/usr/bin/env python3
# Mask comparison for metal-only revisions
import argparse
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING_TYPES = ("ROUTING", "CUT")
COLUMNS = ("layer", "gds", "class", "shapes_before", "shapes_after", "labels_before", "labels_after",
           "xor_area_um2", "xor_polygons", "differs")


class MaskError(Exception):
    pass


def say(text):
    print(f"mask-diff: {text}", flush=True)


def gds_text(key):
    return f"{key[0]}/{key[1]}"


def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"cannot read the layer map {path}: {error}")
    if root.tag != "layer-properties":
        raise MaskError(f"{path} is not a layer properties file (root element {root.tag})")

    names = {}
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        # Group entries carry no source of their own
        if not source:
            continue
        match = re.fullmatch(r"(?:\S+\s+)?(\d+)/(\d+)(?:@\d+)?", source)
        if not match:
            raise MaskError(f"{path}: cannot parse the layer source '{source}'")
        # Names read '19   / 0     M1 drawing', so drop the numbers in front
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        raise MaskError(f"{path} maps no GDS layer")
    return names


def read_routing_names(path):
    try:
        with open(path) as file:
            lines = file.readlines()
    except OSError as error:
        raise MaskError(f"cannot read the technology LEF {path}: {error}")

    names = set()
    current = None
    for line in lines:
        line = line.split("#", 1)[0].strip()
        if current is None:
            # A layer definition opens without a semicolon, unlike the LAYER lines of vias
            match = re.fullmatch(r"LAYER\s+(\S+)", line)
            if match:
                current = match.group(1)
            continue
        if line == f"END {current}":
            current = None
            continue
        match = re.fullmatch(r"TYPE\s+(\w+)\s*;", line)
        if match and match.group(1) in ROUTING_TYPES:
            names.add(current)
    if current is not None:
        raise MaskError(f"{path}: layer {current} has no END")
    if not names:
        raise MaskError(f"{path} defines no ROUTING or CUT layer")
    return names


def parse_selection(text, option, layer_map):
    keys = set()
    for item in filter(None, (part.strip() for part in re.split(r"[,\s]+", text or ""))):
        match = re.fullmatch(r"(\d+)/(\d+)", item)
        if match:
            keys.add((int(match.group(1)), int(match.group(2))))
            continue
        named = {key for key, name in layer_map.items() if name and name.split()[0] == item}
        if not named:
            raise MaskError(f"{option}: '{item}' is no layer of the layer map")
        keys |= named
    return keys


def classify(layer_map, routing_names, routing_extra, base_extra):
    both = routing_extra & base_extra
    if both:
        raise MaskError("listed as routing and as base: " + ", ".join(gds_text(key) for key in sorted(both)))
    classes = {}
    for key, name in layer_map.items():
        word = name.split()[0] if name else ""
        classes[key] = "routing" if word in routing_names else "base"
    for key in routing_extra:
        classes[key] = "routing"
    for key in base_extra:
        classes[key] = "base"
    return classes


def read_layout(path, top_name, label):
    if not os.path.isfile(path):
        raise MaskError(f"cannot read the {label} layout {path}: no such file")
    say(f"reading the {label} layout {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"cannot read the {label} layout {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        found = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise MaskError(f"the {label} layout {path} has no cell {top_name} (top cells: {found})")
    return layout, top


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0:
            raise MaskError(f"layer '{info.name}' has no GDS number")
        keys[(info.layer, info.datatype)] = index
    return keys


def placements(layout, top):
    # Count how often each cell is placed in the flat top cell, arrays included
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * size
    return counts


def flat_counts(layout, counts, index):
    shapes = 0
    labels = 0
    for cell_index, count in counts.items():
        cell_shapes = layout.cell(cell_index).shapes(index)
        if cell_shapes.is_empty():
            continue
        texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
        shapes += count * (cell_shapes.size() - texts)
        labels += count * texts
    return shapes, labels


def write_report(path, rows):
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "w", newline="") as file:
        if path.endswith(".csv"):
            writer = csv.writer(file, lineterminator="\n")
            writer.writerow(COLUMNS)
            for row in rows:
                writer.writerow([row[column] for column in COLUMNS])
        else:
            file.write(format_table(rows) + "\n")


def format_table(rows):
    cells = [COLUMNS] + [tuple(str(row[column]) for column in COLUMNS) for row in rows]
    widths = [max(len(line[number]) for line in cells) for number in range(len(COLUMNS))]
    lines = []
    for line in cells:
        lines.append("  ".join(value.ljust(width) if number < 3 else value.rjust(width)
                               for number, (value, width) in enumerate(zip(line, widths))).rstrip())
    return "\n".join(lines)


def compare(args):
    # Classify the layers
    layer_map = read_layer_map(args.layer_map)
    routing_names = read_routing_names(args.tech_lef)
    say(f"routing and cut layers of {args.tech_lef}: {', '.join(sorted(routing_names))}")
    routing_extra = parse_selection(args.routing, "--routing", layer_map)
    base_extra = parse_selection(args.base, "--base", layer_map)
    classes = classify(layer_map, routing_names, routing_extra, base_extra)
    unmapped = sorted(name for name in routing_names
                      if not any(text and text.split()[0] == name for text in layer_map.values()))
    if unmapped:
        say(f"routing layers without a GDS layer in the map: {', '.join(unmapped)}")

    # Read both layouts
    before, before_top = read_layout(args.before, args.top, "before")
    after, after_top = read_layout(args.after, args.top, "after")
    dbu = min(before.dbu, after.dbu)
    if abs(before.dbu - after.dbu) > 1e-12:
        say(f"database units differ ({before.dbu} and {after.dbu} um), comparing on {dbu} um")

    # Compare every layer that either file holds
    before_layers = layer_keys(before)
    after_layers = layer_keys(after)
    keys = sorted(set(before_layers) | set(after_layers))
    for key in keys:
        before_layers.setdefault(key, before.layer(*key))
        after_layers.setdefault(key, after.layer(*key))

    # Count placements for the flat shape counts
    say(f"counting shapes on {len(keys)} layers")
    before_counts = placements(before, before_top)
    after_counts = placements(after, after_top)

    # Run the XOR of every layer in one tiled pass
    start = time.monotonic()
    say(f"comparing {len(keys)} layers in {args.tile:g} um tiles on {args.threads} threads")
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    differences = {}
    for number, key in enumerate(keys):
        processor.input(f"a{number}", before_top.begin_shapes_rec(before_layers[key]))
        processor.input(f"b{number}", after_top.begin_shapes_rec(after_layers[key]))
        differences[key] = db.Region()
        processor.output(f"x{number}", differences[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("mask-diff XOR")
    say(f"XOR done in {time.monotonic() - start:.1f} s")

    # Tabulate every layer
    rows = []
    for key in keys:
        shapes_before, labels_before = flat_counts(before, before_counts, before_layers[key])
        shapes_after, labels_after = flat_counts(after, after_counts, after_layers[key])

        # Merge the tile pieces again before counting polygons
        difference = differences[key].merged()
        polygons = difference.count()
        name = layer_map.get(key, "")
        rows.append({
            "layer": name or "-",
            "gds": gds_text(key),
            "class": classes.get(key, "unknown"),
            "shapes_before": shapes_before,
            "shapes_after": shapes_after,
            "labels_before": labels_before,
            "labels_after": labels_after,
            "xor_area_um2": f"{difference.area() * dbu ** 2:.6f}",
            "xor_polygons": polygons,
            "differs": "yes" if polygons else "no",
        })

    write_report(args.report, rows)
    print(format_table(rows), flush=True)
    say(f"report written to {args.report}")
    return rows


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def describe(row):
    return f"{row['layer']} ({row['gds']})" if row["layer"] != "-" else row["gds"]


def verdict(rows):
    faults = 0
    for row in rows:
        if row["class"] == "unknown":
            say(f"{describe(row)}: FAIL, layer is in neither the layer map nor the --routing and --base lists")
            faults += 1
        elif row["class"] == "base" and row["differs"] == "yes":
            say(f"{describe(row)}: FAIL, base layer differs, {plural(row['xor_polygons'], 'polygon')}, "
                f"{row['xor_area_um2']} um2")
            faults += 1
        if row["labels_before"] != row["labels_after"]:
            say(f"{describe(row)}: {row['labels_before']} labels before and {row['labels_after']} after, "
                "which changes no mask")

    # List the masks that changed
    changed = [row for row in rows if row["differs"] == "yes"]
    listed = ", ".join(f"{describe(row)} {row['class']}" for row in changed) or "none"
    say(f"changed layers: {listed}")
    base_changed = sum(1 for row in changed if row["class"] == "base")
    routing_changed = sum(1 for row in changed if row["class"] == "routing")
    unknown = sum(1 for row in rows if row["class"] == "unknown")
    summary = (f"{len(rows)} layers, {plural(base_changed, 'base layer')} changed, "
               f"{plural(unknown, 'unknown layer')}, {plural(routing_changed, 'routing layer')} changed")
    if faults:
        say(f"FAIL {summary}")
        return 1
    say(f"PASS {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer for a metal-only revision.")
    parser.add_argument("--before", required=True, help="GDS before the revision")
    parser.add_argument("--after", required=True, help="GDS after the revision")
    parser.add_argument("--top", required=True, help="top cell")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser.add_argument("--layer-map", default=os.path.join(platform, "KLayout", "asap7.lyp"),
                        help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--tech-lef", default=os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
                        help="technology LEF, whose ROUTING and CUT layers are routing layers")
    parser.add_argument("--routing", help="more routing layers, as map names (M3) or GDS numbers (30/0)")
    parser.add_argument("--base", help="more base layers, as map names or GDS numbers")
    parser.add_argument("--report", required=True, help="report file, CSV when it ends in .csv")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    args = parser.parse_args()
    if args.threads < 1 or args.tile <= 0:
        parser.error("--threads and --tile must be positive")

    try:
        rows = compare(args)
    except MaskError as error:
        say(f"FAIL, {error}")
        return 1
    return verdict(rows)


if __name__ == "__main__":
    sys.exit(main())
