#!/usr/bin/env python3
# Late kit release
import argparse
import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys

from count_banned import BANNED_LIST, KIT_LEFS, ListError, read_banned

VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
LIBRARY_PARTS = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                 ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))

# Wire capacitance factors by metal level; M8 to M10 keep the kit's values
FACTORS = {1: 1.12, 2: 1.12, 3: 1.12, 4: 1.08, 5: 1.08, 6: 1.08, 7: 1.08}

# Estimated wires. The signal value stands for wire on every layer from M2 to M7, so it
# takes the higher factor to keep estimates before routing from falling below extraction.
# Clock wire runs on M4 and above (the platform's lowest clock layer), so it takes theirs.
SIGNAL_FACTOR = 1.12
CLOCK_FACTOR = 1.08


class KitError(Exception):
    pass


def liberty_files():
    for corner in CORNERS:
        for vt in VT_TAGS:
            for part, end in LIBRARY_PARTS:
                yield corner, vt, f"asap7sc7p5t_{part}_{vt}_{corner}_nldm_{end}"


def inputs(kit, banned):
    # Every file that the release is written from, with the name its digest line shows
    scripts = os.path.dirname(os.path.abspath(__file__))
    files = [(os.path.join(scripts, name), name) for name in ("late_kit.py", "count_banned.py", "netlist_cells.py")]
    files.append((banned, os.path.basename(banned)))
    kit_files = [os.path.join("lef", name) for name in KIT_LEFS.values()]
    kit_files += [os.path.join("lib", "NLDM", name) for _, _, name in liberty_files()]
    kit_files += ["rcx_patterns.rules", "setRC.tcl"]
    files += [(os.path.join(kit, name), name) for name in kit_files]
    return files


