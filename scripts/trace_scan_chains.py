#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from scan_in[i] to scan_out[i].

Writes one hex line per chain for the shift testbench: bit 31 is set when the
chain inverts, the low bits give its length in flops.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)", re.S)
FIRST_STAGE = re.compile(r"\.stage(\$|\[)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)

# cells that pass the scan data on: input pin, output pin, inverting
PASS_CELLS = [
    ("sg13g2_buf_*", "A", "X", False),
    ("sg13g2_dlygate*", "A", "X", False),
    ("sg13g2_inv_*", "A", "Y", True),
    ("sg13g2_dllrq_*", "D", "Q", False),
]


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    with open(path) as source:
        text = source.read()

    cells = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "assign", "input", "output", "wire"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body) if not net.startswith("{")}
        name = net_name(name)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))

    aliases = defaultdict(list)
    for left, right in ASSIGN.findall(text):
        aliases[net_name(right)].append(net_name(left))
    return cells, loads, aliases


def pass_cell(master):
    for pattern, input_pin, output_pin, inverting in PASS_CELLS:
        if fnmatch.fnmatch(master, pattern):
            return input_pin, output_pin, inverting
    return None


def next_stops(net, cells, loads, aliases):
    """Scan flops (by SCD) and ports reached from a net through buffers, inverters and latches."""
    stops = []
    latches = 0
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            # a port net named as the port, driven straight by a buffer or inverter
            stops.append(("port", current, inverted))
        for alias in aliases.get(current, []):
            stops.append(("port", alias, inverted))
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if master.startswith("sg13g2_sdf") and pin == "SCD":
                stops.append(("flop", name, inverted))
                continue
            through = pass_cell(master)
            if through and pin == through[0] and through[1] in pins:
                if master.startswith("sg13g2_dllrq"):
                    latches += 1
                pending.append((pins[through[1]], inverted ^ through[2]))
    return stops, latches


def trace(chain, cells, loads, aliases, limit):
    net = f"scan_in[{chain}]"
    inverted = False
    flops = []
    latches = 0
    while True:
        stops, passed = next_stops(net, cells, loads, aliases)
        latches += passed
        ports = [stop for stop in stops if stop[0] == "port" and stop[1].startswith("scan_out")]
        flop_stops = [stop for stop in stops if stop[0] == "flop"]
        if len(flop_stops) + len(ports) != 1:
            found = ", ".join(stop[1] for stop in flop_stops + ports) or "nothing"
            after = flops[-1] if flops else net
            raise ValueError(f"chain {chain}: after {after} the scan path reaches {found}")
        kind, name, flipped = (flop_stops + ports)[0]
        inverted ^= flipped
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain}: ends at {name}")
            if flops and FIRST_STAGE.search(flops[-1]):
                raise ValueError(f"chain {chain}: ends on the first stage of a synchronizer, {flops[-1]}")
            return flops, latches, inverted
        flops.append(name)
        if len(flops) > limit:
            raise ValueError(f"chain {chain}: longer than {limit} flops, a loop")
        net = cells[name][1].get("Q")
        if net is None:
            raise ValueError(f"chain {chain}: {name} has no Q connection")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("lengths", help="hex file for the testbench")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--off-chain", action="append", default=[],
                        help="instance pattern of registers that may stay off the chains")
    args = parser.parse_args()

    cells, loads, aliases = read_netlist(args.netlist)
    failed = False
    on_chain = set()
    lines = []
    for chain in range(args.chains):
        try:
            flops, latches, inverted = trace(chain, cells, loads, aliases, len(cells))
        except ValueError as error:
            print(f"scan chains: {error}")
            failed = True
            lines.append("0")
            continue
        on_chain.update(flops)
        lines.append(f"{(int(inverted) << 31) | len(flops):08x}")
        print(f"chain {chain:2d}: {len(flops)} flops, {latches} lockup latches, "
              f"{'inverting' if inverted else 'not inverting'}")

    registers = [name for name, (master, _) in cells.items() if re.match(r"sg13g2_s?df", master)]
    off_chain = [name for name in registers if name not in on_chain
                 and not any(fnmatch.fnmatch(name, pattern) for pattern in args.off_chain)]
    print(f"scan chains: {len(on_chain)} of {len(registers)} registers on the chains, "
          f"{len(off_chain)} off the chains outside the exclusions")
    for name in off_chain[:20]:
        print(f"  off the chains: {cells[name][0]} {name}")
    if off_chain:
        failed = True

    with open(args.lengths, "w") as target:
        target.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
