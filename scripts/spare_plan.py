#!/usr/bin/env python3
"""Spare cell plan: groups spread over the standard-cell area, and the kinds in each.

The rule (Specification, Spare cells): every point of the standard-cell area lies within
COVER_UM, measured along x plus y, of a group's centre. Groups sit at the centres of a
square lattice of pitch COVER_UM wherever the lattice square holds enough standard-cell
area, and more groups are added where points are still left uncovered, at the
uncovered point that covers the most others. Groups in the middle band and the
coefficient channel, where the registers and the clock tree's leaves are, add two flops
on clk, and a ring group near the ring pins adds flops on ring_clk.
"""

import argparse
import math
import re
import sys

COVER_UM = 30.0
RASTER_UM = 0.5
MIN_SQUARE_SHARE = 0.25

# Kinds of every group: kind, master, count
GROUP_KINDS = [
    ("inv1", "INVx1_ASAP7_75t_R", 1),
    ("inv3", "INVx3_ASAP7_75t_R", 1),
    ("buf2", "BUFx2_ASAP7_75t_R", 1),
    ("buf4", "BUFx4_ASAP7_75t_R", 1),
    ("nand2", "NAND2x1_ASAP7_75t_R", 2),
    ("nor2", "NOR2x1_ASAP7_75t_R", 2),
    ("ao21", "AO21x1_ASAP7_75t_R", 1),
    ("oa21", "OA21x2_ASAP7_75t_R", 1),
    ("ao22", "AO22x1_ASAP7_75t_R", 1),
    ("xor2", "XOR2x1_ASAP7_75t_R", 1),
    ("xnor2", "XNOR2x1_ASAP7_75t_R", 1),
    ("tie_high", "TIEHIx1_ASAP7_75t_R", 1),
    ("tie_low", "TIELOx1_ASAP7_75t_R", 1),
]

# Groups where the registers and the clock tree's leaves are add flops on clk: the middle band
# between the SRAM rows and the coefficient channel east of the coefficient buffers
FLOP_KINDS = [("flop", "SDFHx1_ASAP7_75t_R", 2)]

# The ring group adds flops on ring_clk to the kinds above
RING_KINDS = [("ring_flop", "SDFHx1_ASAP7_75t_R", 4)]
RING_PINS = r"ring_(in|out)_"
RING_DEPTH_UM = 15.0


