#!/usr/bin/env python3
# Bad spare cell case
import argparse
import os

ROW_HEIGHT = 270
SITE = 54
ROWS = 60
ROW_START = 2160

PLAN = [
    ("g00", 10.0, 5.0, "inv1", "INVx1_ASAP7_75t_R", 1),
    ("g00", 10.0, 5.0, "nand2", "NAND2x1_ASAP7_75t_R", 2),
    ("g00", 10.0, 5.0, "ao21", "AO21x1_ASAP7_75t_R", 1),
    ("g00", 10.0, 5.0, "flop", "SDFHx1_ASAP7_75t_R", 1),
    ("g00", 10.0, 5.0, "tie_high", "TIEHIx1_ASAP7_75t_R", 1),
    ("g01", 30.0, 5.0, "inv1", "INVx1_ASAP7_75t_R", 1),
    ("g01", 30.0, 5.0, "nor2", "NOR2x1_ASAP7_75t_R", 1),
    ("g01", 30.0, 5.0, "flop", "SDFHx1_ASAP7_75t_R", 1),
    ("ring", 20.0, 14.0, "buf2", "BUFx2_ASAP7_75t_R", 1),
    ("ring", 20.0, 14.0, "tie_low", "TIELOx1_ASAP7_75t_R", 1),
    ("ring", 20.0, 14.0, "ring_flop", "SDFHx1_ASAP7_75t_R", 3),
]

# Keep-out in um, on row boundaries
KEEPOUT = (14.04, 2.70, 18.0, 6.48)

REVISION_Y = 16740
REVISION_X = 16000
REVISION = 0x10


def row_y(index):
    return ROW_START + index * ROW_HEIGHT


def plan_text(unreadable=False):
    lines = ["# Spare cell plan of the bad spare case, written by make_case.py",
             "# Every standard-cell point lies within 30 um (x plus y) of a group's centre",
             "group,x_um,y_um,kind,master,count"]
    for index, (group, x, y, kind, master, count) in enumerate(PLAN):
        centre_y = "five" if unreadable and index == 1 else f"{y:.2f}"
        lines.append(f"{group},{x:.2f},{centre_y},{kind},{master},{count}")
    return "\n".join(lines) + "\n"


