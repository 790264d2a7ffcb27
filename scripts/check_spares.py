#!/usr/bin/env python3
# Spare cell check
import argparse
import csv
import os
import re
import statistics
import sys

REACH_UM = 12.0
REVISION_REACH_UM = 15.0
REVISION_BITS = 8
REVISION_LINE = re.compile(r"^\s*localparam\s+logic\s*\[7:0\]\s*REVISION\s*=\s*8'h([0-9a-fA-F]{1,2})\s*;")
PLAN_COLUMNS = ["group", "x_um", "y_um", "kind", "master", "count"]
USED_COLUMNS = ["spare", "group", "kind", "function"]
HOLDER_MASTER = "TIELOx1_ASAP7_75t_R"
REVISION_MASTERS = {"u_high": "TIEHIx1_ASAP7_75t_R", "u_low": "TIELOx1_ASAP7_75t_R"}
LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef"]

GATE_KINDS = ("inv1", "inv3", "buf2", "buf4", "nand2", "nor2", "ao21", "oa21", "ao22", "xor2", "xnor2")
TIE_KINDS = ("tie_high", "tie_low")
FLOP_CLOCKS = {"flop": "clk", "ring_flop": "ring_clk"}
FLOP_CHAINS = {"flop": range(0, 16), "ring_flop": range(16, 17)}
SCAN_ENABLE = "scan_en"

TIE = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx|HB\d)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_IN_PORT = re.compile(r"^scan_in\[(\d+)\]$")
NOT_STANDARD = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram)")

# Timing repair rebuffers scan enable and scan paths with inverter pairs, some of them CKINVDC cells
INVERTER = re.compile(r"^(INVx|CKINV)")
SCAN_ENABLE_CELL = re.compile(r"^(BUFx|INVx|CKINV)")

UNITS = [
    ("u_regfile/g_slice*", lambda parts: parts[0] == "u_regfile" and len(parts) > 1 and parts[1].startswith("g_slice")),
    ("g_lane", lambda parts: parts[0].split("[")[0] == "g_lane"),
    ("u_accum", lambda parts: parts[0] == "u_accum"),
    ("u_issue", lambda parts: parts[0] == "u_issue"),
    ("u_fill", lambda parts: parts[0] == "u_fill"),
    ("u_load", lambda parts: parts[0] == "u_load"),
    ("u_coef", lambda parts: parts[0] == "u_coef"),
    ("u_ring", lambda parts: parts[0] == "u_ring"),
    ("u_cdc_*", lambda parts: parts[0].startswith("u_cdc_")),
]

DEF_SECTIONS = ("VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
                "PROPERTYDEFINITIONS")
TRACE_LIMIT = 64


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, what):
        self.failures += 1
        print(f"check_spares: FAIL, {what}", flush=True)

    def note(self, what):
        print(f"check_spares: {what}", flush=True)

    def verdict(self, name, before, detail):
        if self.failures == before:
            print(f"check_spares: PASS, {name}: {detail}", flush=True)


class Tally(Report):
    def __init__(self):
        super().__init__()
        self.messages = []

    def fail(self, what):
        self.failures += 1
        self.messages.append(what)

    def note(self, what):
        pass


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# Inputs

def read_plan(path):
    if not os.path.isfile(path):
        raise InputError(f"the plan {path} does not exist")
    groups = {}
    cover = None
    header = False
    with open(path, newline="") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("#"):
                match = re.search(r"within (\d+(?:\.\d+)?) um", text)
                if match:
                    cover = float(match.group(1))
                continue
            fields = next(csv.reader([text]))
            if not header:
                if fields != PLAN_COLUMNS:
                    raise InputError(f"{path} line {number}: the header is '{text}', not '{','.join(PLAN_COLUMNS)}'")
                header = True
                continue
            if len(fields) != len(PLAN_COLUMNS):
                raise InputError(f"{path} line {number}: {len(fields)} fields, not {len(PLAN_COLUMNS)}: '{text}'")
            group, x, y, kind, master, count = fields
            try:
                centre = (float(x), float(y))
                count = int(count)
            except ValueError:
                raise InputError(f"{path} line {number}: a centre or count that is not a number: '{text}'")
            if not re.fullmatch(r"\w+", group) or count < 0:
                raise InputError(f"{path} line {number}: group '{group}' or count {count} is not usable")
            if kind not in GATE_KINDS + TIE_KINDS + tuple(FLOP_CLOCKS):
                raise InputError(f"{path} line {number}: kind '{kind}' is not a spare kind this check knows")
            entry = groups.setdefault(group, {"centre": centre, "kinds": {}})
            if entry["centre"] != centre:
                raise InputError(f"{path} line {number}: group {group} has a second centre {x}, {y}")
            if kind in entry["kinds"]:
                raise InputError(f"{path} line {number}: group {group} lists {kind} twice")
            entry["kinds"][kind] = (master, count)
    if not header:
        raise InputError(f"{path} has no header line")
    if not groups:
        raise InputError(f"{path} has no groups")
    return groups, cover


def read_keepout(path):
    if not os.path.isfile(path):
        raise InputError(f"the floorplan data {path} does not exist")
    with open(path) as handle:
        match = re.search(r"^\s*set ::mxe_keepout \{([^}]*)\}", handle.read(), re.M)
    if not match:
        raise InputError(f"{path} has no ::mxe_keepout")
    try:
        box = tuple(float(word) for word in match.group(1).split())
    except ValueError:
        raise InputError(f"{path}: ::mxe_keepout is not four numbers")
    if len(box) != 4 or box[0] >= box[2] or box[1] >= box[3]:
        raise InputError(f"{path}: ::mxe_keepout {match.group(1)} is not a box")
    return box


