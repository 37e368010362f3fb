#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"{args.netlist}: no module header")
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        sys.exit(f"{args.netlist}: more than one module, expected a flat netlist")

    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"{args.netlist}: no port {port}")
        ports.remove(port)

        # the declaration stays as a wire, so assignments and pins that use the name still connect
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"{args.netlist}: no output declaration of {port}")

    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(ports) + text[end:]

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
