#!/usr/bin/env python3
# Pin order, keep-out and corridor view
import argparse
import csv
import os
import re
import sys

KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")

# The monitor's own V4 vias land on the block's M5 straps over the keep-out
SUPPLY_LAYER = "M5"
SUPPLY_USES = ("POWER", "GROUND")

TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                        "asap7_tech_1x_201209.lef")

SECTIONS = ("VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
            "PROPERTYDEFINITIONS")
LEF_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "SPACING", "UNITS", "PROPERTYDEFINITIONS")
ROUTE_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_KEYS = ("USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "PROPERTY", "SHIELDNET", "XTALK", "ESTCAP", "PATTERN",
            "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "VOLTAGE")
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class ViewError(Exception):
    pass


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def clip(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def place(box, x, y, orient="N"):
    turn = ORIENTS[orient]
    (ax, ay), (bx, by) = turn(box[0], box[1]), turn(box[2], box[3])
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def points(tokens):
    found = []
    for index, token in enumerate(tokens):
        if token == "(":
            found.append((int(tokens[index + 1]), int(tokens[index + 2])))
    return found


def bounds(corners):
    xs = [p[0] for p in corners]
    ys = [p[1] for p in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def groups(tokens):
    # Split an entry at its '+' keywords, each group starting with the keyword
    found = [[]]
    for token in tokens:
        if token == "+":
            found.append([])
        else:
            found[-1].append(token)
    return found


def generated_via(rule, scale):
    # Cut array from CUTSIZE, CUTSPACING and ROWCOL, each metal enclosing it by its ENCLOSURE and OFFSET
    try:
        bottom, cut, top = rule["LAYERS"]
        cut_x, cut_y = (float(v) * scale for v in rule["CUTSIZE"])
        space_x, space_y = (float(v) * scale for v in rule["CUTSPACING"])
        enclosure = [float(v) * scale for v in rule["ENCLOSURE"]]
    except (KeyError, ValueError) as error:
        raise ViewError(f"generated via without a usable {error}")
    rows, columns = (int(v) for v in rule.get("ROWCOL", (1, 1)))
    origin_x, origin_y = (float(v) * scale for v in rule.get("ORIGIN", (0, 0)))
    offset = [float(v) * scale for v in rule.get("OFFSET", (0, 0, 0, 0))]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = [(cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y))]
    for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                                   (top, enclosure[2], enclosure[3], offset[2], offset[3])):
        x, y = origin_x + shift_x, origin_y + shift_y
        shapes.append((layer, (x - half_x - grow_x, y - half_y - grow_y, x + half_x + grow_x, y + half_y + grow_y)))
    return {"shapes": shapes, "layers": (bottom, top)}


def read_tech(path, dbu):
    if not os.path.isfile(path):
        raise ViewError(f"the tech LEF {path} does not exist")
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    text = re.sub(r'"[^"]*"', '""', text)

    # Collect routing layers with their default width, and the fixed and generated vias
    tech = {"widths": {}, "routing": set(), "vias": {}}
    block = name = layer = None
    shapes = []
    rule = {}
    for line in text.splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if block is None:
            if words[0] in LEF_BLOCKS:
                block = words[0]
                name = words[1] if len(words) > 1 and words[1] != ";" else block
                layer, shapes, rule = None, [], {}
            continue
        if words == ["END", name]:
            if block == "VIA":
                if rule:
                    tech["vias"][name] = generated_via(rule, dbu)
                elif shapes:
                    tech["vias"][name] = {"shapes": shapes, "layers": None}
                else:
                    raise ViewError(f"via {name} in {path} has no shapes")
            block = None
            continue

        if block == "LAYER":
            if words[:2] == ["TYPE", "ROUTING"]:
                tech["routing"].add(name)
            elif len(words) == 3 and words[0] == "WIDTH" and words[2] == ";" and name not in tech["widths"]:
                tech["widths"][name] = round(float(words[1]) * dbu)
        elif block == "VIA":
            numbers = [w for w in words[1:] if w != ";"]
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if numbers[:1] == ["MASK"]:
                    numbers = numbers[2:]
                values = [round(float(v) * dbu) for v in numbers]
                if words[-1] != ";" or len(values) < 4 or len(values) % 2:
                    raise ViewError(f"via {name} in {path} has a shape that is not read: {line.strip()}")
                shapes.append((layer, bounds(list(zip(values[0::2], values[1::2])))))
            elif words[0] in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                rule[words[0]] = numbers
    if not tech["widths"]:
        raise ViewError(f"{path} has no routing layer widths")
    return tech


def def_entries(path, wanted):
    # Yield each entry of the wanted sections as tokens, and each top-level statement as words
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] in SECTIONS:
                    section = words[0]
                    entry = []
                elif words[0] != "END":
                    yield "", words
                continue
            if line.lstrip().startswith("END "):
                if line.split()[:2] == ["END", section]:
                    if entry:
                        raise ViewError(f"{section} ends inside an entry: {' '.join(entry[:6])}")
                    section = None
                    continue
            if section not in wanted:
                continue
            for token in line.split():
                entry.append(token)
                if token == ";":
                    yield section, entry
                    entry = []
    if section is not None:
        raise ViewError(f"{section} has no END")