def read_revision(path):
    if not os.path.isfile(path):
        raise InputError(f"the ring RTL {path} does not exist")
    with open(path) as handle:
        lines = [line for line in handle if re.search(r"\blocalparam\b.*\bREVISION\s*=", line)]
    if not lines:
        raise InputError(f"{path} has no localparam REVISION")
    match = REVISION_LINE.match(lines[0])
    if len(lines) > 1 or not match:
        raise InputError(f"{path}: the REVISION line '{lines[0].strip()}' is not read as one 8-bit hex value")
    return int(match.group(1), 16)


def read_used(path, spares):
    # Read the spares that a metal change connects, collecting every bad row
    if not os.path.isfile(path):
        raise InputError(f"the used list {path} does not exist")
    used = {}
    problems = []
    header = False
    with open(path, newline="") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = [field.strip() for field in next(csv.reader([text]))]
            where = f"{path} line {number}"
            if not header:
                if fields != USED_COLUMNS:
                    raise InputError(f"{where}: the header is '{text}', not '{','.join(USED_COLUMNS)}'")
                header = True
                continue
            if len(fields) != len(USED_COLUMNS) or not all(fields):
                problems.append(f"{where}: not four filled fields ({','.join(USED_COLUMNS)}): '{text}'")
                continue
            name, group, kind, _ = fields
            if name not in spares:
                problems.append(f"{where}: {name} is not a spare of the plan")
                continue
            planned_group, planned_kind, _ = spares[name]
            if (group, kind) != (planned_group, planned_kind):
                problems.append(f"{where}: {name} is listed as {kind} of group {group}, the plan has it as "
                                f"{planned_kind} of group {planned_group}")
                continue
            if name in used:
                problems.append(f"{where}: {name} is listed a second time")
                continue
            used[name] = tuple(fields[1:])
    if not header:
        raise InputError(f"{path} has no header line")
    return used, problems


def read_lefs(folder):
    cells = {}
    for name in LEF_FILES:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            raise InputError(f"the LEF {path} does not exist")
        cell = pin = None
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    cell = words[1]
                    cells[cell] = {"size": None, "pins": {}}
                elif cell is None:
                    continue
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == cell:
                        cell = pin = None
                    elif words[1] == pin:
                        pin = None
                elif words[0] == "SIZE" and pin is None:
                    cells[cell]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[cell]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    cells[cell]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    cells[cell]["pins"][pin]["use"] = words[1]
    for name, cell in cells.items():
        if cell["size"] is None:
            raise InputError(f"LEF cell {name} has no SIZE")
        for pin, data in cell["pins"].items():
            if data["direction"] is None:
                raise InputError(f"LEF cell {name} pin {pin} has no DIRECTION")
    return cells


def unescape(name):
    return name.replace("\\", "")


def point(tokens, start):
    # '( x y )' at tokens[start]
    if tokens[start] != "(" or tokens[start + 3] != ")":
        raise InputError(f"'{' '.join(tokens[start:start + 4])}' is not a point")
    return int(tokens[start + 1]), int(tokens[start + 2])


class Layout:
    def __init__(self):
        self.dbu = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.pin_net = {}
        self.placement_blockages = []
        self.declared = {}
        self.read_counts = {"COMPONENTS": 0, "PINS": 0, "NETS": 0, "BLOCKAGES": 0}

    def component(self, tokens):
        if len(tokens) < 4 or tokens[0] != "-":
            raise InputError(f"component entry '{' '.join(tokens[:6])}' is not read")
        name, master = unescape(tokens[1]), tokens[2]
        status, x, y, orient = "UNPLACED", None, None, None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER", "FIRM") and tokens[index - 1] == "+":
                status = token
                x, y = point(tokens, index + 1)
                orient = tokens[index + 5]
        self.components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}

    def pin(self, tokens):
        if len(tokens) < 2 or tokens[0] != "-":
            raise InputError(f"pin entry '{' '.join(tokens[:6])}' is not read")
        name = unescape(tokens[1])
        entry = {"net": None, "direction": None}
        for index in range(len(tokens) - 2):
            if tokens[index] == "+" and tokens[index + 1] == "NET":
                entry["net"] = unescape(tokens[index + 2])
            elif tokens[index] == "+" and tokens[index + 1] == "DIRECTION":
                entry["direction"] = tokens[index + 2]
        if entry["direction"] is None:
            raise InputError(f"pin {name} has no DIRECTION")
        self.pins[name] = entry

    def net(self, tokens):
        if len(tokens) < 2 or tokens[0] != "-":
            raise InputError(f"net entry '{' '.join(tokens[:6])}' is not read")
        name = unescape(tokens[1])
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            try:
                close = tokens.index(")", index)
            except ValueError:
                raise InputError(f"net {name} has a connection without ')'")
            if close - index < 3:
                raise InputError(f"net {name} has a connection that is not read")
            owner, pin = unescape(tokens[index + 1]), unescape(tokens[index + 2])
            connections.append((owner, pin))
            if owner != "PIN":
                self.pin_net[(owner, pin)] = name
            index = close + 1
        self.nets[name] = connections

    def blockage(self, tokens):
        if len(tokens) < 2 or tokens[0] != "-":
            raise InputError(f"blockage entry '{' '.join(tokens[:6])}' is not read")
        if tokens[1] != "PLACEMENT":
            return
        if "POLYGON" in tokens:
            raise InputError("a placement blockage given as a polygon is not read")
        for index, token in enumerate(tokens):
            if token == "RECT":
                (x1, y1), (x2, y2) = point(tokens, index + 1), point(tokens, index + 5)
                self.placement_blockages.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"the DEF {path} does not exist")
    layout = Layout()
    readers = {"COMPONENTS": layout.component, "PINS": layout.pin, "NETS": layout.net, "BLOCKAGES": layout.blockage}
    section = None
    entry = []
    wiring = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):

            # Top-level statements and section heads
            if section is None:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] in DEF_SECTIONS:
                    section = words[0]
                    entry = []
                    wiring = False
                    if section in readers:
                        if section in layout.declared:
                            raise InputError(f"{path} line {number}: a second {section} section")
                        if len(words) < 3 or not words[1].isdigit():
                            raise InputError(f"{path} line {number}: the {section} head is not read")
                        layout.declared[section] = int(words[1])
                elif words[0] == "UNITS" and len(words) >= 4:
                    layout.dbu = int(words[3])
                continue

            # Wiring of a net, skipped up to its ';'
            if wiring:
                if ";" not in line:
                    continue
                wiring = False
                line = line.split(";", 1)[1]
                if not line.strip():
                    continue

            stripped = line.lstrip()
            if stripped.startswith("END ") or stripped.rstrip() == "END":
                if line.split()[:2] == ["END", section]:
                    if entry:
                        raise InputError(f"{path} line {number}: {section} ends inside an entry")
                    section = None
                continue
            reader = readers.get(section)
            if reader is None:
                continue

            for token in line.split():
                if token == ";":
                    reader(entry)
                    layout.read_counts[section] += 1
                    entry = []
                elif section == "NETS" and token == "+" and entry:
                    # Keep the net's connections and drop its routing
                    reader(entry)
                    layout.read_counts[section] += 1
                    entry = []
                    wiring = True
                    break
                else:
                    entry.append(token)
            if wiring and ";" in line.split("+", 1)[1]:
                wiring = False

    if section is not None:
        raise InputError(f"{path}: {section} has no END")
    if layout.dbu is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in layout.declared:
            raise InputError(f"{path} has no {name} section")
    for name, count in layout.declared.items():
        if layout.read_counts[name] != count:
            raise InputError(f"{path}: {name} declares {count} entries, {layout.read_counts[name]} were read")
    return layout


