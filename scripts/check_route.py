#!/usr/bin/env python3
"""Fail a routed layout on router violations, unrouted nets or negative slack that signoff/pending does not list."""
import re
import sys


def pending_keys(path):
    keys = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.append(words[0])
    except FileNotFoundError:
        pass
    return keys


def listed(keys, check):
    return any(re.fullmatch(key.replace("*", ".*"), check) for key in keys)


def main(summary_path, pending_path):
    try:
        figures = dict(line.split()[:2] for line in open(summary_path) if line.strip())
    except (FileNotFoundError, ValueError) as error:
        print(f"check_route: cannot read {summary_path}: {error}")
        return 1
    needed = ["setup_wns", "hold_wns", "router_violations", "unrouted_nets"]
    missing = [name for name in needed if name not in figures]
    if missing:
        print("check_route: summary lacks " + ", ".join(missing))
        return 1
    keys = pending_keys(pending_path)
    misses = []
    if int(float(figures["router_violations"])) > 0 and not listed(keys, "efec:routing"):
        misses.append(f"{figures['router_violations']} router violations")
    if int(float(figures["unrouted_nets"])) > 0:
        misses.append(f"{figures['unrouted_nets']} unrouted nets")
    if float(figures["setup_wns"]) < 0 and not listed(keys, "efec:slack:setup/otu3/slow_1p08V_125C"):
        misses.append(f"setup slack {figures['setup_wns']} ns")
    if float(figures["hold_wns"]) < 0 and not listed(keys, "efec:slack:hold/otu3/fast_1p32V_m40C"):
        misses.append(f"hold slack {figures['hold_wns']} ns")
    for name, value in figures.items():
        print(f"check_route: {name} {value}")
    for miss in misses:
        print("check_route: MISS " + miss)
    print("check_route: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