def write_digest(kit, banned, path):
    # Rewrite the digest only when an input's content differs, so that make rebuilds on content alone
    lines = []
    for source, name in inputs(kit, banned):
        digest = hashlib.sha256()
        with open(source, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {name}\n")
    old = []
    if os.path.exists(path):
        with open(path) as file:
            old = file.readlines()
    if old == lines:
        print(f"late_kit: {len(lines)} inputs unchanged since {path} was written")
        return
    if old:
        changed = sorted(set(line.split()[1] for line in set(lines) - set(old)))
        more = " ..." if len(changed) > 6 else ""
        print(f"late_kit: {len(changed)} of {len(lines)} inputs changed: {' '.join(changed[:6])}{more}")
    else:
        print(f"late_kit: first digest of {len(lines)} inputs")
    with open(path + ".partial", "w") as file:
        file.writelines(lines)
    os.replace(path + ".partial", path)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def write_text(path, text):
    if path.endswith(".gz"):
        with gzip.open(path, "wt", compresslevel=6) as file:
            file.write(text)
    else:
        with open(path, "w") as file:
            file.write(text)


def group_end(text, start):
    # Skip strings and comments, since Liberty text may hold braces there
    depth = 0
    index = text.index("{", start)
    length = len(text)
    while index < length:
        char = text[index]
        if char == '"':
            index = text.index('"', index + 1)
        elif text.startswith("/*", index):
            index = text.index("*/", index) + 1
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise KitError("a cell group has no closing brace")


def remove_cells(text, names):
    # Remove each named cell group with its leading indent and trailing newline
    removed = []
    for name in names:
        match = re.search(rf"^[ \t]*cell\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{", text, re.M)
        if not match:
            continue
        end = group_end(text, match.start())
        if text[end:end + 1] == "\n":
            end += 1
        text = text[:match.start()] + text[end:]
        removed.append(name)
    return text, removed


def write_liberty(kit, out, banned):
    lib_in = os.path.join(kit, "lib", "NLDM")
    lib_out = os.path.join(out, "lib")
    os.makedirs(lib_out, exist_ok=True)
    for corner in CORNERS:
        for vt in VT_TAGS:
            wanted = banned[VT_TAGS[vt]]
            found = []
            for part, end in LIBRARY_PARTS:
                name = f"asap7sc7p5t_{part}_{vt}_{corner}_nldm_{end}"
                source = os.path.join(lib_in, name)
                if not os.path.exists(source):
                    raise KitError(f"{source} is missing")
                text, removed = remove_cells(read_text(source), wanted)
                left = [cell for cell in wanted if re.search(rf"cell\s*\(\s*\"?{cell}\"?\s*\)", text)]
                if left:
                    raise KitError(f"{name} still defines {', '.join(left)}")
                if removed:
                    note = f"/* Late release: removed {' '.join(removed)} */\n"
                    text = note + text
                write_text(os.path.join(lib_out, name), text)
                found += removed
                print(f"late_kit: {name}: removed {len(removed)} cells{': ' + ' '.join(removed) if removed else ''}")
            missing = sorted(set(wanted) - set(found))
            if missing:
                raise KitError(f"{corner} {vt}: banned cells not found in the kit: {', '.join(missing)}")
            print(f"late_kit: {corner} {vt}: {len(found)} banned cells removed")


def scale_rules(kit, out):
    # Rows of the OVER, UNDER, DIAGUNDER and OVERUNDER tables are distance, coupling,
    # fringe and resistance, so columns 2 and 3 scale. RESOVER rows hold two distances
    # in columns 1 and 2 and resistance in 4, and stay as they are.
    source = os.path.join(kit, "rcx_patterns.rules")
    lines = read_text(source).split("\n")
    level = None
    family = None
    scaled = {}
    header = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b")
    row = re.compile(r"^\s*[-\d.eE+]+(\s+[-\d.eE+]+){3}\s*$")
    for index, line in enumerate(lines):
        match = header.match(line)
        if match:
            level, family = int(match.group(1)), match.group(2)
            continue
        if line.startswith("END DIST"):
            continue
        if level in FACTORS and family != "RESOVER" and row.match(line):
            values = line.split()
            factor = FACTORS[level]
            values[1] = f"{float(values[1]) * factor:.6g}"
            values[2] = f"{float(values[2]) * factor:.6g}"
            lines[index] = " ".join(values)
            scaled[level] = scaled.get(level, 0) + 1
    missing = sorted(set(FACTORS) - set(scaled))
    if missing:
        raise KitError(f"{source}: no capacitance rows for metal {', '.join(map(str, missing))}")
    write_text(os.path.join(out, "rcx_patterns.rules"), "\n".join(lines))
    for level in sorted(scaled):
        print(f"late_kit: rcx_patterns.rules: M{level} coupling and fringe x{FACTORS[level]} in {scaled[level]} rows")


def scale_layer_values(kit, out):
    source = os.path.join(kit, "setRC.tcl")
    lines = read_text(source).split("\n")
    layer_rc = re.compile(r"^(set_layer_rc\s+-layer\s+M(\d+)\s.*-capacitance\s+)(\S+)(.*)$")
    wire_rc = re.compile(r"^(set_wire_rc\s+-(signal|clock)\s.*-capacitance\s+)(\S+)(.*)$")
    seen = set()
    wires = set()
    for index, line in enumerate(lines):
        match = layer_rc.match(line)
        if match and int(match.group(2)) in FACTORS:
            level = int(match.group(2))
            factor = FACTORS[level]
            value = float(match.group(3)) * factor
            lines[index] = f"{match.group(1)}{value:.6g}{match.group(4)}"
            seen.add(level)
            print(f"late_kit: setRC.tcl: M{level} capacitance {match.group(3)} x{factor} = {value:.6g}")
            continue
        match = wire_rc.match(line)
        if match:
            kind = match.group(2)
            factor = SIGNAL_FACTOR if kind == "signal" else CLOCK_FACTOR
            value = float(match.group(3)) * factor
            lines[index] = f"{match.group(1)}{value:.6g}{match.group(4)}"
            wires.add(kind)
            print(f"late_kit: setRC.tcl: {kind} wire capacitance {match.group(3)} x{factor} = {value:.6g}")
    missing = [f"M{level}" for level in sorted(set(FACTORS) - seen)] + sorted({"signal", "clock"} - wires)
    if missing:
        raise KitError(f"{source}: no capacitance for {', '.join(missing)}")
    lines.insert(0, "# Late release: wire capacitance x1.12 on M1 to M3 and x1.08 on M4 to M7")
    write_text(os.path.join(out, "setRC.tcl"), "\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the late kit release from the installed ASAP7 kit")
    parser.add_argument("out", nargs="?", help="folder for the late kit, outside the repository")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"),
                        help="installed ASAP7 platform folder")
    parser.add_argument("--banned", default=BANNED_LIST, help="list of banned cells, one glob a line")
    parser.add_argument("--digest", metavar="FILE", help="only bring FILE, a digest of every input, up to date")
    args = parser.parse_args()
    if (args.out is None) == (args.digest is None):
        parser.error("give either the output folder or --digest")

    if args.digest:
        try:
            write_digest(args.kit, args.banned, args.digest)
        except OSError as error:
            print(f"late_kit: FAIL, {error}")
            return 1
        return 0

    # Refuse a folder of a work tree that git would take in, since no kit file may enter the
    # repository. An ignored folder, such as build/ in a fresh clone, is accepted.
    out = os.path.realpath(args.out)
    folder = out
    while folder != os.path.dirname(folder):
        if os.path.exists(os.path.join(folder, ".git")):
            ignored = subprocess.run(["git", "-C", folder, "check-ignore", "-q", "--no-index", out],
                                     capture_output=True)
            if ignored.returncode == 1:
                print(f"late_kit: FAIL, {out} lies inside the work tree {folder} and is not ignored")
                return 1
            if ignored.returncode != 0:
                print(f"late_kit: FAIL, git could not tell whether {out} is ignored: "
                      f"{ignored.stderr.decode().strip()}")
                return 1
            break
        folder = os.path.dirname(folder)
    print(f"late_kit: reading {args.kit} and {args.banned}, writing {out}")
    staging = out + ".partial"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    try:
        banned = read_banned(args.banned, args.kit)
        print(f"late_kit: {args.banned} bans {sum(len(names) for names in banned.values())} kit cells")
        write_liberty(args.kit, staging, banned)
        scale_rules(args.kit, staging)
        scale_layer_values(args.kit, staging)
    except (KitError, ListError, OSError, ValueError) as error:
        print(f"late_kit: FAIL, {error}")
        shutil.rmtree(staging, ignore_errors=True)
        return 1

    # Replace the old kit only once the new one is whole
    shutil.rmtree(out, ignore_errors=True)
    os.rename(staging, out)
    print(f"late_kit: PASS, late kit written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
