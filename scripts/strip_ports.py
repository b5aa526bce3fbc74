#!/usr/bin/env python3
"""Copy a flat netlist with some output ports made inner wires and cells without connections left out.

Usage: strip_ports.py NETLIST OUT PORT..
"""

import pathlib
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = pathlib.Path(source).read_text()

    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)\\?{re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text)
        if count != 1:
            sys.exit(f"strip_ports: output {port} not declared once in {source}")
        header = re.compile(rf"(module\s+\S+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        kept = [name for name in names if name not in (port, f"\\{port}")]
        text = text[:match.start(2)] + ", ".join(kept) + text[match.end(2):]

    # Tap, fill and decap cells have no connections and no function
    text = re.sub(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*\n", "", text, flags=re.M)

    pathlib.Path(target).write_text(text)


if __name__ == "__main__":
    main()
