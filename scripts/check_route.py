#!/usr/bin/env python3
"""Fail a routed layout on router violations, unrouted nets or negative slack that signoff/pending does not list.

A slack miss is listed either by sign-off's own row (efec:slack:...) or, where the flow's timing misses but
sign-off's meets on the same layout, by a row of the project's own (flow:slack:...) that gives both figures,
which sign-off does not read.

Usage: check_route.py FINAL_SUMMARY PENDING FINAL_SETUP_REPORT FINAL_HOLD_REPORT
Router violations and unrouted nets come from the final stage's summary, which counts them on the final
database after the routing of every ECO. Slack comes from the final stage's setup and hold reports.
"""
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


def slack_listed(keys, check):
    """A slack miss: sign-off's own row, or the project's flow:slack row of the same name."""
    return listed(keys, check) or listed(keys, check.replace("efec:", "flow:", 1))


def worst_slack(path):
    """The lowest slack in a timing report, or None if the report holds no slack line."""
    slacks = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                slacks.append(float(match.group(1)))
    return min(slacks) if slacks else None


def main(summary_path, pending_path, setup_report, hold_report):
    try:
        figures = dict(line.split()[:2] for line in open(summary_path) if line.strip())
    except (FileNotFoundError, ValueError) as error:
        print(f"check_route: cannot read {summary_path}: {error}")
        return 1
    missing = [name for name in ("router_violations", "unrouted_nets") if name not in figures]
    if missing:
        print("check_route: summary lacks " + ", ".join(missing))
        return 1
    for name, path in (("setup_wns", setup_report), ("hold_wns", hold_report)):
        try:
            value = worst_slack(path)
        except FileNotFoundError as error:
            print(f"check_route: cannot read {path}: {error}")
            return 1
        if value is None:
            print(f"check_route: no slack in {path}")
            return 1
        figures[name] = str(value)
    keys = pending_keys(pending_path)
    misses = []
    if int(float(figures["router_violations"])) > 0 and not listed(keys, "efec:routing"):
        misses.append(f"{figures['router_violations']} router violations")
    if int(float(figures["unrouted_nets"])) > 0:
        misses.append(f"{figures['unrouted_nets']} unrouted nets")
    if float(figures["setup_wns"]) < 0 and not slack_listed(keys, "efec:slack:setup/otu3/slow_1p08V_125C"):
        misses.append(f"setup slack {figures['setup_wns']} ns")
    if float(figures["hold_wns"]) < 0 and not slack_listed(keys, "efec:slack:hold/otu3/fast_1p32V_m40C"):
        misses.append(f"hold slack {figures['hold_wns']} ns")
    for name, value in figures.items():
        print(f"check_route: {name} {value}")
    for miss in misses:
        print("check_route: MISS " + miss)
    print("check_route: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print(__doc__)
        sys.exit(1)
    sys.exit(main(*sys.argv[1:5]))
