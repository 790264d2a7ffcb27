#!/usr/bin/env python3
# Floorplan and scan check
import argparse
import glob
import os
import re
import sys
from collections import defaultdict, deque

UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
KEEPOUT_SIZE = 15.0
KEEPOUT_TOLERANCE = 0.5
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
PIN_CHANNEL = 10.0
COEF_CHANNEL = 18.0
CHANNEL_TOLERANCE = 1.0
COEF_STACK_MIN_HEIGHT = 172.0
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
CLOCK_CHAINS = 16
FIRST_STAGE_DEPTH = 4

WEST = ("op_", "fill_")
EAST = ("coef_", "cost_")
SOUTH = ("ring_", "scan_", "clk", "rst_n")

# Pins face east in these orientations, since the SRAM pins sit on the cell's west edge
PINS_EAST = {"FN", "S"}
PINS_WEST = {"N", "FS"}

BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP = re.compile(r"^(SDF|DFF)")


class Lef:
    def __init__(self):
        self.cells = {}
        self.layers = {}
        self.vias = {}

    def read(self, path):
        cell = pin = via = layer = None
        via_layer = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif key == "MACRO":
                    cell = words[1]
                    self.cells[cell] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif key == "LAYER" and cell is None and via is None and len(words) >= 2 and layer is None:
                    layer = words[1]
                    self.layers.setdefault(layer, {"index": len(self.layers), "type": "", "direction": "", "width": 0.0})
                elif key == "VIA" and cell is None and layer is None:
                    via = words[1]
                    self.vias[via] = []
                elif key == "END" and len(words) > 1:
                    if words[1] == cell:
                        cell = pin = None
                    elif words[1] == pin:
                        pin = None
                    elif words[1] == layer:
                        layer = None
                    elif words[1] == via:
                        via = via_layer = None
                elif layer and key == "TYPE":
                    self.layers[layer]["type"] = words[1]
                elif layer and key == "DIRECTION":
                    self.layers[layer]["direction"] = words[1]
                elif layer and key == "WIDTH" and not self.layers[layer]["width"]:
                    self.layers[layer]["width"] = float(words[1])
                elif via and key == "LAYER":
                    via_layer = words[1]
                elif via and key == "RECT" and via_layer:
                    self.vias[via].append((via_layer, tuple(float(w) for w in words[1:5])))
                elif cell and key == "SIZE":
                    self.cells[cell]["size"] = (float(words[1]), float(words[3]))
                elif cell and key == "CLASS" and pin is None and not self.cells[cell]["class"]:
                    self.cells[cell]["class"] = words[1]
                elif cell and key == "PIN":
                    pin = words[1]
                    self.cells[cell]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif cell and pin and key == "DIRECTION":
                    self.cells[cell]["pins"][pin]["direction"] = words[1]
                elif cell and pin and key == "USE":
                    self.cells[cell]["pins"][pin]["use"] = words[1]


def statements(text):
    return [s.strip() for s in text.split(";") if s.strip()]


def section(text, name):
    match = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