def cells(bad):
    # name, master, x, y, status; in the bad layout g01 has its holder and none of its spare cells
    placed = [
        ("spare_g00_hold", "TIELOx1_ASAP7_75t_R", 9990, 4860, "FIXED"),
        ("spare_g00_inv1_0", "INVx1_ASAP7_75t_R", 10152, 4860, "FIXED"),
        ("spare_g00_nand2_0", "NAND2x1_ASAP7_75t_R", 10476, 4860, "FIXED"),
        ("spare_g00_nand2_1", "NAND2x1_ASAP7_75t_R", 10854, 4860, "FIXED"),
        ("spare_g00_ao21_0", "AO21x1_ASAP7_75t_R", *((14040, 4320) if bad else (11232, 4860)), "FIXED"),
        ("spare_g00_flop_0", "SDFHx1_ASAP7_75t_R", 8100, 5130, "FIXED"),
        ("spare_g00_tie_high_0", "TIEHIx1_ASAP7_75t_R", *((21000, 8100) if bad else (9828, 4860)), "FIXED"),
        ("spare_g01_hold", "TIELOx1_ASAP7_75t_R", 30024, 4860, "FIXED"),
        ("spare_ring_hold", "TIELOx1_ASAP7_75t_R", 19980, 13770, "FIXED"),
        ("spare_ring_buf2_0", "BUFx4_ASAP7_75t_R" if bad else "BUFx2_ASAP7_75t_R", 20142, 13770, "FIXED"),
        ("spare_ring_tie_low_0", "TIELOx1_ASAP7_75t_R", 20574, 13770, "PLACED" if bad else "FIXED"),
        ("spare_ring_ring_flop_0", "SDFHx2_ASAP7_75t_L", 18000, 14310, "FIXED"),
        ("spare_ring_ring_flop_1", "SDFHx1_ASAP7_75t_R", 21000, 14310, "FIXED"),
        ("spare_ring_ring_flop_2", "SDFHx1_ASAP7_75t_R", 19500, 14580, "FIXED"),
        ("u_issue.u_gate", "ICGx1_ASAP7_75t_R", 6000, 5670, "PLACED"),
        ("u_issue.state_reg", "SDFHx1_ASAP7_75t_R", 6000, 6210, "PLACED"),
        ("u_issue.u_pick", "INVx1_ASAP7_75t_R", 11502, 4860, "PLACED"),
        ("u_issue.u_next", "INVx1_ASAP7_75t_R", 7560, 6210, "PLACED"),
        ("g_lane[0].u_lane.u_sum", "NAND2x1_ASAP7_75t_R", 26000, 9720, "PLACED"),
        ("u_ring.u_status", "NAND2x1_ASAP7_75t_R", 22500, 14310, "PLACED"),
        ("ring_clock_buffer", "BUFx4_ASAP7_75t_R", 17000, 14850, "PLACED"),
        ("scan_enable_buffer", "BUFx2_ASAP7_75t_R", 12000, 2160, "PLACED"),
        ("scan_enable_inv_0", "INVx1_ASAP7_75t_R", 12500, 2160, "PLACED"),
        ("scan_enable_inv_1", "INVx1_ASAP7_75t_R", 13000, 2160, "PLACED"),
        ("hold1", "HB1xp67_ASAP7_75t_R", 9500, 5400, "PLACED"),
        ("hold2", "HB1xp67_ASAP7_75t_R", 17500, 14040, "PLACED"),
        ("scan_out_inv_0", "INVx1_ASAP7_75t_R", 23000, 14580, "PLACED"),
        ("scan_out_inv_1", "INVx1_ASAP7_75t_R", 23500, 14580, "PLACED"),
        ("TAP_0", "TAPCELL_ASAP7_75t_R", ROW_START, ROW_START, "FIXED"),
        ("FILLER_0", "FILLER_ASAP7_75t_R", 30500, 2160, "PLACED"),
    ]
    if bad:
        placed.append(("spare_g00_inv1_1", "INVx1_ASAP7_75t_R", 10314, 4860, "FIXED"))
    else:
        placed += [("spare_g01_inv1_0", "INVx1_ASAP7_75t_R", 30186, 4860, "FIXED"),
                   ("spare_g01_nor2_0", "NOR2x1_ASAP7_75t_R", 30348, 4860, "FIXED"),
                   ("spare_g01_flop_0", "SDFHx1_ASAP7_75t_R", 29000, 5130, "FIXED")]

    # Revision pairs side by side, bit 2's low half one row up
    for bit in range(8):
        x = REVISION_X + bit * 400
        placed.append((f"u_ring.u_revision.g_bit[{bit}].u_high", "TIEHIx1_ASAP7_75t_R", x, REVISION_Y, "FIXED"))
        low_y = REVISION_Y + ROW_HEIGHT if bad and bit == 2 else REVISION_Y
        placed.append((f"u_ring.u_revision.g_bit[{bit}].u_low", "TIELOx1_ASAP7_75t_R", x + 162, low_y, "FIXED"))
        placed.append((f"u_ring.u_read_{bit}", "BUFx2_ASAP7_75t_R", x, REVISION_Y + 2 * ROW_HEIGHT, "PLACED"))
    return placed