# Connectivity

class Netlist:
    def __init__(self, layout, cells):
        self.layout = layout
        self.cells = cells

    def direction(self, owner, pin):
        if owner == "PIN":
            port = self.layout.pins.get(pin)
            return port["direction"] if port else None
        component = self.layout.components.get(owner)
        if component is None:
            return None
        data = self.cells[component["master"]]["pins"].get(pin)
        return data["direction"] if data else None

    def master(self, owner):
        return self.layout.components[owner]["master"]

    def drivers(self, net):
        # Cell outputs and input ports
        found = []
        for owner, pin in self.layout.nets.get(net, []):
            direction = self.direction(owner, pin)
            if owner == "PIN" and direction in ("INPUT", "INOUT"):
                found.append((owner, pin))
            elif owner != "PIN" and direction in ("OUTPUT", "INOUT"):
                found.append((owner, pin))
        return found

    def loads(self, net):
        # Cell inputs and output ports
        found = []
        for owner, pin in self.layout.nets.get(net, []):
            direction = self.direction(owner, pin)
            if owner == "PIN" and direction in ("OUTPUT", "INOUT"):
                found.append((owner, pin))
            elif owner != "PIN" and direction in ("INPUT", "INOUT"):
                found.append((owner, pin))
        return found

    def signal_pins(self, owner, direction):
        master = self.cells[self.master(owner)]
        return sorted(pin for pin, data in master["pins"].items()
                      if data["direction"] == direction and data["use"] not in ("POWER", "GROUND"))

    def net_of(self, owner, pin):
        return self.layout.pin_net.get((owner, pin))

    def tie_driver(self, net):
        # The net's one driver if that is a tie cell, else the reason the pin is not held
        if net is None:
            return None, "open"
        drivers = self.drivers(net)
        if not drivers:
            return None, f"on net {net}, which has no driver"
        if len(drivers) > 1:
            return None, f"on net {net}, which has {len(drivers)} drivers ({describe_pins(drivers, self)})"
        owner, pin = drivers[0]
        if owner == "PIN":
            return None, f"on net {net}, driven by port {pin}, not a tie cell"
        if not TIE.match(self.master(owner)):
            return None, f"on net {net}, driven by {owner} ({self.master(owner)}), not a tie cell"
        return owner, None

    def open_output(self, owner, pin):
        # None if the output is open, else what it drives
        net = self.net_of(owner, pin)
        if net is None:
            return None
        others = [c for c in self.layout.nets[net] if c != (owner, pin)]
        if not others:
            return None
        return f"net {net} with {describe_pins(others, self)}"

    def single_input(self, owner):
        inputs = self.signal_pins(owner, "INPUT")
        return inputs[0] if len(inputs) == 1 else None

    def single_output(self, owner):
        outputs = self.signal_pins(owner, "OUTPUT")
        return outputs[0] if len(outputs) == 1 else None


def describe_pins(pins, netlist, limit=3):
    names = [f"port {pin}" if owner == "PIN" else f"{owner}/{pin}" for owner, pin in pins]
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def trace_back(netlist, net, passes, stop, stage):
    # Walk back through single-input cells that pass, until stop() accepts a driver or names a fault
    inversions = 0
    for _ in range(TRACE_LIMIT):
        if net is None:
            return None, inversions, "open"
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            return None, inversions, f"net {net} has {len(drivers)} drivers"
        owner, pin = drivers[0]
        verdict = stop(owner, pin)
        if verdict is True:
            return (owner, pin), inversions, None
        if verdict:
            return None, inversions, verdict
        master = netlist.master(owner)
        source = netlist.single_input(owner)
        if not passes(owner, master) or source is None:
            return None, inversions, f"{stage} reaches {owner} ({master}) on net {net}"
        if INVERTER.match(master):
            inversions += 1
        net = netlist.net_of(owner, source)
    return None, inversions, f"{stage} is deeper than {TRACE_LIMIT} cells"


def check_scan_enable(netlist, flop):
    def stop(owner, pin):
        if owner == "PIN":
            return True if pin == SCAN_ENABLE else f"SE reaches port {pin}, not {SCAN_ENABLE}"
        return None

    _, inversions, problem = trace_back(netlist, netlist.net_of(flop, "SE"),
                                        lambda owner, master: bool(SCAN_ENABLE_CELL.match(master)), stop, "SE")
    if problem:
        return f"SE is not on the scan-enable tree: {problem}"
    if inversions % 2:
        return f"SE reaches {SCAN_ENABLE} through an odd number of inverters ({inversions})"
    return None