class Def:
    def __init__(self, path, lef):
        text = open(path).read()
        self.path = path
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, count, _, step, _ = match.groups()
            x, y = int(x) / self.units, int(y) / self.units
            self.rows.append((x, y, x + int(count) * int(step) / self.units, y + 0.27))
        self.components = {}
        for item in statements(section(text, "COMPONENTS")):
            words = item.split()
            if words[0] != "-":
                continue
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
            entry = {"master": words[2], "placed": bool(place)}
            if place:
                x, y = int(place.group(2)) / self.units, int(place.group(3)) / self.units
                width, height = lef.cells.get(words[2], {"size": (0.0, 0.0)})["size"]
                if place.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                entry.update(orient=place.group(4), box=(x, y, x + width, y + height))
            self.components[words[1]] = entry
        self.pins = {}
        for item in statements(section(text, "PINS")):
            words = item.split()
            if words[0] != "-":
                continue
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            layers = re.findall(r"\+\s*LAYER\s+(\S+)", item)
            self.pins[words[1]] = {
                "layers": layers,
                "special": "+ SPECIAL" in item,
                "location": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
            }
        self.blockages = []
        for item in statements(section(text, "BLOCKAGES")):
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            layer = re.search(r"-\s*LAYER\s+(\S+)", item)
            kind = layer.group(1) if layer else ("PLACEMENT" if "PLACEMENT" in item else "")
            if rect:
                self.blockages.append((kind, tuple(int(v) / self.units for v in rect.groups())))
        self.vias = self.read_vias(section(text, "VIAS"), lef)
        self.special_shapes = []
        for item in statements(section(text, "SPECIALNETS")):
            self.special_shapes += self.wires(item, lef, special=True)
        self.nets = {}
        self.net_shapes = []
        for item in statements(section(text, "NETS")):
            words = item.split()
            if words[0] != "-":
                continue
            head = item.split("+")[0]
            self.nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            if "ROUTED" in item:
                self.net_shapes += self.wires(item, lef, special=False)

    def read_vias(self, text, lef):
        vias = {name: rects for name, rects in lef.vias.items()}
        for item in statements(text):
            words = item.split()
            if words[0] != "-":
                continue
            name = words[1]
            rects = [(layer, tuple(int(v) / self.units for v in coords))
                     for layer, *coords in re.findall(r"RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)]
            rule = re.search(r"CUTSIZE\s+(\d+)\s+(\d+).*LAYERS\s+(\S+)\s+(\S+)\s+(\S+).*CUTSPACING\s+(\d+)\s+(\d+).*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", item)
            if rule:
                cut_x, cut_y, bottom, cut, top, space_x, space_y, bx, by, tx, ty = rule.groups()
                rows, columns = 1, 1
                rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", item)
                if rowcol:
                    rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
                width = (columns * int(cut_x) + (columns - 1) * int(space_x)) / self.units
                height = (rows * int(cut_y) + (rows - 1) * int(space_y)) / self.units
                for layer, ex, ey in ((bottom, bx, by), (top, tx, ty), (cut, 0, 0)):
                    half_x = width / 2 + int(ex) / self.units
                    half_y = height / 2 + int(ey) / self.units
                    rects.append((layer, (-half_x, -half_y, half_x, half_y)))
            vias[name] = rects
        return vias

    def wires(self, item, lef, special):
        shapes = []
        for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+", item)[1:]:
            words = part.split()
            if not words or words[0] not in lef.layers:
                continue
            layer = words[0]
            width = lef.layers[layer]["width"]
            if special and len(words) > 1 and words[1].isdigit():
                width = int(words[1]) / self.units
            points = []
            rest = part
            for token in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z_][\w\-]*)", rest):
                if token.group(3):
                    name = token.group(3)
                    if name in self.vias and points:
                        x, y = points[-1]
                        for via_layer, (x1, y1, x2, y2) in self.vias[name]:
                            shapes.append((via_layer, (x + x1, y + y1, x + x2, y + y2)))
                    continue
                x_text, y_text = token.group(1), token.group(2)
                x = points[-1][0] if x_text == "*" else int(x_text) / self.units
                y = points[-1][1] if y_text == "*" else int(y_text) / self.units
                points.append((x, y))
            half = width / 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                shapes.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
        return shapes


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, ok, detail):
        print(f"check_floorplan: {name}: {'PASS' if ok else 'FAIL'}, {detail}")
        if not ok:
            self.failed.append(name)


def macro_slot(name, master):
    if master == "fakeram_256x64":
        match = re.search(r"g_win\D*(\d+).*g_bank\D*(\d+)", name)
        return ("ref", int(match.group(1)), int(match.group(2))) if match else None
    if master == "fakeram_256x128":
        match = re.search(r"u_coef_sram\D*(\d+)", name)
        return ("coef", int(match.group(1))) if match else None
    return None


