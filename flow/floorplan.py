#!/usr/bin/env python3
# Matrix engine floorplan
import argparse
import glob
import math
import os
import re
import sys

UTILIZATION = 0.46
ASPECT = 1.5
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Margin and rows in steps of 2.16 um keep both core edges on the row and M4 track grids
CORE_MARGIN = 2.16
ROW_STEP = 8

# Macro rows and channels
PIN_CHANNEL = 10.0
PAIR_GAP = 2.16
COEF_CHANNEL = 18.0
MACRO_HALO = 2.0
COEF_STACK_MIN_HEIGHT = 172.0

# Keep-out for the process and thermal monitor
KEEPOUT_SIZE = 15.0

# Corridor from the keep-out to the north edge on M5, for the monitor's signals. It lies
# between two pairs of the grid's M5 straps (flow/pdn.tcl: VSS centred at the core's west
# edge + 0.3 + k * 5.4 um, VDD 0.192 um east of it, 0.12 um wide), in the first gap east of
# the keep-out's west edge, and keeps a clearance from both pairs.
CORRIDOR_LAYER = "M5"
STRAP_OFFSET, STRAP_PITCH, STRAP_WIDTH, STRAP_PAIR_STEP = 0.3, 5.4, 0.12, 0.192
CORRIDOR_CLEARANCE = 0.288

# Pin tracks (asap7 make_tracks)
M4_Y_OFFSET, M4_PITCH = 0.012, 0.048
M5_X_OFFSET, M5_PITCH = 0.012, 0.048

# Flops that the layout turns into scan flops
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# Hold buffers that a pin channel must hold
HOLD_BUFFERS_PER_INPUT = 3
HOLD_BUFFER = "BUFx2"


def snap(value, pitch, offset=0.0, mode="nearest"):
    steps = (value - offset) / pitch
    if mode == "down":
        steps = math.floor(steps + 1e-6)
    elif mode == "up":
        steps = math.ceil(steps - 1e-6)
    else:
        steps = round(steps)
    return round(offset + steps * pitch, 4)


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "pins": {}, "class": ""}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and masters[name]["class"] == "":
                    masters[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = None
                elif name and pin and words[0] == "RECT" and masters[name]["pins"][pin] is None:
                    masters[name]["pins"][pin] = tuple(float(w) for w in words[1:5])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_netlist(path, masters):
    instances = []
    ports = []
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)", text)
    if not module:
        sys.exit(f"floorplan: no module in {path}")

    # Port declarations in the header (ANSI) or on their own lines
    header = text[module.end():text.index(";", module.end())]
    declarations = header + "\n" + "\n".join(re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", text, re.M))
    pattern = r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[(\d+)\s*:\s*(\d+)\]\s*)?([^;()]*?)(?=[;)]|\b(?:input|output|inout)\b|$)"
    for match in re.finditer(pattern, declarations):
        direction, high, low, names = match.groups()
        for name in re.split(r"[,\s]+", names.strip()):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                continue
            if high is None:
                ports.append((name, direction, [name]))
            else:
                low, high = sorted((int(high), int(low)))
                ports.append((name, direction, [f"{name}[{i}]" for i in range(low, high + 1)]))

    # Cell instances
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        master, name = match.groups()
        if master in masters:
            instances.append((master, name.lstrip("\\")))
    return module.group(1), ports, instances


def cell_area(instances, masters):
    standard = 0.0
    macros = []
    flops = 0
    for master, name in instances:
        width, height = masters[master]["size"]
        if masters[master]["class"] == "BLOCK":
            macros.append((master, name))
            continue
        base, _, vt = master.partition("_ASAP7_")
        twin = SCAN_TWIN.get(base)
        if twin:
            flops += 1
            width, height = masters[f"{twin}_ASAP7_{vt}"]["size"]
        standard += width * height
    return standard, macros, flops


