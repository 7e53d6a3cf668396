#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports of its top turned into inner wires."""

import re
import sys


def strip(text, top, names):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"strip_ports: no module {top}")
    ports = [port.strip() for port in header[1].split(",") if port.strip()]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"strip_ports: {top} has no port {', '.join(missing)}")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"\1wire\2{name};", text, count=1, flags=re.M)
        if not count:
            sys.exit(f"strip_ports: {name} is no output of {top}")
    return text


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py IN.v OUT.v TOP [PORT..]")
    source, target, top, *names = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, top, names))