def read_header(path, tech):
    design = {"pins": [], "macros": [], "blockages": [], "tracks": {}, "vias": dict(tech["vias"]), "rules": {},
              "pin_shapes": []}
    for section, tokens in def_entries(path, ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES")):

        # Units, die and tracks
        if section == "":
            if tokens[0] == "UNITS":
                design["dbu"] = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                corners = points(tokens)
                if len(corners) != 2:
                    raise ViewError("DIEAREA is not a rectangle")
                design["die"] = bounds(corners)
            elif tokens[0] == "TRACKS":
                axis, start, count, step = tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6])
                for layer in tokens[tokens.index("LAYER") + 1:-1]:
                    design["tracks"].setdefault((layer, axis), set()).update(start + k * step for k in range(count))

        # Vias of the DEF, fixed or generated
        elif section == "VIAS":
            name = tokens[1]
            tokens = strip_masks(tokens)
            shapes = []
            rule = {}
            for group in groups(tokens[2:-1])[1:]:
                if group[0] == "RECT":
                    shapes.append((group[1], bounds(points(group))))
                elif group[0] == "POLYGON":
                    shapes.append((group[1], bounds(points(group))))
                elif group[0] not in ("PATTERN",):
                    rule[group[0]] = group[1:]
            if rule.get("VIARULE"):
                design["vias"][name] = generated_via(rule, 1)
            elif shapes:
                design["vias"][name] = {"shapes": shapes, "layers": None}
            else:
                raise ViewError(f"via {name} has no shapes")

        # Nondefault widths
        elif section == "NONDEFAULTRULES":
            widths = {}
            for group in groups(tokens[2:-1])[1:]:
                if group[0] == "LAYER" and "WIDTH" in group:
                    widths[group[1]] = int(group[group.index("WIDTH") + 1])
            design["rules"][tokens[1]] = widths

        # SRAM macros
        elif section == "COMPONENTS" and tokens[2].startswith("fakeram"):
            for group in groups(tokens)[1:]:
                if group[0] in ("PLACED", "FIXED"):
                    design["macros"].append((tokens[1].replace("\\", ""), tokens[2], int(group[2]), int(group[3]),
                                             group[5]))

        # Pins with their layer, place and shapes
        elif section == "PINS":
            read_pin(tokens, design)

        # Blockages, one per rectangle
        elif section == "BLOCKAGES":
            kind = tokens[2] if tokens[1] == "LAYER" else "placement" if tokens[1] == "PLACEMENT" else None
            if kind is None or "POLYGON" in tokens:
                raise ViewError(f"blockage '{' '.join(tokens)}' is not read")
            for index, token in enumerate(tokens):
                if token == "RECT":
                    design["blockages"].append((kind, *bounds(points(tokens[index + 1:index + 9]))))

    for key in ("dbu", "die"):
        if key not in design:
            raise ViewError(f"no {'UNITS' if key == 'dbu' else 'DIEAREA'} in the DEF")
    return design


def strip_masks(tokens):
    kept = []
    skip = 0
    for index, token in enumerate(tokens):
        if skip:
            skip -= 1
        elif token == "+" and index + 1 < len(tokens) and tokens[index + 1] == "MASK":
            skip = 2
        else:
            kept.append(token)
    return kept