def core_box(design):
    boxes = [r for r in design.rows] + [c["box"] for c in design.components.values()
                                        if c.get("box") and c["master"].startswith("fakeram")]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def check_outline(report, design, lef):
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    ratio = width / height
    report.check("outline", abs(ratio - ASPECT) <= ASPECT_TOLERANCE,
                 f"die {width:.2f} x {height:.2f} um, ratio {ratio:.3f} (target {ASPECT})")

    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for component in design.components.values():
        info = lef.cells.get(component["master"])
        if info is None or component["master"].startswith("TAPCELL"):
            continue
        area = info["size"][0] * info["size"][1]
        if info["class"] == "BLOCK":
            macros += area
        else:
            cells += area
    utilization = 100 * (cells + macros) / core_area
    report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% at the floorplan (cells {cells:.0f} um2, macros {macros:.0f} um2, "
                 f"core {core_area:.0f} um2, target {UTILIZATION}%)")


def check_keepout(report, design, lef):
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    placement = [box for kind, box in design.blockages if kind == "PLACEMENT"]
    candidates = [b for b in placement if abs(b[2] - b[0] - KEEPOUT_SIZE) < 0.01 and abs(b[3] - b[1] - KEEPOUT_SIZE) < 0.01]
    if not candidates:
        report.check("keep-out", False, f"no {KEEPOUT_SIZE} x {KEEPOUT_SIZE} um placement blockage")
        return
    box = candidates[0]
    center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    target = (design.die[0] + width / 3, design.die[1] + height / 2)
    placed_ok = abs(center[0] - target[0]) <= KEEPOUT_TOLERANCE and abs(center[1] - target[1]) <= KEEPOUT_TOLERANCE
    report.check("keep-out position", placed_ok,
                 f"centre ({center[0]:.2f}, {center[1]:.2f}) um, target ({target[0]:.2f}, {target[1]:.2f})")

    covered = {kind for kind, b in design.blockages if kind in KEEPOUT_LAYERS and
               b[0] <= box[0] + 1e-6 and b[1] <= box[1] + 1e-6 and b[2] >= box[2] - 1e-6 and b[3] >= box[3] - 1e-6}
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in covered]
    report.check("keep-out routing blockage", not missing,
                 "M1 to M4 blocked" if not missing else f"no routing blockage on {', '.join(missing)}")

    cells = [name for name, c in design.components.items() if c.get("box") and overlaps(c["box"], box)]
    report.check("keep-out cells", not cells, f"{len(cells)} cells inside" + (f", first {cells[0]}" if cells else ""))

    shapes = [(layer, b) for layer, b in design.special_shapes + design.net_shapes
              if (layer in KEEPOUT_LAYERS or layer in ("V1", "V2", "V3")) and overlaps(b, box)]
    report.check("keep-out shapes", not shapes, f"{len(shapes)} M1 to M4 shapes inside" +
                 (f", first on {shapes[0][0]} at {', '.join(f'{v:.3f}' for v in shapes[0][1])}" if shapes else ""))


