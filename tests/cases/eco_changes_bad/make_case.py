#!/usr/bin/env python3
# Bad ECO case for the change check
import argparse
import os

CELLS = 40
ROWS = 4
ROW_HEIGHT = 270
SITE = 54


def layout(eco):
    die = "( 0 0 ) ( 30000 12000 )" if eco else "( 0 0 ) ( 30000 10000 )"
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN mxe ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA {die} ;",
    ]

    # Rows, one more after the ECO
    for row in range(ROWS + 1 if eco else ROWS):
        orient = "FS" if row % 2 else "N"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 2160 {2160 + row * ROW_HEIGHT} {orient} DO 400 BY 1 STEP {SITE} 0 ;")

    # One SRAM, moved after the ECO, and logic cells of which three are resized
    components = [f"    - u_sram.u_macro fakeram_256x64 + FIXED ( {12000 if eco else 2160} 5000 ) N ;"]
    for index in range(CELLS):
        master = "NAND2x2_ASAP7_75t_R" if eco and index < 3 else "NAND2x1_ASAP7_75t_R"
        x = 2160 + (index % 20) * 5 * SITE
        y = 2160 + (index // 20) * ROW_HEIGHT
        components.append(f"    - _{index}_ {master} + PLACED ( {x} {y} ) N ;")
    for row in range(ROWS):
        components.append(f"    - TAP_{row} TAPCELL_ASAP7_75t_L + FIXED ( 2160 {2160 + row * ROW_HEIGHT} ) N ;")

    # Fill, laid again by the ECO under other names, which the check leaves out
    for index in range(10):
        name = f"FILLER_ECO_{index}" if eco else f"FILLER_{index}"
        components.append(f"    - {name} FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( {20000 + index * SITE} 2160 ) N ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines.append("END COMPONENTS")

    # Pins, one moved after the ECO
    pins = [("clk", "INPUT", 5000), ("op_valid", "INPUT", 6000 if not eco else 6216), ("op_ready", "OUTPUT", 7000)]
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, y in pins:
        lines += [
            f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
            "      + PORT",
            "        + LAYER M4 ( -12 -12 ) ( 12 12 )",
            f"        + PLACED ( 12 {y} ) N ;",
        ]
    lines.append("END PINS")

    # Keep-out, shifted after the ECO
    keepout = "( 8540 4000 ) ( 9540 5000 )" if eco else "( 8000 4000 ) ( 9000 5000 )"
    lines += ["BLOCKAGES 1 ;", f"    - PLACEMENT RECT {keepout} ;", "END BLOCKAGES", "END DESIGN", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the start and ECO DEFs of the bad ECO case")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)), help="folder for start.def and eco.def")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, eco in (("start.def", False), ("eco.def", True)):
        path = os.path.join(args.out, name)
        with open(path, "w") as file:
            file.write(layout(eco))
        print(f"make_case: wrote {path}")


if __name__ == "__main__":
    main()