def nets(bad):
    # The bad layout leaves nand2_0's B open, takes inv1_0's output into logic, puts g00's flop behind a
    # clock gate, and stitches the third ring flop into chain 0 where g01's flop belongs
    g00_extra = [("spare_g00_inv1_1", "A")] if bad else [("spare_g00_nand2_0", "B")]
    chain_0_end = "spare_ring_ring_flop_2" if bad else "spare_g01_flop_0"
    ring_end = "spare_ring_ring_flop_1" if bad else "spare_ring_ring_flop_2"
    g01_flops = [] if bad else [("spare_g01_flop_0", "CLK")]
    connections = {
        # Holders
        "spare_g00_low": [("spare_g00_hold", "L"), ("spare_g00_inv1_0", "A"), *g00_extra,
                          ("spare_g00_nand2_0", "A"), ("spare_g00_nand2_1", "A"), ("spare_g00_nand2_1", "B"),
                          ("spare_g00_ao21_0", "A1"), ("spare_g00_ao21_0", "A2"), ("spare_g00_ao21_0", "B"),
                          ("spare_g00_flop_0", "D")],
        "spare_g01_low": [("spare_g01_hold", "L")] + ([] if bad else [
                          ("spare_g01_inv1_0", "A"), ("spare_g01_nor2_0", "A"), ("spare_g01_nor2_0", "B"),
                          ("spare_g01_flop_0", "D")]),
        "spare_ring_low": [("spare_ring_hold", "L"), ("spare_ring_buf2_0", "A"), ("spare_ring_ring_flop_0", "D"),
                           ("spare_ring_ring_flop_1", "D"), ("spare_ring_ring_flop_2", "D")],

        # Clocks
        "clk": [("PIN", "clk"), ("u_issue.u_gate", "CLK")] + ([] if bad else [("spare_g00_flop_0", "CLK")]) + g01_flops,
        "gated_clk": [("u_issue.u_gate", "GCLK"), ("u_issue.state_reg", "CLK")] +
                     ([("spare_g00_flop_0", "CLK")] if bad else []),
        "ring_clk": [("PIN", "ring_clk"), ("ring_clock_buffer", "A"), ("spare_ring_ring_flop_1", "CLK"),
                     ("spare_ring_ring_flop_2", "CLK")],
        "ring_clk_leaf": [("ring_clock_buffer", "Y"), ("spare_ring_ring_flop_0", "CLK")],

        # Scan enable through a buffer and two inverters
        "scan_en": [("PIN", "scan_en"), ("scan_enable_buffer", "A")],
        "scan_en_1": [("scan_enable_buffer", "Y"), ("scan_enable_inv_0", "A")],
        "scan_en_2": [("scan_enable_inv_0", "Y"), ("scan_enable_inv_1", "A")],
        "scan_en_3": [("scan_enable_inv_1", "Y"), ("spare_g00_flop_0", "SE"), ("spare_ring_ring_flop_0", "SE"),
                      ("spare_ring_ring_flop_1", "SE"), ("spare_ring_ring_flop_2", "SE"), ("u_issue.state_reg", "SE")]
                     + ([] if bad else [("spare_g01_flop_0", "SE")]),

        # Chain 0 from scan_in[0] through g00's flop and a hold buffer
        "scan_in[0]": [("PIN", "scan_in[0]"), ("spare_g00_flop_0", "SI")],
        "scan_q_0": [("spare_g00_flop_0", "QN"), ("hold1", "A")],
        "scan_q_1": [("hold1", "Y"), ("u_issue.state_reg", "SI")],
        "state": [("u_issue.state_reg", "QN"), ("u_issue.u_next", "A"), (chain_0_end, "SI")],
        "scan_q_7": [(chain_0_end, "QN"), ("PIN", "scan_out[0]")],

        # Chain 16 through the ring flops
        "scan_in[16]": [("PIN", "scan_in[16]"), ("hold2", "A")],
        "scan_q_2": [("hold2", "Y"), ("spare_ring_ring_flop_0", "SI")],
        "scan_q_3": [("spare_ring_ring_flop_0", "QN"), ("spare_ring_ring_flop_1", "SI")],
        "scan_q_4": [(ring_end, "QN"), ("scan_out_inv_0", "A")] + ([("u_ring.u_status", "A")] if bad else []),
        "scan_q_5": [("scan_out_inv_0", "Y"), ("scan_out_inv_1", "A")],
        "scan_q_6": [("scan_out_inv_1", "Y"), ("PIN", "scan_out[16]")],
        "lane_sum": [("g_lane[0].u_lane.u_sum", "Y")],
    }
    if bad:
        connections["spare_use"] = [("spare_g00_inv1_0", "Y"), ("u_issue.u_pick", "A")]
    else:
        connections["scan_q_8"] = [("spare_ring_ring_flop_1", "QN"), ("spare_ring_ring_flop_2", "SI")]

    # Revision, with each unused half on a net of its own where the value has a one
    for bit in range(8):
        one = REVISION >> bit & 1
        half, pin = ("u_high", "H") if one else ("u_low", "L")
        connections[f"revision[{bit}]"] = [(f"u_ring.u_revision.g_bit[{bit}].{half}", pin),
                                           (f"u_ring.u_read_{bit}", "A")]
        if one:
            connections[f"revision_spare_{bit}"] = [(f"u_ring.u_revision.g_bit[{bit}].u_low", "L")]
    return connections