def check_clock(netlist, flop, port):
    def stop(owner, pin):
        if owner == "PIN":
            return True if pin == port else f"CLK reaches port {pin}, not {port}"
        if CLOCK_GATE.match(netlist.master(owner)):
            return f"CLK passes the clock gate {owner} ({netlist.master(owner)})"
        return None

    _, _, problem = trace_back(netlist, netlist.net_of(flop, "CLK"),
                               lambda owner, master: bool(BUFFER.match(master) or INVERTER.match(master)), stop, "CLK")
    return f"CLK is not on the {port} tree: {problem}" if problem else None


def scan_buffer(netlist, owner):
    master = netlist.master(owner)
    return bool(BUFFER.match(master) or INVERTER.match(master) or owner.startswith("hold")) \
        and netlist.single_input(owner) is not None and netlist.single_output(owner) is not None


def check_scan_in(netlist, flop):
    def stop(owner, pin):
        if owner == "PIN":
            return True if pin.startswith("scan_in") else f"SI reaches port {pin}, not a scan_in port"
        if SCAN_FLOP.match(netlist.master(owner)) and pin == "QN":
            return True if owner != flop else "SI is driven by the flop's own QN"
        return None

    end, _, problem = trace_back(netlist, netlist.net_of(flop, "SI"),
                                 lambda owner, master: scan_buffer(netlist, owner), stop, "SI")
    if problem:
        return f"SI is not driven from a scan chain: {problem}", None
    owner, pin = end
    return None, (f"port {pin}" if owner == "PIN" else owner)


def check_scan_out(netlist, flop, used=False):
    # Every load of QN, through scan buffers, is an SI pin or a scan_out port. A used flop may also drive
    # functional loads, which are returned.
    start = netlist.net_of(flop, "QN")
    if start is None:
        return "QN is open, so the flop is in no scan chain", [], []
    ends = []
    functional = []
    nets = [start]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = netlist.loads(net)
        if not loads:
            return f"QN reaches net {net}, which has no load, so the flop ends no scan path", [], []
        for owner, pin in loads:
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    ends.append(f"port {pin}")
                elif used:
                    functional.append((owner, pin))
                else:
                    return f"QN reaches port {pin}, not a scan_out port", [], []
            elif SCAN_FLOP.match(netlist.master(owner)) and pin == "SI":
                ends.append(owner)
            elif scan_buffer(netlist, owner):
                output = netlist.net_of(owner, netlist.single_output(owner))
                if output is None:
                    return f"QN reaches {owner} ({netlist.master(owner)}), whose output is open", [], []
                nets.append(output)
            elif used:
                functional.append((owner, pin))
            else:
                return f"QN drives a functional load, {owner}/{pin} ({netlist.master(owner)}), on net {net}", [], []
        if len(seen) > TRACE_LIMIT:
            return f"QN fans out through more than {TRACE_LIMIT} scan buffers", [], []
    if used and not ends:
        return "QN no longer reaches a scan flop or a scan_out port, so the flop has left its chain", [], []
    return None, ends, functional


# Checks

def planned_spares(groups):
    spares = {}
    for group, data in groups.items():
        for kind, (master, count) in data["kinds"].items():
            for index in range(count):
                spares[f"spare_{group}_{kind}_{index}"] = (group, kind, master)
    return spares


def check_count(report, layout, netlist, groups, spares):
    before = report.failures
    holders = {f"spare_{group}_hold": group for group in groups}
    present = {name for name in layout.components if name.startswith("spare_")}

    # Count each group and kind
    for group, data in groups.items():
        planned = sum(count for _, count in data["kinds"].values())
        found = [name for name, (owner, _, _) in spares.items() if owner == group and name in present]
        if planned and not found:
            report.fail(f"count: group {group} has none of its {planned} spare cells")
            continue
        for kind, (master, count) in data["kinds"].items():
            missing = [f"spare_{group}_{kind}_{index}" for index in range(count)
                       if f"spare_{group}_{kind}_{index}" not in present]
            if missing:
                report.fail(f"count: group {group} has {count - len(missing)} of {count} {kind} ({master}), "
                            f"missing {', '.join(missing)}")

    # Names and masters
    resized = []
    for name in sorted(present):
        master = layout.components[name]["master"]
        if name in holders:
            if master != HOLDER_MASTER:
                report.fail(f"count: holder {name} is {master}, not {HOLDER_MASTER}")
            continue
        if name not in spares:
            report.fail(f"count: {name} ({master}) is not in the plan")
            continue
        group, kind, planned = spares[name]
        if master == planned:
            continue
        if kind in FLOP_CLOCKS and SCAN_FLOP.match(master) and SCAN_FLOP.match(planned) \
                and set(netlist.cells[master]["pins"]) == set(netlist.cells[planned]["pins"]):
            resized.append(f"{name} ({master})")
        else:
            report.fail(f"count: {name} is {master}, not the planned {planned}")
    for name, group in sorted(holders.items()):
        if name not in present:
            report.fail(f"count: group {group} has no holder {name}")
    if resized:
        report.note(f"count: {len(resized)} spare flops resized: {', '.join(resized)}")

    found = sum(name in present for name in spares)
    report.verdict("count", before, f"{found} spare cells in {len(groups)} groups and {len(holders)} holders, "
                                    "as the plan lists them")


