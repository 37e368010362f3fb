#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""
import re
import sys

HALO_UM = 20.0
UTILIZATION_RANGE = (0.50, 0.66)
CHAINS = 16
SIGNAL_LAYERS = "Metal2-Metal5"
NORTH = re.compile(r"^(ring_|scan_|rst_n$|mode_otu3$)")


def parse_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "units": None, "die": None, "rows": 0}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                design["die"] = numbers
            elif words[0] == "ROW":
                design["rows"] += 1
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                if words[0] == "-":
                    current = words[1]
                    design["components"][current] = {"master": words[2]}
                if "PLACED" in words or "FIXED" in words:
                    key = "PLACED" if "PLACED" in words else "FIXED"
                    i = words.index(key)
                    design["components"][current]["at"] = (float(words[i + 2]), float(words[i + 3]))
                    design["components"][current]["orient"] = words[i + 5]
            elif section == "PINS":
                if words[0] == "-":
                    current = words[1]
                    design["pins"][current] = {}
                if "PLACED" in words or "FIXED" in words:
                    key = "PLACED" if "PLACED" in words else "FIXED"
                    i = words.index(key)
                    design["pins"][current]["at"] = (float(words[i + 2]), float(words[i + 3]))
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    design["nets"][current] = []
                design["nets"].setdefault(current, [])
                for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    design["nets"][current].append(match.groups())
    return design


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main(def_path, lef_paths, setup_path):
    misses = []
    design = parse_def(def_path)
    if not design["units"] or not design["die"] or not design["components"]:
        print("check_floorplan: DEF could not be read")
        return 1
    unit = design["units"]
    sizes = read_lef_sizes(lef_paths)
    x0, y0, x1, y1 = [v / unit for v in design["die"][:4]]
    die_w, die_h = x1 - x0, y1 - y0

    macros = {n: c for n, c in design["components"].items() if c["master"].startswith("RM_IHPSG13_")}
    if len(macros) != 12:
        misses.append(f"{len(macros)} macros, expected 12")
    macro_area = 0.0
    keepouts = []
    for name, comp in macros.items():
        if comp.get("orient") not in ("N", "FS"):
            misses.append(f"macro {name} orientation {comp.get('orient')} is not R0 or MX")
        w, h = sizes[comp["master"]]
        x, y = [v / unit for v in comp["at"]]
        macro_area += (w + 2 * HALO_UM) * (h + 2 * HALO_UM)
        keepouts.append((x - HALO_UM, y - HALO_UM, x + w + HALO_UM, y + h + HALO_UM))

    cell_area = 0.0
    intruders = 0
    for name, comp in design["components"].items():
        if name in macros or "at" not in comp:
            continue
        if comp["master"] not in sizes:
            misses.append(f"no LEF size for {comp['master']}")
            break
        w, h = sizes[comp["master"]]
        if comp["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cell_area += w * h
        x, y = [v / unit for v in comp["at"]]
        cx, cy = x + w / 2, y + h / 2
        for box in keepouts:
            if box[0] < cx < box[2] and box[1] < cy < box[3]:
                intruders += 1
                break
    if intruders:
        misses.append(f"{intruders} cells inside macro halos")
    core_area = (die_w - 60) * (die_h - 60)
    utilization = cell_area / (core_area - macro_area)
    print(f"check_floorplan: die {die_w:.1f} x {die_h:.1f} um, aspect {die_w / die_h:.2f}, "
          f"utilization outside macros {100 * utilization:.1f}%")
    if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
        misses.append(f"utilization {100 * utilization:.1f}% outside {UTILIZATION_RANGE}")
    if not 1.2 <= die_w / die_h <= 1.4:
        misses.append(f"aspect {die_w / die_h:.2f} is not about 1.3")

    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if "at" not in pin:
            misses.append(f"pin {name} not placed")
            continue
        x, y = [v / unit for v in pin["at"]]
        if name.startswith("rx_") or name in ("rx3_clk", "rx2_clk"):
            side_ok = x < x0 + 5
        elif name.startswith("tx_"):
            side_ok = x > x1 - 5
        elif NORTH.match(name):
            side_ok = y > y1 - 5
        else:
            side_ok = False
        if not side_ok:
            misses.append(f"pin {name} at ({x:.1f}, {y:.1f}) on the wrong side")

    # each scan_out port must be driven by a scan flop, through buffers at most
    net_of = {}
    for net, members in design["nets"].items():
        for member in members:
            net_of[member] = net
    stitched = 0
    for chain in range(CHAINS):
        net = net_of.get(("PIN", f"scan_out[{chain}]"))
        found = False
        for _ in range(20):
            if net is None:
                break
            outputs = [(c, p) for c, p in design["nets"][net]
                       if c != "PIN" and p in ("Q", "X", "Y")]
            if not outputs:
                break
            component, pin = outputs[0]
            master = design["components"].get(component, {}).get("master", "")
            if pin == "Q" and master.startswith("sg13g2_sdfrbp"):
                found = True
                break
            if (pin == "X" and master.startswith("sg13g2_buf")) or (pin == "Y" and master.startswith("sg13g2_inv")):
                net = net_of.get((component, "A"))
                continue
            break
        stitched += found
    print(f"check_floorplan: {stitched} of {CHAINS} scan chains end on a scan flop")
    if stitched != CHAINS:
        misses.append(f"{stitched} scan chains stitched, expected {CHAINS}")

    setup = open(setup_path).read()
    if f"-signal {SIGNAL_LAYERS}" not in setup:
        misses.append(f"flow settings do not restrict signal routing to {SIGNAL_LAYERS}")

    for miss in misses[:40]:
        print("check_floorplan: MISS " + miss)
    print("check_floorplan: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        print("usage: check_floorplan.py DEF SETUP.tcl LEF...")
        sys.exit(1)
    sys.exit(main(sys.argv[1], sys.argv[3:], sys.argv[2]))