def read_pin(tokens, design):
    pin = {"name": tokens[1].replace("\\", ""), "layer": None, "place": None}
    design["pins"].append(pin)
    ports = [{"shapes": [], "place": None}]
    for group in groups(tokens[2:-1])[1:]:
        if group[0] == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif group[0] in ("LAYER", "POLYGON"):
            pin["layer"] = pin["layer"] or group[1]
            ports[-1]["shapes"].append((group[1], bounds(points(group)), "pin"))
        elif group[0] == "VIA":
            x, y = points(group)[0]
            via = design["vias"].get(group[1])
            if via is None:
                raise ViewError(f"pin {pin['name']} uses via {group[1]}, "
                                "which neither the DEF nor the tech LEF defines")
            for layer, box in via["shapes"]:
                ports[-1]["shapes"].append((layer, place(box, x, y), f"pin via {group[1]}"))
        elif group[0] in ("PLACED", "FIXED", "COVER"):
            x, y = points(group)[0]
            ports[-1]["place"] = (x, y, group[-1])
            pin["place"] = pin["place"] or (x, y)
    for port in ports:
        if port["place"]:
            x, y, orient = port["place"]
            for layer, box, what in port["shapes"]:
                design["pin_shapes"].append((pin["name"], layer, place(box, x, y, orient), what))


class Survey:
    # Shapes of the keep-out's and the corridor's layers, with those that enter either
    def __init__(self, keepouts, corridors):
        self.keepouts = keepouts
        self.corridors = corridors
        self.corridor_layers = {c[0] for c in corridors}
        self.keepout_hits = [[] for _ in keepouts]
        self.corridor_hits = [[] for _ in corridors]
        self.supply = []
        self.counts = {}

    def add(self, net, layer, box, what, use=None):
        if layer in KEEPOUT_LAYERS:
            self.counts[layer] = self.counts.get(layer, 0) + 1
            for index, keepout in enumerate(self.keepouts):
                if overlaps(box, keepout):
                    self.keepout_hits[index].append((net, layer, what))
        if layer in self.corridor_layers:
            self.counts[layer] = self.counts.get(layer, 0) + 1
            for index, corridor in enumerate(self.corridors):
                if corridor[0] == layer and overlaps(box, corridor[1:]):
                    self.corridor_hits[index].append((net, layer, what, box))
        if use in SUPPLY_USES and layer == SUPPLY_LAYER and what == "wire":
            for keepout in self.keepouts:
                part = clip(box, keepout)
                if part:
                    self.supply.append((net, use, layer, part))


def segment(start, end, width, special):
    # Regular wires run half their width past each point unless the point gives its own extension.
    # Special wires end flush at their points.
    half = width / 2
    (x1, y1, e1), (x2, y2, e2) = start, end
    e1 = (0 if special else half) if e1 is None else e1
    e2 = (0 if special else half) if e2 is None else e2
    if y1 == y2 and x1 != x2:
        (left, grow_left), (right, grow_right) = sorted(((x1, e1), (x2, e2)))
        return (left - grow_left, y1 - half, right + grow_right, y1 + half)
    if x1 == x2 and y1 != y2:
        (low, grow_low), (high, grow_high) = sorted(((y1, e1), (y2, e2)))
        return (x1 - half, low - grow_low, x1 + half, high + grow_high)
    grow = max(half, e1, e2)
    return (min(x1, x2) - grow, min(y1, y2) - grow, max(x1, x2) + grow, max(y1, y2) + grow)


def attribute(tokens, key):
    for index in range(len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] == key:
            return tokens[index + 2]
    return None