def metal_nets():
    # The metal change joins g00's nand2_0 and flop_0 as listed, also joins g01's unlisted nor2_0, and
    # leaves the listed ring buf2_0 held
    connections = nets(bad=False)
    joined = [("spare_g00_nand2_0", "A"), ("spare_g00_nand2_0", "B"), ("spare_g00_flop_0", "D"),
              ("spare_g01_nor2_0", "A")]
    for name in ("spare_g00_low", "spare_g01_low"):
        connections[name] = [pin for pin in connections[name] if pin not in joined]
    connections["state"].append(("spare_g00_nand2_0", "A"))
    connections["scan_q_0"].append(("spare_g00_nand2_0", "B"))
    connections["metal_next"] = [("spare_g00_nand2_0", "Y"), ("spare_g00_flop_0", "D"), ("u_issue.u_pick", "A")]
    connections["lane_sum"].append(("spare_g01_nor2_0", "A"))
    connections["metal_stray"] = [("spare_g01_nor2_0", "Y"), ("u_ring.u_status", "A")]
    return connections


USED = [("spare_g00_nand2_0", "g00", "nand2", "next state from state and the flop"),
        ("spare_g00_flop_0", "g00", "flop", "state copy (clk)"),
        ("spare_ring_buf2_0", "ring", "buf2", "ring copy of the state")]


def used_text(bad_rows=False):
    lines = ["# Spares that the metal change of the bad spare case connects, written by make_case.py",
             "spare,group,kind,function"]
    lines += [",".join(row) for row in USED]
    if bad_rows:
        lines += ["spare_g02_inv1_0,g02,inv1,a group the plan does not have",
                  "spare_g00_ao21_0,g00,ao22,a kind other than the plan's",
                  "spare_ring_ring_flop_1,ring,ring_flop"]
    return "\n".join(lines) + "\n"


PORTS = [("clk", "INPUT"), ("ring_clk", "INPUT"), ("scan_en", "INPUT"), ("scan_in[0]", "INPUT"),
         ("scan_in[16]", "INPUT"), ("scan_out[0]", "OUTPUT"), ("scan_out[16]", "OUTPUT")]

