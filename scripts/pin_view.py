#!/usr/bin/env python3
# Pin order and keep-out view
import argparse
import csv
import re
import sys

KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")


def read_def(path):
    design = {"pins": [], "macros": [], "blockages": [], "wires": []}
    section = None
    pin = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue

            # Track the section
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif words[0] in ("PINS", "COMPONENTS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            elif words[0] == "END":
                section = None
                continue

            # Pins with their layer and place
            if section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1].replace("\\", ""), "layer": None, "place": None}
                    design["pins"].append(pin)
                match = re.search(r"\+ LAYER (\S+)", line)
                if match and pin["layer"] is None:
                    pin["layer"] = match.group(1)
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    pin["place"] = (int(match.group(1)), int(match.group(2)))

            # SRAM macros
            elif section == "COMPONENTS" and words[0] == "-" and words[2].startswith("fakeram"):
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                design["macros"].append((words[1].replace("\\", ""), words[2], int(match.group(1)), int(match.group(2)), match.group(3)))

            # Blockages
            elif section == "BLOCKAGES":
                match = re.search(r"- (PLACEMENT|LAYER (\S+)).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    kind = match.group(2) or "placement"
                    design["blockages"].append((kind, *[int(match.group(i)) for i in range(3, 7)]))

            # Wire segments on the keep-out's layers
            elif section in ("NETS", "SPECIALNETS"):
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)\b", line)
                if not match or match.group(1) not in KEEPOUT_LAYERS:
                    continue
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line)
                xs = []
                ys = []
                for x, y in points:
                    xs.append(xs[-1] if x == "*" else int(x))
                    ys.append(ys[-1] if y == "*" else int(y))
                if xs:
                    design["wires"].append((net, match.group(1), min(xs), min(ys), max(xs), max(ys)))
    return design


def edge_of(place, die):
    x, y = place
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description="Write the pin order and keep-out view of a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("output", help="CSV file")
    args = parser.parse_args()

    # Read the layout
    print(f"pin_view: reading {args.def_file}")
    design = read_def(args.def_file)
    if "die" not in design or "dbu" not in design:
        print("pin_view: FAIL, no DIEAREA or UNITS in the DEF")
        return 1
    dbu = design["dbu"]
    die = design["die"]
    signal_pins = [p for p in design["pins"] if p["place"] is not None and p["name"] not in ("VDD", "VSS")]
    if not signal_pins:
        print("pin_view: FAIL, no placed signal pins")
        return 1

    # Order the pins along each edge, south to north and west to east
    rows = []
    edges = {}
    for pin in signal_pins:
        edges.setdefault(edge_of(pin["place"], die), []).append(pin)
    for edge in ("west", "north", "east", "south"):
        pins = edges.get(edge, [])
        along = 1 if edge in ("west", "east") else 0
        pins.sort(key=lambda p: (p["place"][along], p["name"]))
        for order, pin in enumerate(pins, 1):
            rows.append(["pin", pin["name"], "", edge, order, pin["layer"], "", pin["place"][0] / dbu, pin["place"][1] / dbu, "", ""])
        print(f"pin_view: {edge}: {len(pins)} pins")

    # Check the keep-out against the wires
    keepouts = [b for b in design["blockages"] if b[0] == "placement"]
    if not keepouts:
        print("pin_view: FAIL, the DEF has no placement blockage for the keep-out")
        return 1
    failed = False
    for _, x1, y1, x2, y2 in keepouts:
        for layer in KEEPOUT_LAYERS:
            covered = [b for b in design["blockages"]
                       if b[0] == layer and b[1] <= x1 and b[2] <= y1 and b[3] >= x2 and b[4] >= y2]
            if not covered:
                print(f"pin_view: FAIL, the DEF has no {layer} routing blockage over the keep-out")
                failed = True
        inside = [w for w in design["wires"] if w[4] > x1 and w[2] < x2 and w[5] > y1 and w[3] < y2]
        rows.append(["keepout", "no cells, no wires on " + " ".join(KEEPOUT_LAYERS), "", "", "", "", "", x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu])
        print(f"pin_view: keep-out ({x1 / dbu:.3f}, {y1 / dbu:.3f}) to ({x2 / dbu:.3f}, {y2 / dbu:.3f}) um, "
              f"{len(inside)} wire segments of {' '.join(KEEPOUT_LAYERS)} inside")
        if inside:
            print(f"pin_view: FAIL, {inside[0][0]} has a {inside[0][1]} wire in the keep-out")
            failed = True

    # List the SRAMs
    for name, master, x, y, orient in design["macros"]:
        rows.append(["macro", name, master, "", "", "", orient, x / dbu, y / dbu, "", ""])
    rows.append(["die", "", "", "", "", "", "", die[0] / dbu, die[1] / dbu, die[2] / dbu, die[3] / dbu])

    # Write the view
    with open(args.output, "w", newline="") as handle:
        handle.write(f"# Pin order and keep-out of mxe, written by scripts/pin_view.py from {args.def_file}\n")
        writer = csv.writer(handle)
        writer.writerow(["kind", "name", "cell", "edge", "order", "layer", "orient", "x_um", "y_um", "x2_um", "y2_um"])
        writer.writerows(rows)
    print(f"pin_view: wrote {args.output}, {len(signal_pins)} pins, {len(design['macros'])} SRAMs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
