#!/usr/bin/env python3
"""Copy a netlist without some output ports"""

import re
import sys


def strip(text, port):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("strip_ports.py: no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"strip_ports.py: {port} is not a port of the netlist")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Keep the net, now internal
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
    if count != 1:
        sys.exit(f"strip_ports.py: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: strip_ports.py NETLIST COPY [PORT ...]")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as netlist:
        text = netlist.read()
    for port in ports:
        text = strip(text, port)
        print(f"strip: removed output {port}")
    with open(copy, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
