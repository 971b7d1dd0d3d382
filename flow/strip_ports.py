#!/usr/bin/env python3
# ==============================================================================
# strip_ports.py
# Copy of a flat netlist without some output ports
# ==============================================================================

import argparse
import re
import sys


def strip(text, ports):
    header_end = text.index(";")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, count = re.subn(rf"\s*\\?\b{re.escape(port)}\b\s*,|,\s*\\?\b{re.escape(port)}\b(?=\s*\))", "", header)
        if not count:
            sys.exit(f"strip_ports: {port} is not a port of the top module")
        body, count = re.subn(rf"^\s*output\s+(\[\d+:\d+\]\s+)?{re.escape(port)}\s*;\n", "", body, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: {port} is declared {count} times as an output")
        body = re.sub(rf"^\s*assign\s+{re.escape(port)}(\[\d+\])?\s*=.*;\n", "", body, flags=re.M)
        if re.search(rf"\.\w+\(\s*{re.escape(port)}(\[\d+\])?\s*\)", body):
            sys.exit(f"strip_ports: {port} is wired to a cell pin; only assigned ports can be taken off")
    return header + body


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist without some output ports.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()
    open(args.copy, "w").write(strip(text, args.port))


if __name__ == "__main__":
    main()