def net_shapes(tokens, special, tech, design):
    # Walk the wiring of one net, yielding (layer, box, what)
    net = tokens[1]
    vias = design["vias"]
    widths = dict(tech["widths"])
    rule = None if special else attribute(tokens, "NONDEFAULTRULE")
    if rule is not None:
        if rule not in design["rules"]:
            raise ViewError(f"net {net} uses rule {rule}, which the DEF does not define")
        widths.update(design["rules"][rule])
    layer = None
    width = 0
    last = None
    routing = False
    index = 2
    count = len(tokens)
    while index < count:
        token = tokens[index]

        # Start a path, or skip an attribute of the net
        if token == "+":
            key = tokens[index + 1]
            if key in ROUTE_KEYS or (special and key == "SHIELD"):
                index += 3 if key != "SHIELD" else 4
                layer = tokens[index - 1]
                if special:
                    width = int(tokens[index])
                    index += 1
                else:
                    width = layer_width(widths, layer, net)
                last = None
                routing = True
                continue
            if routing and key in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            routing = False
            if key not in NET_KEYS and not (special and key in ("RECT", "POLYGON", "VIA")):
                raise ViewError(f"net {net} has '+ {key}', which is not read")
            if special and key in ("RECT", "POLYGON"):
                end = next_plus(tokens, index + 2)
                yield tokens[index + 2], bounds(points(tokens[index + 3:end])), "patch"
                index = end
                continue
            if special and key == "VIA":
                end = next_plus(tokens, index + 2)
                orient = tokens[index + 3] if tokens[index + 3] in ORIENTS else "N"
                for x, y in points(tokens[index + 3:end]):
                    yield from via_shapes(vias, tokens[index + 2], x, y, orient, net)
                index = end
                continue
            index += 2
            continue
        if not routing:
            index += 1
            continue

        # Follow the path: points, vias, patches and new paths
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if last is None and "*" in values[:2]:
                raise ViewError(f"net {net} starts a path with '*'")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            point = (x, y, int(values[2]) if len(values) > 2 else None)
            if last is not None:
                yield layer, segment(last, point, width, special), "wire"
            last = point
            index = close + 1
        elif token == "NEW":
            layer = tokens[index + 1]
            index += 2
            if special:
                width = int(tokens[index])
                index += 1
            else:
                width = layer_width(widths, layer, net)
            last = None
        elif token in ("MASK", "STYLE"):
            index += 2
        elif token == "TAPER":
            width = layer_width(tech["widths"], layer, net)
            index += 1
        elif token == "TAPERRULE":
            width = layer_width(design["rules"].get(tokens[index + 1], tech["widths"]), layer, net)
            index += 2
        elif token == "RECT":
            if last is None:
                raise ViewError(f"net {net} has a RECT without a point")
            dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 2:index + 6])
            yield layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), "patch"
            index += 7
        elif token == "VIRTUAL":
            x, y = (int(v) for v in tokens[index + 2:index + 4])
            last = (x, y, None)
            index += 5
        elif token == ";":
            index += 1
        else:
            if last is None:
                raise ViewError(f"net {net} places via {token} without a point")
            index += 1
            orient = "N"
            if index < count and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            spots = [(last[0], last[1])]
            if special and index < count and tokens[index] == "DO":
                columns, rows, step_x, step_y = (int(tokens[index + k]) for k in (1, 3, 5, 6))
                spots = [(last[0] + c * step_x, last[1] + r * step_y) for c in range(columns) for r in range(rows)]
                index += 7
            for x, y in spots:
                yield from via_shapes(vias, token, x, y, orient, net)
            layer = other_layer(vias[token], layer, tech)


def next_plus(tokens, index):
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        index += 1
    return index


def layer_width(widths, layer, net):
    if layer not in widths:
        raise ViewError(f"net {net} is routed on {layer}, which has no width in the tech LEF")
    return widths[layer]


def via_shapes(vias, name, x, y, orient, net):
    via = vias.get(name)
    if via is None:
        raise ViewError(f"net {net} uses via {name}, which neither the DEF nor the tech LEF defines")
    for layer, box in via["shapes"]:
        yield layer, place(box, x, y, orient), f"via {name}"


def other_layer(via, layer, tech):
    layers = via["layers"] or tuple(dict.fromkeys(s[0] for s in via["shapes"] if s[0] in tech["routing"]))
    if layer in layers and len(layers) == 2:
        return layers[1] if layers[0] == layer else layers[0]
    return layer


def read_wiring(path, tech, design, survey):
    # Feed every shape of the wiring, the fill and the pins to the survey
    nets = {"NETS": 0, "SPECIALNETS": 0, "FILLS": 0}
    for section, tokens in def_entries(path, ("SPECIALNETS", "NETS", "FILLS")):
        if section == "":
            continue
        nets[section] += 1
        if section == "FILLS":
            for layer, box, what in fill_shapes(tokens, design):
                survey.add("fill", layer, box, what)
            continue
        special = section == "SPECIALNETS"
        use = attribute(tokens, "USE") if special else None
        for layer, box, what in net_shapes(tokens, special, tech, design):
            survey.add(tokens[1], layer, box, what, use)
    for name, layer, box, what in design["pin_shapes"]:
        survey.add(name, layer, box, what)
    return nets


def fill_shapes(tokens, design):
    if tokens[1] == "VIA":
        for x, y in points(tokens):
            yield from via_shapes(design["vias"], tokens[2], x, y, "N", "fill")
        return
    if tokens[1] != "LAYER":
        raise ViewError(f"fill '{' '.join(tokens[:8])}' is not read")
    starts = [index for index, token in enumerate(tokens) if token in ("RECT", "POLYGON")] + [len(tokens)]
    for start, end in zip(starts, starts[1:]):
        yield tokens[2], bounds(points(tokens[start:end])), "fill"