def outline(total_area):
    # Core of the given area whose die is 3:2, with the core margin
    core_area = total_area / UTILIZATION
    height = (-CORE_MARGIN + math.sqrt(CORE_MARGIN ** 2 + 6 * core_area)) / 3
    rows = round(height / ROW_HEIGHT / ROW_STEP) * ROW_STEP
    core_height = rows * ROW_HEIGHT
    die_height = core_height + 2 * CORE_MARGIN
    die_width = snap(ASPECT * die_height, SITE_WIDTH, mode="nearest")
    core_width = snap(die_width - 2 * CORE_MARGIN, SITE_WIDTH, mode="down")
    die_width = round(core_width + 2 * CORE_MARGIN, 4)
    core = (CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + core_width, 4), round(CORE_MARGIN + core_height, 4))
    die = (0.0, 0.0, die_width, round(die_height, 4))
    return die, core


def on_track_y(target, master, orient, masters, mode):
    # Moves a macro so that its M4 pins sit on the M4 tracks
    height = masters[master]["size"][1]
    rect = masters[master]["pins"]["rd_out[0]"]
    offset = (rect[1] + rect[3]) / 2
    if orient in ("MX", "R180"):
        offset = height - offset
    return round(snap(target + offset, M4_PITCH, M4_Y_OFFSET, mode) - offset, 4)


def place_macros(die, core, masters):
    ref_w, ref_h = masters["fakeram_256x64"]["size"]
    coef_w, coef_h = masters["fakeram_256x128"]["size"]
    slots = {}

    # Reference windows: window 0 north, window 1 south, bank b of both above each other
    pair_pitch = 2 * ref_w + PIN_CHANNEL + PAIR_GAP
    for window in range(2):
        for bank in range(8):
            pair, side = divmod(bank, 2)
            x = core[0] + pair * pair_pitch + side * (ref_w + PIN_CHANNEL)
            # Pins are on the cell's west edge: the west macro of a pair is mirrored
            if window == 0:
                orient = "R180" if side == 0 else "MX"
                y = on_track_y(core[3] - ref_h, "fakeram_256x64", orient, masters, "down")
            else:
                orient = "MY" if side == 0 else "R0"
                y = on_track_y(core[1], "fakeram_256x64", orient, masters, "up")
            slots[("ref", window, bank)] = (round(x, 4), y, orient)
    window_east = core[0] + 4 * pair_pitch - PAIR_GAP

    core_height = core[3] - core[1]
    stacked = core_height >= COEF_STACK_MIN_HEIGHT
    if stacked:
        # Stack near the east edge, pins east into the drain channel
        x = die[2] - COEF_CHANNEL - coef_w
        top = on_track_y(core[3] - coef_h, "fakeram_256x128", "R180", masters, "down")
        bottom = on_track_y(core[1], "fakeram_256x128", "MY", masters, "up")
        slots[("coef", 0)] = (round(x, 4), top, "R180")
        slots[("coef", 1)] = (round(x, 4), bottom, "MY")
        coef_west = x
    else:
        # Facing pair at the east end of the middle band
        y = (core[1] + core[3] - coef_h) / 2
        y = on_track_y(y, "fakeram_256x128", "R0", masters, "nearest")
        east_x = core[2] - coef_w
        west_x = east_x - PIN_CHANNEL - coef_w
        slots[("coef", 0)] = (round(west_x, 4), y, "MY")
        slots[("coef", 1)] = (round(east_x, 4), y, "R0")
        coef_west = west_x
    return slots, stacked, window_east, coef_west


def keepout(die):
    center_x = die[2] / 3
    center_y = die[3] / 2
    x1 = snap(center_x - KEEPOUT_SIZE / 2, SITE_WIDTH)
    y1 = snap(center_y - KEEPOUT_SIZE / 2, ROW_HEIGHT)
    return (x1, y1, round(x1 + KEEPOUT_SIZE, 4), round(y1 + KEEPOUT_SIZE, 4))


def corridor(die, core, region):
    # First gap between two strap pairs that starts inside the keep-out
    k = math.ceil((region[0] - core[0] - STRAP_OFFSET + STRAP_WIDTH / 2) / STRAP_PITCH - 1e-6)
    gap_low = core[0] + STRAP_OFFSET + k * STRAP_PITCH + STRAP_PAIR_STEP + STRAP_WIDTH / 2
    gap_high = core[0] + STRAP_OFFSET + (k + 1) * STRAP_PITCH - STRAP_WIDTH / 2

    # Edges midway between M5 tracks, so that every track inside carries a full wire
    x1 = snap(gap_low + CORRIDOR_CLEARANCE, M5_PITCH, M5_X_OFFSET + M5_PITCH / 2, "up")
    x2 = snap(gap_high - CORRIDOR_CLEARANCE, M5_PITCH, M5_X_OFFSET + M5_PITCH / 2, "down")
    if x1 < region[0] or x2 > region[2]:
        sys.exit(f"floorplan: corridor {x1} to {x2} leaves the keep-out's width")
    tracks = round((x2 - x1) / M5_PITCH)
    return (CORRIDOR_LAYER, x1, region[1], x2, die[3]), tracks


