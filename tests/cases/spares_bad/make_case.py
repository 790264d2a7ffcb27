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
    ("ring", 20.0, 14.0, "ring_flop", "SDFHx1_ASAP7_75t_R", 2),
]

# Keep-out in um, on row boundaries
KEEPOUT = (14.04, 2.70, 18.0, 6.48)

REVISION_Y = 16740
REVISION_X = 16000


def row_y(index):
    return ROW_START + index * ROW_HEIGHT


def write_plan(path, unreadable=False):
    lines = ["# Spare cell plan of the bad spare case, written by make_case.py",
             "# Every standard-cell point lies within 30 um (x plus y) of a group's centre",
             "group,x_um,y_um,kind,master,count"]
    for index, (group, x, y, kind, master, count) in enumerate(PLAN):
        centre_y = "five" if unreadable and index == 1 else f"{y:.2f}"
        lines.append(f"{group},{x:.2f},{centre_y},{kind},{master},{count}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def cells():
    # name, master, x, y, status; g01 has its holder and none of its spare cells
    placed = [
        ("spare_g00_hold", "TIELOx1_ASAP7_75t_R", 9990, 4860, "FIXED"),
        ("spare_g00_inv1_0", "INVx1_ASAP7_75t_R", 10152, 4860, "FIXED"),
        ("spare_g00_inv1_1", "INVx1_ASAP7_75t_R", 10314, 4860, "FIXED"),
        ("spare_g00_nand2_0", "NAND2x1_ASAP7_75t_R", 10476, 4860, "FIXED"),
        ("spare_g00_nand2_1", "NAND2x1_ASAP7_75t_R", 10854, 4860, "FIXED"),
        ("spare_g00_ao21_0", "AO21x1_ASAP7_75t_R", 14040, 4320, "FIXED"),
        ("spare_g00_flop_0", "SDFHx1_ASAP7_75t_R", 8100, 5130, "FIXED"),
        ("spare_g00_tie_high_0", "TIEHIx1_ASAP7_75t_R", 21000, 8100, "FIXED"),
        ("spare_g01_hold", "TIELOx1_ASAP7_75t_R", 30024, 4860, "FIXED"),
        ("spare_ring_hold", "TIELOx1_ASAP7_75t_R", 19980, 13770, "FIXED"),
        ("spare_ring_buf2_0", "BUFx4_ASAP7_75t_R", 20142, 13770, "FIXED"),
        ("spare_ring_tie_low_0", "TIELOx1_ASAP7_75t_R", 20574, 13770, "PLACED"),
        ("spare_ring_ring_flop_0", "SDFHx2_ASAP7_75t_L", 18000, 14310, "FIXED"),
        ("spare_ring_ring_flop_1", "SDFHx1_ASAP7_75t_R", 21000, 14310, "FIXED"),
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

    # Revision pairs side by side, bit 2's low half one row up
    for bit in range(8):
        x = REVISION_X + bit * 400
        placed.append((f"u_ring.u_revision.g_bit[{bit}].u_high", "TIEHIx1_ASAP7_75t_R", x, REVISION_Y, "FIXED"))
        low_y = REVISION_Y + ROW_HEIGHT if bit == 2 else REVISION_Y
        placed.append((f"u_ring.u_revision.g_bit[{bit}].u_low", "TIELOx1_ASAP7_75t_R", x + 162, low_y, "FIXED"))
        placed.append((f"u_ring.u_read_{bit}", "BUFx2_ASAP7_75t_R", x, REVISION_Y + 2 * ROW_HEIGHT, "PLACED"))
    return placed


def nets():
    connections = {
        # Holders, with nand2_0's B left open
        "spare_g00_low": [("spare_g00_hold", "L"), ("spare_g00_inv1_0", "A"), ("spare_g00_inv1_1", "A"),
                          ("spare_g00_nand2_0", "A"), ("spare_g00_nand2_1", "A"), ("spare_g00_nand2_1", "B"),
                          ("spare_g00_ao21_0", "A1"), ("spare_g00_ao21_0", "A2"), ("spare_g00_ao21_0", "B"),
                          ("spare_g00_flop_0", "D")],
        "spare_g01_low": [("spare_g01_hold", "L")],
        "spare_ring_low": [("spare_ring_hold", "L"), ("spare_ring_buf2_0", "A"), ("spare_ring_ring_flop_0", "D"),
                           ("spare_ring_ring_flop_1", "D")],

        # A spare output taken into logic
        "spare_use": [("spare_g00_inv1_0", "Y"), ("u_issue.u_pick", "A")],

        # Clocks, g00's flop behind a clock gate
        "clk": [("PIN", "clk"), ("u_issue.u_gate", "CLK")],
        "gated_clk": [("u_issue.u_gate", "GCLK"), ("spare_g00_flop_0", "CLK"), ("u_issue.state_reg", "CLK")],
        "ring_clk": [("PIN", "ring_clk"), ("ring_clock_buffer", "A"), ("spare_ring_ring_flop_1", "CLK")],
        "ring_clk_leaf": [("ring_clock_buffer", "Y"), ("spare_ring_ring_flop_0", "CLK")],

        # Scan enable through a buffer and two inverters
        "scan_en": [("PIN", "scan_en"), ("scan_enable_buffer", "A")],
        "scan_en_1": [("scan_enable_buffer", "Y"), ("scan_enable_inv_0", "A")],
        "scan_en_2": [("scan_enable_inv_0", "Y"), ("scan_enable_inv_1", "A")],
        "scan_en_3": [("scan_enable_inv_1", "Y"), ("spare_g00_flop_0", "SE"), ("spare_ring_ring_flop_0", "SE"),
                      ("spare_ring_ring_flop_1", "SE"), ("u_issue.state_reg", "SE")],

        # Chain 0 from scan_in[0] through g00's flop and a hold buffer
        "scan_in[0]": [("PIN", "scan_in[0]"), ("spare_g00_flop_0", "SI")],
        "scan_q_0": [("spare_g00_flop_0", "QN"), ("hold1", "A")],
        "scan_q_1": [("hold1", "Y"), ("u_issue.state_reg", "SI")],
        "state": [("u_issue.state_reg", "QN"), ("u_issue.u_next", "A"), ("PIN", "scan_out[0]")],

        # Chain 1 through the ring flops, the last one also driving logic
        "scan_in[1]": [("PIN", "scan_in[1]"), ("hold2", "A")],
        "scan_q_2": [("hold2", "Y"), ("spare_ring_ring_flop_0", "SI")],
        "scan_q_3": [("spare_ring_ring_flop_0", "QN"), ("spare_ring_ring_flop_1", "SI")],
        "scan_q_4": [("spare_ring_ring_flop_1", "QN"), ("scan_out_inv_0", "A"), ("u_ring.u_status", "A")],
        "scan_q_5": [("scan_out_inv_0", "Y"), ("scan_out_inv_1", "A")],
        "scan_q_6": [("scan_out_inv_1", "Y"), ("PIN", "scan_out[1]")],
        "lane_sum": [("g_lane[0].u_lane.u_sum", "Y")],
    }

    # Revision 0x10, with bit 4's unused low half on a net of its own
    for bit in range(8):
        half, pin = ("u_high", "H") if bit == 4 else ("u_low", "L")
        connections[f"revision[{bit}]"] = [(f"u_ring.u_revision.g_bit[{bit}].{half}", pin),
                                           (f"u_ring.u_read_{bit}", "A")]
    connections["revision_spare_4"] = [("u_ring.u_revision.g_bit[4].u_low", "L")]
    return connections


PORTS = [("clk", "INPUT"), ("ring_clk", "INPUT"), ("scan_en", "INPUT"), ("scan_in[0]", "INPUT"),
         ("scan_in[1]", "INPUT"), ("scan_out[0]", "OUTPUT"), ("scan_out[1]", "OUTPUT")]


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def layout():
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
    placed = cells()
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
    connections = nets()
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
    write_plan(os.path.join(args.out, "spares.csv"))
    write_plan(os.path.join(args.out, "spares_bad_row.csv"), unreadable=True)
    with open(os.path.join(args.out, "floorplan.tcl"), "w") as handle:
        handle.write("set ::mxe_keepout {" + " ".join(f"{value:.4f}" for value in KEEPOUT) + "}\n")

    # DEF, and a copy cut off inside NETS
    text = layout()
    with open(os.path.join(args.out, "mxe.def"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "truncated.def"), "w") as handle:
        handle.write(text[:text.index("    - scan_q_4")] + "    - scan_q_4 ( spare_ring_ring_flop_1 QN )\n")
    for name in ("spares.csv", "spares_bad_row.csv", "floorplan.tcl", "mxe.def", "truncated.def"):
        print(f"make_case: wrote {os.path.join(args.out, name)}")


if __name__ == "__main__":
    main()