def check_macros(report, design, lef):
    slots = {}
    for name, component in design.components.items():
        if lef.cells.get(component["master"], {}).get("class") != "BLOCK":
            continue
        slot = macro_slot(name, component["master"])
        if slot is None or slot in slots or not component.get("box"):
            report.check("macro names", False, f"{name} has no window, bank or buffer slot, or is unplaced")
            return
        slots[slot] = component
    ref = {k: v for k, v in slots.items() if k[0] == "ref"}
    coef = {k: v for k, v in slots.items() if k[0] == "coef"}
    if len(ref) != 16 or len(coef) != 2:
        report.check("macro count", False, f"{len(ref)} reference and {len(coef)} coefficient macros, not 16 and 2")
        return

    # Facing pairs across the pin channel
    problems = []
    channels = []
    for window in range(2):
        for pair in range(4):
            first, second = ref[("ref", window, 2 * pair)], ref[("ref", window, 2 * pair + 1)]
            west, east = sorted((first, second), key=lambda c: c["box"][0])
            if west["orient"] not in PINS_EAST or east["orient"] not in PINS_WEST:
                problems.append(f"window {window} pair {pair} does not face ({west['orient']}, {east['orient']})")
            channels.append(east["box"][0] - west["box"][2])
    bad_channels = [c for c in channels if abs(c - PIN_CHANNEL) > CHANNEL_TOLERANCE]
    if bad_channels:
        problems.append(f"pin channels of {', '.join(f'{c:.2f}' for c in bad_channels)} um")

    # Window 0 north, window 1 south, bank b of both above each other
    north_low = min(c["box"][1] for k, c in ref.items() if k[1] == 0)
    south_high = max(c["box"][3] for k, c in ref.items() if k[1] == 1)
    if north_low <= south_high:
        problems.append("window 0 is not north of window 1")
    for bank in range(8):
        if abs(ref[("ref", 0, bank)]["box"][0] - ref[("ref", 1, bank)]["box"][0]) > 0.01:
            problems.append(f"bank {bank} of the two windows is not one above the other")
    report.check("macro orientation", not problems,
                 "16 reference macros in facing pairs, channels " +
                 f"{min(channels):.2f} to {max(channels):.2f} um" if not problems else "; ".join(problems))

    # Coefficient buffers: stacked with pins east, or a facing pair in a low core
    upper, lower = sorted(coef.values(), key=lambda c: -c["box"][1])
    core = core_box(design)
    stacked = abs(upper["box"][0] - lower["box"][0]) < 0.01
    if stacked:
        channel = design.die[2] - upper["box"][2]
        ok = upper["orient"] in PINS_EAST and lower["orient"] in PINS_EAST and abs(channel - COEF_CHANNEL) <= CHANNEL_TOLERANCE
        detail = f"stacked in {upper['orient']} and {lower['orient']}, {channel:.2f} um to the east edge"
    else:
        west, east = sorted(coef.values(), key=lambda c: c["box"][0])
        ok = (core[3] - core[1] < COEF_STACK_MIN_HEIGHT and west["orient"] in PINS_EAST and east["orient"] in PINS_WEST)
        detail = f"facing pair in a core {core[3] - core[1]:.1f} um high ({west['orient']}, {east['orient']})"
    report.check("coefficient buffers", ok, detail)


def check_pins(report, design, lef):
    width, height = design.die[2], design.die[3]
    ref = [c["box"] for c in design.components.values() if c["master"] == "fakeram_256x64" and c.get("box")]
    band = (max((b[3] for b in ref if b[1] < height / 2), default=0.0),
            min((b[1] for b in ref if b[1] >= height / 2), default=height))
    wrong = []
    buses = defaultdict(list)
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        edge = "west" if x < 1 else "east" if x > width - 1 else "south" if y < 1 else "north" if y > height - 1 else "inside"
        expected = "west" if name.startswith(WEST) else "east" if name.startswith(EAST) else "south" if name.startswith(SOUTH) else "?"
        direction = "HORIZONTAL" if edge in ("west", "east") else "VERTICAL"
        layers = pin["layers"]
        if edge != expected:
            wrong.append(f"{name} on the {edge} edge, not {expected}")
        elif expected == "west" and not band[0] <= y <= band[1]:
            wrong.append(f"{name} outside the middle band")
        elif any(lef.layers.get(l, {}).get("direction") != direction or
                 lef.layers[l]["index"] > lef.layers[TOP_SIGNAL_LAYER]["index"] for l in layers):
            wrong.append(f"{name} on {'/'.join(layers)}")
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].append((int(match.group(2)), x + y))
    for bus, bits in buses.items():
        positions = [p for _, p in sorted(bits)]
        steps = [b - a for a, b in zip(positions, positions[1:])]
        if not (all(s > 0 for s in steps) or all(s < 0 for s in steps)):
            wrong.append(f"{bus} out of bus order")
    signal = [n for n, p in design.pins.items() if not p["special"]]
    report.check("pins", not wrong, f"{len(signal)} pins on their edges and layers, in bus order" if not wrong
                 else f"{len(wrong)} faults, first: {'; '.join(wrong[:5])}")

    supply = {n: p for n, p in design.pins.items() if p["special"]}
    bad_supply = [n for n, p in supply.items() if set(p["layers"]) != {SUPPLY_PIN_LAYER}]
    if bad_supply:
        detail = f"{', '.join(bad_supply)} not on {SUPPLY_PIN_LAYER} alone"
    elif len(supply) < 2:
        detail = f"only {', '.join(supply) or 'no'} supply pin"
    else:
        detail = f"{', '.join(sorted(supply))} on {SUPPLY_PIN_LAYER}"
    report.check("supply pins", len(supply) >= 2 and not bad_supply, detail)