def bus_order(ports, prefix):
    # Controls first, then data in ascending bit order
    picked = [p for p in ports if p[0].startswith(prefix)]
    controls = [bit for name, _, bits in picked if len(bits) == 1 for bit in bits]
    buses = [bit for name, _, bits in picked if len(bits) > 1 for bit in bits]
    return controls, buses


def spread(pins, start, end, layer, edge, die, offset, pitch):
    placed = []
    if not pins:
        return placed
    step = (end - start) / len(pins)
    for index, pin in enumerate(pins):
        position = snap(start + (index + 0.5) * step, pitch, offset)
        if edge == "west":
            placed.append((pin, layer, 0.0, position))
        elif edge == "east":
            placed.append((pin, layer, die[2], position))
        else:
            placed.append((pin, layer, position, 0.0))
    return placed


def place_pins(ports, die, core, slots, stacked, window_east, coef_west, masters):
    ref_h = masters["fakeram_256x64"]["size"][1]
    coef_w, coef_h = masters["fakeram_256x128"]["size"]
    names = {p[0] for p in ports}
    bands = {}

    # West: fill below op, both in the middle band
    band_low = core[1] + ref_h + MACRO_HALO
    band_high = core[3] - ref_h - MACRO_HALO
    fill_controls, fill_data = bus_order(ports, "fill_")
    op_controls, op_data = bus_order(ports, "op_")
    west = fill_data + fill_controls + op_controls + op_data
    bands["west"] = spread(west, band_low, band_high, "M4", "west", die, M4_Y_OFFSET, M4_PITCH)

    # East: coefficient bus split around the cost port and the coefficient controls
    coef_controls, coef_data = bus_order(ports, "coef_")
    cost_controls, cost_data = bus_order(ports, "cost_")
    half = len(coef_data) // 2
    middle = coef_controls + cost_controls + cost_data
    if stacked:
        east = coef_data[:half] + middle + coef_data[half:]
        bands["east"] = spread(east, core[1], core[3], "M4", "east", die, M4_Y_OFFSET, M4_PITCH)
    else:
        # Pins above and below the facing pair
        pair_low = slots[("coef", 0)][1] - MACRO_HALO
        pair_high = slots[("coef", 0)][1] + coef_h + MACRO_HALO
        below = coef_data[:half] + coef_controls
        above = cost_controls + cost_data + coef_data[half:]
        bands["east"] = spread(below, core[1], pair_low, "M4", "east", die, M4_Y_OFFSET, M4_PITCH) + \
            spread(above, pair_high, core[3], "M4", "east", die, M4_Y_OFFSET, M4_PITCH)

    # South: ring, clocks and resets, test, between window 1 and the coefficient buffers
    ring_in = [b for n, d, bits in ports if n.startswith("ring_in") for b in bits]
    ring_out = [b for n, d, bits in ports if n.startswith("ring_out") for b in bits]
    clocks = [n for n in ("ring_clk", "ring_rst_n", "clk", "rst_n") if n in names]
    test = [b for n in ("scan_en", "scan_mode", "scan_in", "scan_out") for p in ports if p[0] == n for b in p[2]]
    south = ring_in + ring_out + clocks + test
    south_low = window_east + MACRO_HALO
    south_high = (coef_west if stacked else core[2]) - MACRO_HALO
    bands["south"] = spread(south, south_low, south_high, "M5", "south", die, M5_X_OFFSET, M5_PITCH)

    placed = [pin for edge in ("west", "east", "south") for pin in bands[edge]]
    all_bits = [b for _, _, bits in ports for b in bits]
    missing = sorted(set(all_bits) - {p[0] for p in placed})
    if missing:
        sys.exit(f"floorplan: no pin band for {', '.join(missing)}")
    return placed