def check_place(report, layout, netlist, groups, spares, keepout):
    before = report.failures
    dbu = layout.dbu

    # Keep-out from the floorplan data, and the DEF's own placement blockages
    keepout_dbu = tuple(round(value * dbu) for value in keepout)
    boxes = [keepout_dbu] + [box for box in layout.placement_blockages if box != keepout_dbu]
    if keepout_dbu not in layout.placement_blockages:
        report.fail(f"place: the DEF has no placement blockage at the keep-out ({', '.join(um(v) for v in keepout)}) um")

    placed = {f"spare_{group}_hold": group for group in groups}
    placed.update({name: group for name, (group, _, _) in spares.items()})
    checked = 0
    farthest = 0.0
    for name, group in sorted(placed.items()):
        component = layout.components.get(name)
        if component is None:
            continue
        if component["status"] != "FIXED":
            report.fail(f"place: {name} is {component['status']}, not FIXED")
        if component["x"] is None:
            continue
        checked += 1
        x, y = component["x"] / dbu, component["y"] / dbu
        cx, cy = groups[group]["centre"]
        distance = abs(x - cx) + abs(y - cy)
        farthest = max(farthest, distance)
        if distance > REACH_UM + 0.5 / dbu:
            report.fail(f"place: {name} at ({um(x)}, {um(y)}) is {distance:.2f} um from group {group}'s centre "
                        f"({um(cx)}, {um(cy)}), beyond {REACH_UM:g} um")
        width, height = netlist.cells[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))
        for blocked in boxes:
            if box[0] < blocked[2] and box[2] > blocked[0] and box[1] < blocked[3] and box[3] > blocked[1]:
                report.fail(f"place: {name} at ({um(x)}, {um(y)}) overlaps the keep-out "
                            f"({', '.join(um(v / dbu) for v in blocked)})")
                break
    report.verdict("place", before, f"{checked} spare cells and holders FIXED, at most {farthest:.2f} um from their "
                                    f"group's centre (reach {REACH_UM:g} um), none in the keep-out")


def check_connect(report, netlist, groups, spares, used=None):
    before = report.failures
    layout = netlist.layout
    other_ties = []
    faulted = set()
    chain_starts = chain_ends = flops = 0

    # Holders on their groups' low nets
    for group in groups:
        name = f"spare_{group}_hold"
        if name not in layout.components:
            continue
        net = netlist.net_of(name, "L")
        if net != f"spare_{group}_low":
            report.fail(f"connect: {name} drives {'no net' if net is None else 'net ' + net}, not spare_{group}_low")

    for name, (group, kind, _) in sorted(spares.items()):
        if name not in layout.components:
            continue
        listed = used is not None and name in used
        spare_before = report.failures

        # Check open outputs and held inputs, except on used spares
        problems = []
        if not listed and kind in GATE_KINDS + TIE_KINDS:
            for pin in netlist.signal_pins(name, "OUTPUT"):
                driven = netlist.open_output(name, pin)
                if driven:
                    problems.append((pin, f"output {pin} is not open, it drives {driven}"))
        if not listed and kind not in TIE_KINDS:
            for pin in held_inputs(netlist, name, kind):
                tie, problem = netlist.tie_driver(netlist.net_of(name, pin))
                if problem:
                    problems.append((pin, f"input {pin} is {problem}" if problem == "open" else
                                          f"input {pin} is not held, it is {problem}"))
                elif tie != f"spare_{group}_hold":
                    other_ties.append(f"{name}/{pin} by {tie}")
        if used is None:
            for _, problem in problems:
                report.fail(f"connect: {name} {problem}")
        elif problems:
            report.fail(f"connect: {name} is not in the used list but is not held and open at "
                        f"{', '.join(pin for pin, _ in problems)}")
            for _, problem in problems:
                report.note(f"connect:   {name} {problem}")

        # Flops on their clock, scan enable and chain
        if kind in FLOP_CLOCKS:
            flops += 1
            problem = check_clock(netlist, name, FLOP_CLOCKS[kind])
            if problem:
                report.fail(f"connect: {name} {problem}")
            problem = check_scan_enable(netlist, name)
            if problem:
                report.fail(f"connect: {name} {problem}")
            problem, source = check_scan_in(netlist, name)
            if problem:
                report.fail(f"connect: {name} {problem}")
            elif source.startswith("port "):
                chain_starts += 1
            problem, ends, _ = check_scan_out(netlist, name, used=listed)
            if problem:
                report.fail(f"connect: {name} {problem}")
            elif any(end.startswith("port ") for end in ends):
                chain_ends += 1
        if report.failures > spare_before:
            faulted.add(name)

    if other_ties:
        shown = ", ".join(other_ties[:5]) + (f" and {len(other_ties) - 5} more" if len(other_ties) > 5 else "")
        report.note(f"connect: {len(other_ties)} spare inputs held by a tie cell other than their group's holder: {shown}")
    which = "every spare gate and tie cell" if used is None else "every unused spare gate and tie cell"
    report.verdict("connect", before, f"inputs held and outputs open on {which}, {flops} spare "
                                      f"flops on their clock, scan enable and chain ({chain_starts} fed from a "
                                      f"scan_in port, {chain_ends} feeding a scan_out port)")
    return faulted


def held_inputs(netlist, name, kind):
    # Inputs that the plan ties to the group's holder
    if kind in TIE_KINDS:
        return []
    return netlist.signal_pins(name, "INPUT") if kind in GATE_KINDS else ["D"]


def next_scan_flops(netlist, net):
    # Scan flop SI pins and scan_out ports that a net reaches through scan buffers
    flops, ports = [], []
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for owner, pin in netlist.loads(net):
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    ports.append(pin)
            elif SCAN_FLOP.match(netlist.master(owner)):
                if pin == "SI":
                    flops.append(owner)
            elif scan_buffer(netlist, owner):
                nets.append(netlist.net_of(owner, netlist.single_output(owner)))
    return flops, ports


