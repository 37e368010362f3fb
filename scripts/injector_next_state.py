#!/usr/bin/env python3
"""Compare each error-injector register's next state in a netlist with the RTL's, from every state."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SLOTS = 4
WIDTHS = {"state": 48, "position": 7, "hit": 1}
GATED = ("state", "position", "hit")

# injector inputs and the registers of other units that drive them in the netlist
DRIVERS = [
    (r"u_ring_core_access\.injector_enable", "inject_enable"),
    (r"u_ring_core_access\.injector_threshold\[(\d+)\]", r"inject_threshold[\1]"),
    (r"u_ring_core_access\.injector_seed\[(\d+)\]", r"inject_seed[\1]"),
    (r"u_reencoder\.u_inner_encoder\.word_out\[(\d+)\]", r"data_in[\1]"),
    (r"u_reencoder\.u_inner_encoder\.pos_out\[29\]", "sof_in"),
]

FLOPS = ("sg13g2_dfrbp", "sg13g2_sdfrbp")
GATE_CELL = "u_error_injector.u_clock_gate.u_cell"


def liberty_cells(path):
    cells = {}
    text = Path(path).read_text()
    for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = re.match(r'\s*"?(\w+)', block).group(1)
        pins = {}
        for match in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', block):
            body = block[match.end():match.end() + 3000]
            direction = re.search(r'direction\s*:\s*"?(\w+)', body)
            function = re.search(r'function\s*:\s*"([^"]*)"', body)
            pins[match.group(1)] = (direction and direction.group(1), function and function.group(1))
        cells[name] = pins
    return cells


def read_netlist(path):
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(Path(path).read_text()):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)", body, re.S)}
        yield cell, name.lstrip("\\"), pins


def verilog_function(function, pins, signal):
    # liberty writes AND as *, & or a space
    text = re.sub(r"(?<=[\w)])\s+(?=[\w(!])", "*", function.strip())
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Z]\w*)\b", lambda match: signal(pins[match.group(1)]), text)


# (register, slot, bit) of a flop name such as u_error_injector.state[2][14]$_DFFE_PN0P_
def register_of(name):
    match = re.match(r"u_error_injector\.(\w+)(?:\[(\d+)\])?(?:\[(\d+)\])?(\$.*)?$", name)
    if not match:
        return None
    register, first, second = match.group(1), match.group(2), match.group(3)
    if register in WIDTHS:
        return register, int(first), int(second or 0)
    return register, None, None if first is None else int(first)


# the RTL reader flattens an unpacked array with element 0 in the top bits, while synthesis names each flop
# by its element; the flattened pairing takes hit's bit index for the slot, as a pairing by name does
def rtl_bit(register, slot, bit, pairing):
    if slot is None:
        return "" if bit is None else f"[{bit}]"
    if pairing == "flattened" and WIDTHS[register] == 1:
        return f"[{slot}]"
    return f"[{(SLOTS - 1 - slot) * WIDTHS[register] + bit}]"


def extract_cone(cells, netlist):
    instances = list(read_netlist(netlist))
    driver = {}
    for index, (cell, _, pins) in enumerate(instances):
        for pin, net in pins.items():
            if cells[cell].get(pin, (None,))[0] == "output":
                driver[net] = index
    flops = [(name, pins) for cell, name, pins in instances if cell.startswith(FLOPS) and register_of(name)]
    gates = [pins for cell, name, pins in instances if name == GATE_CELL]
    if not flops or len(gates) != 1:
        sys.exit(f"{netlist}: no injector registers or no single {GATE_CELL}")

    # a leaf is named by the register that drives it, since the layout may rename a register's output net
    seen, leaves, used = set(), {}, set()
    stack = [pins["D"] for _, pins in flops] + [gates[0]["GATE"]]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        index = driver.get(net)
        if index is None:
            leaves[net] = net.lstrip("\\").strip()
            continue
        if instances[index][0].startswith(FLOPS):
            leaves[net] = instances[index][1]
            continue
        used.add(index)
        cell, _, pins = instances[index]
        stack += [other for pin, other in pins.items() if cells[cell].get(pin, (None,))[0] == "input"]

    names = {}

    def signal(net):
        return names.setdefault(net, f"n{len(names)}")

    lines = []
    for index in sorted(used):
        cell, _, pins = instances[index]
        for pin, (direction, function) in cells[cell].items():
            if direction == "output" and pin in pins:
                lines.append(f"  assign {signal(pins[pin])} = {verilog_function(function, pins, signal)};")
    return flops, gates[0]["GATE"], leaves, names, lines, signal


def write_miter(folder, cells, netlist, pairing):
    flops, gate, leaves, names, lines, signal = extract_cone(cells, netlist)
    inputs = {}
    for net in sorted(leaves):
        label = leaves[net]
        found = register_of(label)
        if found:
            register, slot, bit = found
            inputs[signal(net)] = f"q_{register}{rtl_bit(register, slot, bit, pairing)}"
            continue
        label = re.sub(r"\$.*$", "", label)
        for pattern, port in DRIVERS:
            if re.fullmatch(pattern, label):
                inputs[signal(net)] = re.sub(pattern, port, label)
                break
        else:
            sys.exit(f"{netlist}: the injector reads {label}, which is neither its own register nor a known driver")

    nets = [signal(pins["D"]) for _, pins in flops] + [signal(gate)]
    outputs = [f"d{index}" for index in range(len(flops))] + ["gate_enable"]
    side = [f"module netlist_side ({', '.join([*inputs, *outputs])});"]
    side += [f"  input {net};" for net in inputs] + [f"  output {port};" for port in outputs]
    side += [f"  wire {', '.join(sorted(set(names.values()) - set(inputs)))};", *lines]
    side += [f"  assign {port} = {net};" for port, net in zip(outputs, nets)] + ["endmodule"]

    widths = {"state": 48 * SLOTS, "position": 7 * SLOTS, "hit": SLOTS, "data_out": 320, "enable_previous": 1, "sof_out": 1}
    miter = ["module miter (input inject_enable, input [31:0] inject_threshold, input [31:0] inject_seed,",
             "    input [319:0] data_in, input sof_in,",
             "    " + ", ".join(f"input [{width - 1}:0] q_{name}" for name, width in widths.items()) + ",",
             f"    output [{len(flops) - 1}:0] differs);"]
    miter += [f"  wire [{width - 1}:0] r_{name};" for name, width in widths.items()]
    miter += [f"  wire [{len(flops) - 1}:0] d;", "  wire rtl_gate, netlist_gate;"]
    miter += ["  rtl_side rtl (.clk(1'b0), .scan_en(1'b0), .inject_enable(inject_enable), .inject_threshold(inject_threshold),",
              "    .inject_seed(inject_seed), .data_in(data_in), .sof_in(sof_in), .\\u.u_clock_gate.enable (rtl_gate),",
              "    " + ", ".join(f".\\u.{name}.q (q_{name}), .\\u.{name}.d (r_{name})" for name in widths) + ");"]
    miter += ["  netlist_side netlist (" + ", ".join([f".{net}({port})" for net, port in inputs.items()]
                                                  + [f".d{index}(d[{index}])" for index in range(len(flops))]
                                                  + [".gate_enable(netlist_gate)"]) + ");"]

    labels = []
    for name, pins in flops:
        register, slot, bit = register_of(name)
        index = rtl_bit(register, slot, bit, pairing)
        rtl_next, netlist_next, held = f"r_{register}{index}", f"d[{len(labels)}]", f"q_{register}{index}"
        if register in GATED:
            rtl_next = f"(rtl_gate ? {rtl_next} : {held})"
            netlist_next = f"(netlist_gate ? {netlist_next} : {held})"
        miter.append(f"  assign differs[{len(labels)}] = {rtl_next} != {netlist_next};")
        labels.append(name.split("$")[0])
    miter.append("endmodule")
    (folder / "miter.v").write_text("\n".join(side + [""] + miter) + "\n")
    return labels


# the clock gate passes the clock, and its enable is compared as the load condition of the gated registers
RTL_TOP = """module clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gated_clk);
    assign gated_clk = clk;