def tcl_list(values):
    return "{" + " ".join(f"{v:.4f}" if isinstance(v, float) else str(v) for v in values) + "}"


def main():
    parser = argparse.ArgumentParser(description="Derive the floorplan from the synthesized netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(args.lef_dir, f"{name}.lef") for name in ("fakeram_256x64", "fakeram_256x128")]
    masters = read_lef_masters(lefs)

    top, ports, instances = read_netlist(args.netlist, masters)
    standard, macros, flops = cell_area(instances, masters)
    macro_area = sum(masters[m]["size"][0] * masters[m]["size"][1] for m, _ in macros)
    counts = {name: sum(1 for m, _ in macros if m == name) for name in ("fakeram_256x64", "fakeram_256x128")}
    if counts != {"fakeram_256x64": 16, "fakeram_256x128": 2}:
        sys.exit(f"floorplan: expected 16 fakeram_256x64 and 2 fakeram_256x128, found {counts}")
    print(f"floorplan: {top}, {len(instances)} cells, {flops} flops counted as scan flops")
    print(f"floorplan: standard cells {standard:.0f} um2, macros {macro_area:.0f} um2")

    die, core = outline(standard + macro_area)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"floorplan: die {die[2]:.3f} x {die[3]:.3f} um (ratio {die[2] / die[3]:.3f}), "
          f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"utilization {100 * (standard + macro_area) / core_area:.1f}%")

    slots, stacked, window_east, coef_west = place_macros(die, core, masters)
    if not stacked:
        print(f"floorplan: core is {core[3] - core[1]:.1f} um high, under {COEF_STACK_MIN_HEIGHT} um, "
              "so the coefficient buffers form a facing pair in the middle band")
    region = keepout(die)
    pins = place_pins(ports, die, core, slots, stacked, window_east, coef_west, masters)

    # Room in a pin channel for hold buffers on both macros' inputs
    buffer_w, buffer_h = masters[f"{HOLD_BUFFER}_ASAP7_75t_R"]["size"]
    ref_w, ref_h = masters["fakeram_256x64"]["size"]
    inputs = sum(1 for pin in masters["fakeram_256x64"]["pins"] if not pin.startswith(("rd_out", "VDD", "VSS")))
    row_area = (PIN_CHANNEL - 2 * MACRO_HALO) * ref_h
    hold_area = 2 * inputs * HOLD_BUFFERS_PER_INPUT * buffer_w * buffer_h
    print(f"floorplan: pin channel {PIN_CHANNEL} um, hold buffers fill {100 * hold_area / row_area:.0f}% of its rows")
    print(f"floorplan: keep-out {region[0]:.3f} {region[1]:.3f} {region[2]:.3f} {region[3]:.3f}")
    lane, tracks = corridor(die, core, region)
    print(f"floorplan: corridor {lane[0]} {lane[1]:.3f} {lane[2]:.3f} {lane[3]:.3f} {lane[4]:.3f}, {tracks} tracks")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write("# Matrix engine floorplan data\n")
        out.write(f"set ::mxe_die {tcl_list(die)}\n")
        out.write(f"set ::mxe_core {tcl_list(core)}\n")
        out.write(f"set ::mxe_utilization {UTILIZATION}\n")
        out.write(f"set ::mxe_coef_stacked {int(stacked)}\n")
        out.write(f"set ::mxe_keepout {tcl_list(region)}\n")
        out.write(f"set ::mxe_corridor {tcl_list(lane)}\n")
        out.write(f"set ::mxe_macro_halo {MACRO_HALO}\n")
        out.write("array unset ::mxe_slot\n")
        for key, (x, y, orient) in sorted(slots.items()):
            out.write(f"set ::mxe_slot({','.join(map(str, key))}) {{{x:.4f} {y:.4f} {orient}}}\n")
        out.write("set ::mxe_pins {\n")
        for name, layer, x, y in pins:
            out.write(f"  {{{{{name}}} {layer} {x:.4f} {y:.4f}}}\n")
        out.write("}\n")
    print(f"floorplan: wrote {args.output}")


if __name__ == "__main__":
    main()