def walk_chains(report, netlist):
    # Flop to chain and position, walking forward from each scan_in port
    layout = netlist.layout
    places = {}
    starts = sorted((int(match.group(1)), name) for name in layout.pins
                    if (match := SCAN_IN_PORT.match(name)))
    if not starts:
        report.fail("chain: the DEF has no scan_in port")
    for chain, port in starts:
        net = layout.pins[port]["net"]
        position = 0
        while True:
            flops, ports = next_scan_flops(netlist, net)
            last = port if position == 0 else f"position {position - 1}"
            if len(flops) > 1:
                branches = describe_pins([(flop, "SI") for flop in flops], netlist)
                report.fail(f"chain: chain {chain} branches after {last} to {branches}")
                break
            if not flops:
                if not ports:
                    report.fail(f"chain: chain {chain} stops at net {net} after {position} flops, "
                                "short of a scan_out port")
                break
            flop = flops[0]
            if flop in places:
                report.fail(f"chain: chain {chain} reaches {flop} at position {position}, "
                            f"already at position {places[flop][1]} of chain {places[flop][0]}")
                break
            places[flop] = (chain, position)
            position += 1
            net = netlist.net_of(flop, "QN")
    return places, len(starts)


def check_chains(report, netlist, spares):
    before = report.failures
    places, count = walk_chains(report, netlist)
    kept = {kind: [] for kind in FLOP_CHAINS}
    for name, (_, kind, _) in sorted(spares.items()):
        if kind not in FLOP_CHAINS or name not in netlist.layout.components:
            continue
        allowed = FLOP_CHAINS[kind]
        wanted = f"chain {allowed[0]}" if len(allowed) == 1 else f"chains {allowed[0]} to {allowed[-1]}"
        if name not in places:
            report.fail(f"chain: {name} is in no chain from a scan_in port, it belongs in {wanted}")
            continue
        chain, position = places[name]
        if chain not in allowed:
            report.fail(f"chain: {name} ({kind}) is at position {position} of chain {chain}, not in {wanted}")
        else:
            kept[kind].append(places[name])
    shown = []
    for kind, found in kept.items():
        if found:
            chains = sorted({chain for chain, _ in found})
            positions = sorted(position for _, position in found)
            where = f"chain {chains[0]}" if len(chains) == 1 else f"chains {', '.join(str(c) for c in chains)}"
            shown.append(f"{len(found)} {kind} in {where} (positions {positions[0]} to {positions[-1]})")
    report.verdict("chain", before, f"{len(places)} flops traced in {count} chains from their scan_in ports, "
                                    f"spare flops in their clock's chains: {', '.join(shown) or 'none'}")
    return places


def held_cells(layout):
    return {name for name, component in layout.components.items()
            if name.startswith("spare_") or (name.startswith("u_ring.u_revision.") and TIE.match(component["master"]))}


def cell_pins(layout, names):
    pins = {name: {} for name in names}
    for (owner, pin), net in layout.pin_net.items():
        if owner in pins:
            pins[owner][pin] = net
    return pins


def check_reference(report, netlist, reference, path, used=None, faulted=(), places=None):
    before = report.failures
    layout = netlist.layout
    dbu = layout.dbu
    names = held_cells(layout) | held_cells(reference)
    pins, reference_pins = cell_pins(layout, names), cell_pins(reference, names)
    reference_places = None
    if used is not None:
        reference_places = reference_chains(report, Netlist(reference, netlist.cells), path)

    def place(component, scale):
        if component["x"] is None:
            return "none"
        return f"({um(component['x'] / scale)}, {um(component['y'] / scale)})"

    for name in sorted(names):
        now, then = layout.components.get(name), reference.components.get(name)
        if then is None:
            report.fail(f"reference: {name} ({now['master']}) is not in the reference DEF")
            continue
        if now is None:
            report.fail(f"reference: {name} ({then['master']}) of the reference DEF is missing")
            continue

        # Master, place, orientation and status
        changes = []
        if now["master"] != then["master"]:
            changes.append(f"master {then['master']} to {now['master']}")
        if place(now, dbu) != place(then, reference.dbu):
            changes.append(f"location {place(then, reference.dbu)} to {place(now, dbu)} um")
        if now["orient"] != then["orient"]:
            changes.append(f"orientation {then['orient']} to {now['orient']}")
        if now["status"] != then["status"]:
            changes.append(f"status {then['status']} to {now['status']}")

        # Compare the nets on each pin, leaving a used spare's held inputs and outputs, and the pins of a
        # spare that the connect step failed under --used, which were reported there
        joined = set()
        if used is not None and name in used:
            _, kind, _ = used[name]
            joined = set(held_inputs(netlist, name, kind)) | set(netlist.signal_pins(name, "OUTPUT"))
        compared = sorted(set(pins[name]) | set(reference_pins[name]))
        if used is not None and name in faulted:
            compared = []
        for pin in compared:
            old, new = reference_pins[name].get(pin), pins[name].get(pin)
            if old != new and pin not in joined:
                changes.append(f"pin {pin} from {'no net' if old is None else 'net ' + old} "
                               f"to {'no net' if new is None else 'net ' + new}")

        # Compare a used flop's chain and position
        if reference_places is not None and name in used and used[name][1] in FLOP_CLOCKS:
            old, new = reference_places.get(name), (places or {}).get(name)
            if old != new:
                changes.append(f"scan place {chain_place(old)} to {chain_place(new)}")
        if changes:
            report.fail(f"reference: {name} differs from the reference DEF in {', '.join(changes)}")
    if used is not None:
        skipped = f", and of the {len(faulted)} that failed the connect step" if faulted else ""
        detail = (f"{len(names)} spare cells, holders and revision tie cells with the master, place, status and "
                  f"pin nets that {path} gives them, apart from the joined pins of {len(used)} used spares{skipped}")
    else:
        detail = (f"{len(names)} spare cells, holders and revision tie cells with the master, "
                  f"place, status and pin nets that {path} gives them")
    report.verdict("reference", before, detail)


def chain_place(place):
    return "none" if place is None else f"chain {place[0]} position {place[1]}"