# ECO changes against the clean reference layout
MOVED = "spare_g00_nand2_1"
RESIZED = ("spare_g00_flop_0", "SDFHx2_ASAP7_75t_R")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def layout(bad=True, changed=False, metal=False):
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN mxe ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 40000 24000 ) ;",
    ]
    for row in range(ROWS):
        orient = "FS" if row % 2 else "N"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {ROW_START} {row_y(row)} {orient} DO 660 BY 1 STEP {SITE} 0 ;")

    # Components, named as the DEF writer escapes them
    placed = cells(bad)
    if changed:
        placed = [(name, RESIZED[1] if name == RESIZED[0] else master, x + SITE if name == MOVED else x, y, status)
                  for name, master, x, y, status in placed]
    lines.append(f"COMPONENTS {len(placed)} ;")
    for name, master, x, y, status in placed:
        orient = "FS" if (y - ROW_START) // ROW_HEIGHT % 2 else "N"
        source = " + SOURCE DIST" if name.startswith("FILLER") else ""
        lines.append(f"    - {escape(name)} {master}{source} + {status} ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")

    lines.append(f"PINS {len(PORTS)} ;")
    for index, (name, direction) in enumerate(PORTS):
        lines += [
            f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
            "      + PORT",
            "        + LAYER M4 ( -12 -42 ) ( 12 42 )",
            f"        + PLACED ( {3000 + index * 1000} 42 ) N ;",
        ]
    lines.append("END PINS")

    x1, y1, x2, y2 = (round(value * 1000) for value in KEEPOUT)
    lines += ["BLOCKAGES 2 ;", f"    - LAYER M1 RECT ( {x1} {y1} ) ( {x2} {y2} ) ;",
              f"    - PLACEMENT RECT ( {x1} {y1} ) ( {x2} {y2} ) ;", "END BLOCKAGES"]

    # Nets, a few of them with wiring to read past
    connections = metal_nets() if metal else nets(bad)
    lines.append(f"NETS {len(connections)} ;")
    for name, pins in connections.items():
        text = " ".join(f"( {owner} {pin} )" if owner == "PIN" else f"( {escape(owner)} {pin} )"
                        for owner, pin in pins)
        if name.startswith("scan_q"):
            lines += [f"    - {escape(name)} {text} + USE SIGNAL",
                      "      + ROUTED M2 ( 9000 5265 ) ( 9500 * )",
                      "      NEW M3 ( 9500 5265 ) ( * 5535 )",
                      "      NEW M2 ( 9500 5265 ) VIA23 ;"]
        else:
            lines.append(f"    - {escape(name)} {text} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the plan, floorplan data and DEFs of the bad spare case")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)), help="folder for the case files")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Plan, a copy with an unreadable row, and the keep-out
    write(args.out, "spares.csv", plan_text())
    write(args.out, "spares_bad_row.csv", plan_text(unreadable=True))
    write(args.out, "floorplan.tcl", "set ::mxe_keepout {" + " ".join(f"{value:.4f}" for value in KEEPOUT) + "}\n")

    # Ring RTL with the revision, and a copy without it
    write(args.out, "mxe_ring.sv", ring_rtl(f"  localparam logic [7:0] REVISION = 8'h{REVISION:02x};\n"))
    write(args.out, "ring_no_revision.sv", ring_rtl(""))

    # Bad DEF, and a copy cut off inside NETS
    text = layout()
    write(args.out, "mxe.def", text)
    cut = text[:text.index("    - scan_q_4")] + "    - scan_q_4 ( spare_ring_ring_flop_1 QN )\n"
    write(args.out, "truncated.def", cut)

    # Clean reference DEF, and its ECO with one spare moved by a site and one spare flop resized
    write(args.out, "reference.def", layout(bad=False))
    write(args.out, "eco.def", layout(bad=False, changed=True))

    # Metal change on the clean reference, its used list, and a list with bad rows
    write(args.out, "metal.def", layout(bad=False, metal=True))
    write(args.out, "used.csv", used_text())
    write(args.out, "used_bad_rows.csv", used_text(bad_rows=True))


def ring_rtl(revision):
    return ("// Ring stub of the bad spare case, written by make_case.py\n"
            "module mxe_ring;\n"
            "  localparam logic [6:0] ADDRESS_REVISION = 7'h03;\n"
            f"{revision}"
            "endmodule\n")


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"make_case: wrote {path}")


if __name__ == "__main__":
    main()