endmodule

module rtl_side (input logic clk, input logic scan_en, input logic inject_enable, input logic [31:0] inject_threshold,
    input logic [31:0] inject_seed, input logic [319:0] data_in, input logic sof_in);
    error_injector u (.clk(clk), .rst_n(1'b1), .scan_en(scan_en), .inject_enable(inject_enable),
        .inject_threshold(inject_threshold), .inject_seed(inject_seed), .data_in(data_in), .sof_in(sof_in),
        .data_out(), .sof_out(), .inject_count());
endmodule
"""


def solve(folder, name, prepare, goals):
    script = prepare + ["sat " + " ".join(f"-prove differs[{index}] 0" for index in goal) for goal in goals]
    (folder / f"{name}.ys").write_text("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", str(folder / f"{name}.log"), "-s", str(folder / f"{name}.ys")],
                         capture_output=True, text=True)
    results = re.findall(r"SAT proof finished - (no model found|model found)", (folder / f"{name}.log").read_text())
    if run.returncode != 0 or len(results) != len(goals):
        sys.exit(f"yosys stopped before every register was compared; see {folder / name}.log")
    return [result == "model found" for result in results]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--rtl", default="rtl/error_injector.sv")
    parser.add_argument("--liberty", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--pairing", choices=("slot", "flattened"), default="slot",
                        help="hit[s] against the RTL's slot s, or against bit s of the RTL's flattened hit")
    parser.add_argument("--work", help="folder for the generated files (default: a temporary one)")
    arguments = parser.parse_args()

    folder = Path(arguments.work or tempfile.mkdtemp(prefix="injector_next_state."))
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "rtl_side.sv").write_text(RTL_TOP)
    labels = write_miter(folder, liberty_cells(arguments.liberty), arguments.netlist, arguments.pairing)

    # every flop becomes a Q input and a D output
    prepare = [f"read_slang --top rtl_side {Path(arguments.rtl).resolve()} {folder / 'rtl_side.sv'}",
               "hierarchy -top rtl_side", "proc", "flatten", "opt_expr", "opt_dff", "dffunmap", "expose w:u.u_clock_gate.enable",
               "expose -evert-dff", "opt_clean -purge", f"write_verilog -noattr {folder / 'rtl_side.v'}", "design -reset",
               f"read_verilog {folder / 'rtl_side.v'} {folder / 'miter.v'}", "hierarchy -top miter", "flatten", "opt -fast"]

    groups = {}
    for index, label in enumerate(labels):
        register, slot, bit = register_of(label)
        if register == "data_out":
            slot = (319 - bit) // 80
        groups.setdefault((register, slot), []).append(index)

    # whole groups first, then each bit of a group that differs
    keys = sorted(groups, key=lambda key: (key[0], -1 if key[1] is None else key[1]))
    failing = [key for key, differs in zip(keys, solve(folder, "groups", prepare, [groups[key] for key in keys])) if differs]
    bits = [index for key in failing for index in groups[key]]
    differing = {index for index, differs in zip(bits, solve(folder, "bits", prepare, [[index] for index in bits]) if bits else []) if differs}

    print(f"{'register':<16} {'slot':>4} {'bits':>5} {'differ':>6}")
    for register, slot in keys:
        indices = groups[register, slot]
        count = sum(index in differing for index in indices)
        print(f"{register:<16} {'-' if slot is None else slot:>4} {len(indices):>5} {count:>6}")
    print(f"{len(differing)} of {len(labels)} injector registers differ from the RTL ({arguments.pairing} pairing)")
    for index in sorted(differing)[:8]:
        print(f"  {labels[index]}")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