def reference_chains(report, netlist, path):
    # Trace the reference's chains without reporting each fault in them as the layout's
    unknown = sorted({c["master"] for c in netlist.layout.components.values() if c["master"] not in netlist.cells})
    if unknown:
        report.fail(f"reference: {path} uses masters that the LEFs lack, so its chains can't be traced: "
                    f"{', '.join(unknown[:8])}")
        return {}
    tally = Tally()
    places, _ = walk_chains(tally, netlist)
    if tally.failures:
        report.fail(f"reference: the scan chains of {path} are not traced ({tally.messages[0]})")
    return places


def check_used(report, netlist, groups, used, path):
    before = report.failures
    layout = netlist.layout
    dbu = layout.dbu
    holders = {f"spare_{group}_hold" for group in groups}
    rows = []
    for name, (group, kind, _) in sorted(used.items()):
        if name not in layout.components:
            continue

        # Require each held input on a driven net other than a holder's
        problems = []
        joined = []
        for pin in held_inputs(netlist, name, kind):
            net = netlist.net_of(name, pin)
            drivers = netlist.drivers(net) if net else []
            held = [owner for owner, _ in drivers if owner in holders]
            if net is None:
                problems.append(f"input {pin} is open")
            elif net == f"spare_{group}_low" or held:
                problems.append(f"input {pin} is still held on net {net}")
            elif not drivers:
                problems.append(f"input {pin} is on net {net}, which has no driver")
            else:
                joined.append(pin)

        # Require a load on each output, on a flop besides its chain
        if kind in FLOP_CLOCKS:
            _, _, functional = check_scan_out(netlist, name, used=True)
            if functional:
                joined.append("QN")
            else:
                problems.append("QN drives nothing besides its chain")
        else:
            for pin in netlist.signal_pins(name, "OUTPUT"):
                net = netlist.net_of(name, pin)
                loads = [load for load in netlist.loads(net) if load != (name, pin)] if net else []
                if loads:
                    joined.append(pin)
                else:
                    problems.append(f"output {pin} drives nothing")
        if problems:
            report.fail(f"used: {name} is in the used list but {' and '.join(problems)}")

        component = layout.components[name]
        distance = None
        if component["x"] is not None:
            cx, cy = groups[group]["centre"]
            distance = abs(component["x"] / dbu - cx) + abs(component["y"] / dbu - cy)
        rows.append((name, group, kind, distance, joined))

    # Print the used spares
    report.note(f"used: spares of {path}, distance from the group's centre in um")
    report.note(f"used:   {'spare':<24} {'group':<6} {'kind':<10} {'distance':>8}  pins joined")
    for name, group, kind, distance, joined in rows:
        shown = "-" if distance is None else f"{distance:.2f}"
        report.note(f"used:   {name:<24} {group:<6} {kind:<10} {shown:>8}  {' '.join(joined) or 'none'}")
    pins = sum(len(joined) for *_, joined in rows)
    report.verdict("used", before, f"{len(rows)} spares of {path} joined at {pins} pins, with no held input "
                                   "and every output driving a load")


def check_revision(report, netlist, groups, expected):
    before = report.failures
    layout = netlist.layout
    dbu = layout.dbu
    if "ring" not in groups:
        report.fail("revision: the plan has no ring group to hold the revision tie cells to")
        return
    cx, cy = groups["ring"]["centre"]
    bits = []
    for bit in range(REVISION_BITS):
        names = {half: f"u_ring.u_revision.g_bit[{bit}].{half}" for half in REVISION_MASTERS}
        missing = [name for name in names.values() if name not in layout.components]
        if missing:
            report.fail(f"revision: bit {bit} has no {' and no '.join(missing)}")
            bits.append(None)
            continue

        # Masters and places
        cells = {half: layout.components[name] for half, name in names.items()}
        for half, cell in cells.items():
            if cell["master"] != REVISION_MASTERS[half]:
                report.fail(f"revision: {names[half]} is {cell['master']}, not {REVISION_MASTERS[half]}")
        if any(cell["x"] is None for cell in cells.values()):
            report.fail(f"revision: bit {bit} has an unplaced tie cell")
        else:
            high, low = cells["u_high"], cells["u_low"]
            high_right = high["x"] + round(netlist.cells[high["master"]]["size"][0] * dbu)
            low_right = low["x"] + round(netlist.cells[low["master"]]["size"][0] * dbu)
            if high["y"] != low["y"]:
                report.fail(f"revision: bit {bit}'s tie cells are in different rows "
                            f"(y {um(high['y'] / dbu)} and {um(low['y'] / dbu)})")
            elif high_right != low["x"] and low_right != high["x"]:
                report.fail(f"revision: bit {bit}'s tie cells do not abut "
                            f"(x {um(high['x'] / dbu)} and {um(low['x'] / dbu)})")
            for half, cell in cells.items():
                distance = abs(cell["x"] / dbu - cx) + abs(cell["y"] / dbu - cy)
                if distance > REVISION_REACH_UM + 0.5 / dbu:
                    report.fail(f"revision: {names[half]} is {distance:.2f} um from the ring group's centre, "
                                f"beyond {REVISION_REACH_UM:g} um")

        # Value from which half drives loads
        driving = {}
        for half, name in names.items():
            pin = netlist.single_output(name)
            driven = netlist.open_output(name, pin) if pin else None
            net = netlist.net_of(name, pin) if pin else None
            driving[half] = bool(driven) and bool(net and netlist.loads(net))
        if driving["u_high"] == driving["u_low"]:
            report.fail(f"revision: bit {bit} has {'both' if driving['u_high'] else 'neither'} of its tie cells "
                        "driving a load")
            bits.append(None)
        else:
            bits.append(1 if driving["u_high"] else 0)

    read = " ".join("?" if value is None else str(value) for value in reversed(bits))
    if None in bits:
        report.note(f"revision: bits 7 to 0 read {read}, no value")
        return
    value = sum(value << bit for bit, value in enumerate(bits))
    report.note(f"revision: bits 7 to 0 read {read}, value 0x{value:02x}")
    if value != expected:
        report.fail(f"revision: the tie cells read 0x{value:02x}, not the RTL's 0x{expected:02x}")
    report.verdict("revision", before, f"16 tie cells in abutting pairs within {REVISION_REACH_UM:g} um of the ring "
                                       f"group's centre, reading 0x{expected:02x}")