def edge_of(place, die):
    x, y = place
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def edges_reached(box, die):
    reached = []
    for edge, hit in (("north", box[3] >= die[3]), ("south", box[1] <= die[1]),
                      ("east", box[2] >= die[2]), ("west", box[0] <= die[0])):
        if hit:
            reached.append(edge)
    return reached


def count_tracks(design, tech, layer, box, reached, inside):
    # Count the tracks that run along the corridor with their whole width inside and no shape on them
    axis = "X" if set(reached) & {"north", "south"} or not reached else "Y"
    low, high = (box[0], box[2]) if axis == "X" else (box[1], box[3])
    tracks = design["tracks"].get((layer, axis))
    if not tracks:
        print(f"pin_view: FAIL, the DEF has no TRACKS {axis} for {layer}")
        return None
    if layer not in tech["widths"]:
        print(f"pin_view: FAIL, {layer} has no width in the tech LEF")
        return None
    half = tech["widths"][layer] / 2
    fitting = [c for c in tracks if c - half >= low and c + half <= high]
    pick = (0, 2) if axis == "X" else (1, 3)
    free = [c for c in fitting if not any(s[3][pick[0]] < c + half and s[3][pick[1]] > c - half for s in inside)]
    return len(free)


def main():
    parser = argparse.ArgumentParser(description="Write the pin order, keep-out and corridor view of a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("output", help="CSV file")
    parser.add_argument("--tech-lef", default=TECH_LEF, help="tech LEF with the layer widths and vias")
    args = parser.parse_args()

    # Read the kit and the layout, the wiring after the blockages are known
    print(f"pin_view: reading {args.def_file}")
    try:
        header = next(w for s, w in def_entries(args.def_file, ()) if s == "" and w[0] == "UNITS")
        tech = read_tech(args.tech_lef, int(header[3]))
        print(f"pin_view: {args.tech_lef}: {len(tech['routing'])} routing layers, {len(tech['vias'])} vias")
        design = read_header(args.def_file, tech)
    except StopIteration:
        print("pin_view: FAIL, no UNITS in the DEF")
        return 1
    except (ViewError, OSError) as error:
        print(f"pin_view: FAIL, {error}")
        return 1
    except (ValueError, IndexError) as error:
        print(f"pin_view: FAIL, a statement of the DEF or the tech LEF is not read ({error})")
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
            rows.append(["pin", pin["name"], "", edge, order, pin["layer"], "", pin["place"][0] / dbu,
                         pin["place"][1] / dbu, "", "", ""])
        print(f"pin_view: {edge}: {len(pins)} pins")

    # Check the keep-out's blockages, and take every other routing blockage as the corridor
    keepouts = [tuple(b[1:]) for b in design["blockages"] if b[0] == "placement"]
    if not keepouts:
        print("pin_view: FAIL, the DEF has no placement blockage for the keep-out")
        return 1
    failed = False
    own = set()
    for x1, y1, x2, y2 in keepouts:
        for layer in KEEPOUT_LAYERS:
            covered = [b for b in design["blockages"]
                       if b[0] == layer and b[1] <= x1 and b[2] <= y1 and b[3] >= x2 and b[4] >= y2]
            own.update(covered)
            if not covered:
                print(f"pin_view: FAIL, the DEF has no {layer} routing blockage over the keep-out")
                failed = True
    corridors = [b for b in design["blockages"] if b[0] != "placement" and b not in own]
    if not corridors:
        print(f"pin_view: FAIL, the DEF has no corridor blockage besides the keep-out's on {' '.join(KEEPOUT_LAYERS)}")
        failed = True

    # Survey the wiring
    survey = Survey(keepouts, corridors)
    try:
        nets = read_wiring(args.def_file, tech, design, survey)
    except (ViewError, OSError) as error:
        print(f"pin_view: FAIL, {error}")
        return 1
    except (ValueError, IndexError) as error:
        print(f"pin_view: FAIL, a wiring statement of the DEF is not read ({error})")
        return 1
    layers = KEEPOUT_LAYERS + tuple(sorted(survey.corridor_layers - set(KEEPOUT_LAYERS)))
    print(f"pin_view: {nets['NETS']} nets, {nets['SPECIALNETS']} special nets, {nets['FILLS']} fills; shapes on "
          + ", ".join(f"{layer} {survey.counts.get(layer, 0)}" for layer in layers))

    # Check the keep-out against the wires and vias
    for index, (x1, y1, x2, y2) in enumerate(keepouts):
        inside = survey.keepout_hits[index]
        rows.append(["keepout", "no cells, no wires on " + " ".join(KEEPOUT_LAYERS), "", "", "", "", "",
                     x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu, ""])
        print(f"pin_view: keep-out ({x1 / dbu:.3f}, {y1 / dbu:.3f}) to ({x2 / dbu:.3f}, {y2 / dbu:.3f}) um, "
              f"{len(inside)} shapes of {' '.join(KEEPOUT_LAYERS)} inside")
        if inside:
            print(f"pin_view: FAIL, {inside[0][0]} has a {inside[0][1]} {inside[0][2]} in the keep-out")
            failed = True

    # Check each corridor: on the keep-out, out to a die edge, empty, with whole tracks
    for index, (layer, x1, y1, x2, y2) in enumerate(corridors):
        box = (x1, y1, x2, y2)
        inside = survey.corridor_hits[index]
        reached = edges_reached(box, die)
        where = f"corridor {layer} ({x1 / dbu:.3f}, {y1 / dbu:.3f}) to ({x2 / dbu:.3f}, {y2 / dbu:.3f}) um"
        if not any(overlaps(box, keepout) for keepout in keepouts):
            print(f"pin_view: FAIL, {where} does not overlap the keep-out")
            failed = True
        if not reached:
            print(f"pin_view: FAIL, {where} does not reach a die edge")
            failed = True
        free = count_tracks(design, tech, layer, box, reached, inside)
        if free is None:
            failed = True
        elif free == 0:
            print(f"pin_view: FAIL, {where} has no free {layer} track")
            failed = True
        rows.append(["corridor", "no block wires or vias", "", " ".join(reached), "", layer, "",
                     x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu, free if free is not None else ""])
        reach = f"reaches the {' and '.join(reached)} edge" if reached else "reaches no die edge"
        print(f"pin_view: {where}, {reach}, "
              f"{free if free is not None else 'no'} free {layer} tracks, {len(inside)} {layer} shapes inside")
        for net, shape_layer, what, shape in inside[:5]:
            print(f"pin_view: FAIL, {net} has a {shape_layer} {what} in the corridor, "
                  f"({shape[0] / dbu:.3f}, {shape[1] / dbu:.3f}) to ({shape[2] / dbu:.3f}, {shape[3] / dbu:.3f}) um")
            failed = True
        if len(inside) > 5:
            print(f"pin_view: and {len(inside) - 5} more {layer} shapes in the corridor")

    # List the supply straps over the keep-out, where the monitor takes its supply
    for net, use, layer, (x1, y1, x2, y2) in sorted(survey.supply):
        rows.append(["supply", net, "", "", "", layer, "", x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu, ""])
    for use in SUPPLY_USES:
        straps = sorted((s for s in survey.supply if s[1] == use), key=lambda s: s[3][0])
        names = sorted({s[0] for s in straps})
        centres = " ".join(f"{(s[3][0] + s[3][2]) / 2 / dbu:.3f}" for s in straps)
        print(f"pin_view: {len(straps)} {SUPPLY_LAYER} {use.lower()} straps of {' '.join(names) or 'no net'} "
              f"cross the keep-out" + (f", centred at x = {centres} um" if straps else ""))
        if not straps:
            print(f"pin_view: FAIL, no {SUPPLY_LAYER} {use.lower()} strap crosses the keep-out for the monitor")
            failed = True

    # List the SRAMs
    for name, master, x, y, orient in design["macros"]:
        rows.append(["macro", name, master, "", "", "", orient, x / dbu, y / dbu, "", "", ""])
    rows.append(["die", "", "", "", "", "", "", die[0] / dbu, die[1] / dbu, die[2] / dbu, die[3] / dbu, ""])

    # Write the view
    with open(args.output, "w", newline="") as handle:
        handle.write(f"# Pin order, keep-out and corridor of mxe, written by scripts/pin_view.py "
                     f"from {args.def_file}\n")
        writer = csv.writer(handle)
        writer.writerow(["kind", "name", "cell", "edge", "order", "layer", "orient", "x_um", "y_um", "x2_um", "y2_um",
                         "tracks"])
        writer.writerows(rows)
    print(f"pin_view: wrote {args.output}, {len(signal_pins)} pins, {len(design['macros'])} SRAMs, "
          f"{len(corridors)} corridor, {len(survey.supply)} supply straps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