def read_floorplan(path):
    text = open(path).read()

    def numbers(name):
        match = re.search(r"set ::mxe_%s (?:\{([^}]*)\}|(\S+))" % name, text)
        if not match:
            sys.exit(f"spare_plan: FAIL, {path} has no ::mxe_{name}")
        return [float(word) for word in (match.group(1) or match.group(2)).split()]

    core = numbers("core")
    keepout = numbers("keepout")
    halo = numbers("macro_halo")[0]
    slots = []
    for match in re.finditer(r"set ::mxe_slot\(([^)]*)\) \{(\S+) (\S+) (\S+)\}", text):
        slots.append((match.group(1), float(match.group(2)), float(match.group(3))))
    pins = []
    for match in re.finditer(r"\{\{([^}]*)\} (\w+) (\S+) (\S+)\}", text):
        pins.append((match.group(1), float(match.group(3)), float(match.group(4))))
    if not slots or not pins:
        sys.exit(f"spare_plan: FAIL, {path} has no macro slots or no pins")
    return core, keepout, halo, slots, pins


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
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
    parser.add_argument("--floorplan", required=True, help="floorplan data written by flow/floorplan.py")
    parser.add_argument("--lef", nargs="+", required=True, help="the SRAMs' LEF files")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    core, keepout, halo, slots, pins = read_floorplan(args.floorplan)
    sizes = macro_sizes(args.lef)
    master_of = {"coef": "fakeram_256x128", "ref": "fakeram_256x64"}

    # Blocked boxes: the SRAMs with their halo, and the keep-out
    blocked = [tuple(keepout)]
    band = [core[1], core[3]]
    east = core[2]
    for key, x, y in slots:
        kind = key.split(",")[0]
        width, height = sizes[master_of[kind]]
        blocked.append((x - halo, y - halo, x + width + halo, y + height + halo))
        if kind == "ref" and y + height / 2 < (core[1] + core[3]) / 2:
            band[0] = max(band[0], y + height + halo)
        elif kind == "ref":
            band[1] = min(band[1], y - halo)
        else:
            east = min(east, x - halo)
    print(f"spare_plan: flops in the middle band, y {band[0]:.2f} to {band[1]:.2f} um, and east of x {east:.2f} um")
    print(f"spare_plan: {len(slots)} SRAMs and the keep-out blocked, core {core}")

    # Standard-cell area on a raster
    x0, y0, x1, y1 = core
    columns = int((x1 - x0) / RASTER_UM)
    rows = int((y1 - y0) / RASTER_UM)
    points = []
    for j in range(rows):
        y = y0 + (j + 0.5) * RASTER_UM
        for i in range(columns):
            x = x0 + (i + 0.5) * RASTER_UM
            if not any(bx0 <= x <= bx1 and by0 <= y <= by1 for bx0, by0, bx1, by1 in blocked):
                points.append((x, y))
    area = len(points) * RASTER_UM * RASTER_UM
    print(f"spare_plan: standard-cell area {area:.0f} um2")

    # Lattice groups at the centres of squares that hold enough area
    groups = []
    per_square = {}
    for x, y in points:
        key = (int((x - x0) // COVER_UM), int((y - y0) // COVER_UM))
        per_square.setdefault(key, []).append((x, y))
    full = (COVER_UM / RASTER_UM) ** 2
    for key in sorted(per_square, key=lambda k: (k[1], k[0])):
        inside = per_square[key]
        if len(inside) < MIN_SQUARE_SHARE * full:
            continue
        cx = x0 + (key[0] + 0.5) * COVER_UM
        cy = y0 + (key[1] + 0.5) * COVER_UM
        groups.append(min(inside, key=lambda p: abs(p[0] - cx) + abs(p[1] - cy)))
    lattice = len(groups)

    # More groups where points are left uncovered
    def uncovered():
        return [p for p in points
                if all(abs(p[0] - g[0]) + abs(p[1] - g[1]) > COVER_UM for g in groups)]

    left = uncovered()
    while left:
        best = max(left, key=lambda p: sum(abs(p[0] - q[0]) + abs(p[1] - q[1]) <= COVER_UM for q in left))
        groups.append(best)
        left = uncovered()
    print(f"spare_plan: {lattice} lattice groups, {len(groups) - lattice} added for cover")

    # Ring group in the standard-cell area nearest the ring pins
    ring = [(x, y) for name, x, y in pins if re.match(RING_PINS, name)]
    if not ring:
        sys.exit("spare_plan: FAIL, no ring pins in the floorplan data")
    rx = sum(x for x, _ in ring) / len(ring)
    ry = y0 + RING_DEPTH_UM
    ring_centre = min(points, key=lambda p: abs(p[0] - rx) + abs(p[1] - ry))

    # Write the plan
    with open(args.output, "w") as plan:
        plan.write("# Spare cell plan, generated by scripts/spare_plan.py from the floorplan data (make spare-plan)\n")
        plan.write(f"# Every standard-cell point lies within {COVER_UM:g} um (x plus y) of a group's centre\n")
        plan.write("group,x_um,y_um,kind,master,count\n")
        def kinds_at(centre):
            registers = band[0] <= centre[1] <= band[1] or centre[0] >= east
            return GROUP_KINDS + (FLOP_KINDS if registers else [])

        named = [(f"g{index:02d}", centre, kinds_at(centre)) for index, centre in enumerate(groups)]
        named.append(("ring", ring_centre, kinds_at(ring_centre) + RING_KINDS))
        cells = 0
        for name, (x, y), kinds in named:
            for kind, master, count in kinds:
                plan.write(f"{name},{x:.2f},{y:.2f},{kind},{master},{count}\n")
                cells += count
    flop_groups = [centre for _, centre, kinds in named if FLOP_KINDS[0] in kinds]
    flop_reach = max(min(abs(p[0] - g[0]) + abs(p[1] - g[1]) for g in flop_groups) for p in points)
    print(f"spare_plan: {len(flop_groups)} groups with flops on clk, every point within {flop_reach:.1f} um of one")
    print(f"spare_plan: {len(named)} groups, {cells} spare cells, wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