def check_layers(report, design, lef, settings):
    top = settings.get("MAX_ROUTING_LAYER", "")
    bottom = settings.get("MIN_ROUTING_LAYER", "")
    order = lef.layers
    ok = top == TOP_SIGNAL_LAYER and bottom in order and order[bottom]["index"] <= order[top]["index"] if top in order else False
    report.check("routing layers", ok, f"signals on {bottom or '?'} to {top or '?'}, limit M1 to {TOP_SIGNAL_LAYER}")

    high = [layer for layer, _ in design.net_shapes
            if layer in order and order[layer]["index"] > order[TOP_SIGNAL_LAYER]["index"]]
    report.check("signal wires", not high, f"{len(high)} signal shapes above {TOP_SIGNAL_LAYER}")

    corners = settings.get("CORNERS", "").split()
    report.check("corners", {"slow", "fast"} <= set(corners), f"CORNERS = {' '.join(corners) or 'unset'}")


class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.pin_net = {}
        self.net_pins = {}
        for net, pins in design.nets.items():
            self.net_pins[net] = pins
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
        self.clock_cache = {}

    def master(self, inst):
        return self.design.components.get(inst, {}).get("master", "")

    def direction(self, inst, pin):
        return self.lef.cells.get(self.master(inst), {}).get("pins", {}).get(pin, {}).get("direction", "")

    def driver(self, net):
        for inst, pin in self.net_pins.get(net, []):
            if inst == "PIN":
                return ("PIN", pin)
            if self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def loads(self, net):
        # Loads beyond buffers and inverters
        found = []
        queue = deque([net])
        seen = {net}
        while queue:
            current = queue.popleft()
            for inst, pin in self.net_pins.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                    continue
                if self.direction(inst, pin) != "INPUT":
                    continue
                if BUFFER.match(self.master(inst)):
                    out = self.pin_net.get((inst, "Y"))
                    if out and out not in seen:
                        seen.add(out)
                        queue.append(out)
                else:
                    found.append((inst, pin))
        return found

    def clock(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return ""
            if net in self.clock_cache:
                return self.clock_cache[net]
            driver = self.driver(net)
            if driver is None:
                return ""
            if driver[0] == "PIN":
                self.clock_cache[net] = driver[1]
                return driver[1]
            source = "CLK" if (driver[0], "CLK") in self.pin_net else "A"
            net = self.pin_net.get((driver[0], source))
        return ""

    def first_stage(self, inst, clocks):
        frontier = [self.pin_net.get((inst, "D"))]
        for _ in range(FIRST_STAGE_DEPTH):
            following = []
            for net in frontier:
                driver = self.driver(net) if net else None
                if driver is None or driver[0] == "PIN":
                    continue
                source = driver[0]
                if FLOP.match(self.master(source)):
                    if clocks.get(source, clocks[inst]) != clocks[inst]:
                        return True
                    continue
                following += [self.pin_net.get((source, pin)) for pin in
                              self.lef.cells.get(self.master(source), {}).get("pins", {})
                              if self.direction(source, pin) == "INPUT"]
            frontier = following
        return False


def check_chains(report, design, lef, chains_path):
    if not os.path.exists(chains_path):
        report.check("scan chains", False, f"no chain list at {chains_path}")
        return
    listed = {}
    with open(chains_path) as chains:
        for line in chains:
            if line.startswith("#") or not line.strip():
                continue
            index, clock, length, first, last = line.split()
            listed[int(index)] = (clock, int(length), first, last)

    netlist = Netlist(design, lef)
    flops = [n for n, c in design.components.items() if FLOP.match(c["master"])]
    scan = [n for n in flops if master_name(design, n).startswith("SDF")]
    plain = [n for n in flops if not master_name(design, n).startswith("SDF") and not master_name(design, n).startswith("DFFASR")]
    clocks = {n: netlist.clock(n) for n in scan}

    problems = []
    if plain:
        problems.append(f"{len(plain)} flops are not scan flops, first {plain[0]}")
    expected = {i: "clk" for i in range(CLOCK_CHAINS)}
    expected[CLOCK_CHAINS] = "ring_clk"
    if sorted(listed) != sorted(expected):
        problems.append(f"chain list holds chains {sorted(listed)}, not 0 to {CLOCK_CHAINS}")

    stitched = set()
    lengths = {}
    for index in sorted(expected):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        net = next((n for n, pins in design.nets.items() if ("PIN", port_in) in pins), None)
        chain = []
        ended = False
        while net is not None and len(chain) <= len(scan):
            loads = netlist.loads(net)
            following = [inst for inst, pin in loads if pin == "SI" and inst != "PIN"]
            if ("PIN", port_out) in loads and not following:
                ended = True
                break
            if len(following) != 1:
                problems.append(f"chain {index} forks or breaks after {len(chain)} flops")
                break
            chain.append(following[0])
            net = netlist.pin_net.get((following[0], "QN"))
        if not ended:
            problems.append(f"chain {index} does not reach {port_out}")
            continue
        lengths[index] = len(chain)
        stitched.update(chain)
        mixed = [f for f in chain if clocks.get(f) != expected[index]]
        if mixed:
            problems.append(f"chain {index} holds {len(mixed)} flops off {expected[index]}, first {mixed[0]}")
        if netlist.first_stage(chain[-1], clocks):
            problems.append(f"chain {index} ends on a synchronizer's first stage, {chain[-1]}")
        if index in listed:
            clock, length, first, last = listed[index]
            if (clock, length, first, last) != (expected[index], len(chain), chain[0], chain[-1]):
                problems.append(f"chain {index} differs from the chain list")

    missing = [f for f in scan if f not in stitched]
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, first {missing[0]}")
    clock_lengths = [lengths[i] for i in range(CLOCK_CHAINS) if i in lengths]
    if clock_lengths and max(clock_lengths) - min(clock_lengths) > 1:
        problems.append(f"clk chains from {min(clock_lengths)} to {max(clock_lengths)} flops")
    summary = (f"{len(lengths)} chains, clk {min(clock_lengths, default=0)} to {max(clock_lengths, default=0)} flops, "
               f"ring_clk {lengths.get(CLOCK_CHAINS, 0)}, {len(scan)} scan flops")
    report.check("scan chains", not problems, summary if not problems else "; ".join(problems[:6]))


def master_name(design, name):
    return design.components[name]["master"]


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--config", required=True, help="flow settings")
    parser.add_argument("--chains", required=True, help="chain list written by the stitching")
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    for path in (args.floorplan, args.placed, args.config):
        if not os.path.exists(path):
            print(f"check_floorplan: FAIL, {path} does not exist")
            return 1

    lef = Lef()
    lefs = [os.path.join(args.lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(args.lef_dir, f"{name}.lef") for name in ("fakeram_256x64", "fakeram_256x128")]
    for path in lefs:
        lef.read(path)

    print(f"check_floorplan: reading {args.floorplan}")
    floorplan = Def(args.floorplan, lef)
    print(f"check_floorplan: reading {args.placed}")
    placed = Def(args.placed, lef)
    settings = read_config(args.config)

    report = Report()
    check_outline(report, floorplan, lef)
    check_keepout(report, placed, lef)
    check_macros(report, placed, lef)
    check_pins(report, placed, lef)
    check_layers(report, placed, lef, settings)
    check_chains(report, placed, lef, args.chains)

    if report.failed:
        print(f"check_floorplan: FAILED {len(report.failed)} checks: {', '.join(report.failed)}")
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