def summarize(report, layout, groups, spares, cover):
    dbu = layout.dbu
    standard = [name for name, component in layout.components.items() if not NOT_STANDARD.match(component["master"])]
    kinds = {}
    for name, (group, kind, _) in spares.items():
        component = layout.components.get(name)
        if component:
            entry = kinds.setdefault(kind, [0, set()])
            entry[0] += 1
            entry[1].add(component["master"])
    holders = sum(f"spare_{group}_hold" in layout.components for group in groups)
    report.note("summary: spares by kind")
    for kind in GATE_KINDS + TIE_KINDS + tuple(FLOP_CLOCKS):
        if kind in kinds:
            count, masters = kinds[kind]
            report.note(f"summary:   {kind:<10} {count:5d}  {' '.join(sorted(masters))}")
    report.note(f"summary:   {'hold':<10} {holders:5d}  {HOLDER_MASTER}")
    total = sum(count for count, _ in kinds.values())
    share = 100.0 * (total + holders) / len(standard) if standard else 0.0
    report.note(f"summary: {total} spare cells and {holders} holders, {share:.2f}% of the layout's "
                f"{len(standard)} standard cells")

    # Distance from each unit's cells to the nearest group centre
    centres = [data["centre"] for data in groups.values()]
    report.note("summary: distance from each unit's cells (lower-left corner) to the nearest group centre, um")
    report.note(f"summary:   {'unit':<20} {'cells':>6} {'median':>7} {'largest':>8}")
    distances = {unit: [] for unit, _ in UNITS}
    for name in standard:
        component = layout.components[name]
        if component["x"] is None:
            continue
        parts = name.split(".")
        for unit, member in UNITS:
            if member(parts):
                x, y = component["x"] / dbu, component["y"] / dbu
                distances[unit].append(min(abs(x - cx) + abs(y - cy) for cx, cy in centres))
                break
    for unit, _ in UNITS:
        values = distances[unit]
        if values:
            report.note(f"summary:   {unit:<20} {len(values):6d} {statistics.median(values):7.2f} {max(values):8.2f}")
        else:
            report.note(f"summary:   {unit:<20} {0:6d} {'-':>7} {'-':>8}")
    if cover is not None:
        beyond = [unit for unit, _ in UNITS if distances[unit] and max(distances[unit]) > cover]
        if beyond:
            report.note(f"summary: note, {', '.join(beyond)} have cells beyond the plan's {cover:g} um cover")


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a layout against the spare cell plan")
    parser.add_argument("--plan", required=True, help="spare cell plan (flow/spares.csv)")
    parser.add_argument("--floorplan", required=True, help="floorplan data with ::mxe_keepout")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's cell and SRAM LEFs")
    parser.add_argument("--rtl-ring", default=os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                                            "rtl", "mxe_ring.sv"),
                        help="ring RTL with localparam REVISION (rtl/mxe_ring.sv)")
    parser.add_argument("--reference", metavar="DEF", help="earlier layout whose spare and revision cells must be kept")
    parser.add_argument("--used", metavar="CSV", help="spares that a metal change connects (flow/metal_rev1.csv)")
    parser.add_argument("def_file", metavar="DEF")
    args = parser.parse_args()
    report = Report()

    # Read the plan, floorplan data, LEFs and DEF
    try:
        groups, cover = read_plan(args.plan)
        spares = planned_spares(groups)
        report.note(f"plan {args.plan}: {len(groups)} groups, {len(spares)} spare cells")
        used = None
        if args.used:
            used, problems = read_used(args.used, spares)
            for problem in problems:
                report.fail(problem)
            if problems:
                return 1
            report.note(f"used list {args.used}: {len(used)} spares")
        keepout = read_keepout(args.floorplan)
        revision = read_revision(args.rtl_ring)
        report.note(f"{args.rtl_ring}: REVISION 0x{revision:02x}")
        cells = read_lefs(args.lef_dir)
        unknown = sorted({master for _, (_, _, master) in spares.items() if master not in cells})
        if unknown:
            raise InputError(f"the plan names masters that the LEFs lack: {', '.join(unknown)}")
        report.note(f"reading {args.def_file}")
        layout = read_def(args.def_file)
        reference = None
        if args.reference:
            report.note(f"reading the reference {args.reference}")
            reference = read_def(args.reference)
    except InputError as error:
        report.fail(str(error))
        return 1
    except (OSError, UnicodeDecodeError) as error:
        report.fail(f"an input is not read ({error})")
        return 1
    except (ValueError, IndexError) as error:
        report.fail(f"a DEF statement is not read ({error})")
        return 1
    report.note(f"{args.def_file}: {len(layout.components)} components, {len(layout.pins)} pins, "
                f"{len(layout.nets)} nets")
    unknown = sorted({c["master"] for c in layout.components.values() if c["master"] not in cells})
    if unknown:
        report.fail(f"the DEF uses masters that the LEFs lack, so their pins can't be read: {', '.join(unknown[:8])}")
        return 1
    netlist = Netlist(layout, cells)

    check_count(report, layout, netlist, groups, spares)
    check_place(report, layout, netlist, groups, spares, keepout)
    faulted = check_connect(report, netlist, groups, spares, used)
    places = check_chains(report, netlist, spares)
    if used is not None:
        check_used(report, netlist, groups, used, args.used)
    if reference:
        check_reference(report, netlist, reference, args.reference, used, faulted, places)
    check_revision(report, netlist, groups, revision)
    summarize(report, layout, groups, spares, cover)

    if report.failures:
        print(f"check_spares: {report.failures} faults in {args.def_file}")
        return 1
    kept = args.plan if used is None else f"{args.plan} with the spares of {args.used} in use"
    print(f"check_spares: PASS, the spare cells and revision tie cells of {args.def_file} keep to {kept}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
