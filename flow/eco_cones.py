#!/usr/bin/env python3
"""Fan-in cones for a functional ECO"""

import argparse
import glob
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)")


def fail(message):
    sys.exit(f"eco_cones: {message}")


# Read pin directions and block masters from LEF
def read_lef_pins(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                    macro = None
    return directions, blocks


# Strip the Verilog escape from a name
def plain(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


# Read a flat Yosys netlist into ports and cells
def read_netlist(path):
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
    ports = {}
    cells = {}
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
        if not tokens or tokens[0] in ("module", "wire"):
            continue
        if tokens[0] == "assign":
            fail(f"{path}: assign statements are not handled ({statement.strip()[:80]})")
        if tokens[0] in ("input", "output", "inout"):
            direction = tokens[0]
            width = None
            rest = tokens[1:]
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                width = (msb, lsb)
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                name = plain(name)
                if width:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
            continue
        master = tokens[0]
        name = plain(tokens[1])
        if tokens[2] != "(":
            fail(f"{path}: cannot read the statement near {name}")
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                fail(f"{path}: {name}: positional connections are not handled")
            pin = tokens[index + 1]
            index += 3
            if tokens[index] == "{":
                bits = []
                index += 1
                while tokens[index] != "}":
                    if tokens[index] != ",":
                        bits.append(tokens[index])
                    index += 1
                index += 2
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = plain(bit)
            elif tokens[index] == ")":
                index += 1
            else:
                pins[pin] = plain(tokens[index])
                index += 2
        cells[name] = (master, pins)
    return ports, cells


def pattern_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")


# Escape brackets as read_verilog does in instance names
def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if re.search(r"[{}]|\\$", text):
        fail(f"name {text} cannot be quoted for Tcl")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read pin directions and both netlists
    lef_files = [path for pattern in args.lef for path in glob.glob(pattern)]
    directions, blocks = read_lef_pins(lef_files)
    print(f"eco_cones: {len(directions)} masters from {len(lef_files)} LEF files")
    old_ports, old_cells = read_netlist(args.old)
    print(f"eco_cones: {len(old_cells)} cells in {args.old}")
    new_ports, new_cells = read_netlist(args.new)
    print(f"eco_cones: {len(new_cells)} cells in {args.new}")

    def is_output(master, pin):
        if master not in directions:
            fail(f"no LEF view of {master}")
        base = pin.split("[")[0]
        direction = directions[master].get(pin, directions[master].get(base))
        if direction is None:
            fail(f"{master} has no pin {pin}")
        return direction == "OUTPUT"

    def is_flop(master):
        return bool(SEQUENTIAL.match(master))

    # Index drivers and loads of the patched netlist
    driver = {}
    loads = {}
    for name, (master, pins) in new_cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # Select the changed registers and ports
    registers = []
    for pattern in args.registers:
        regex = pattern_regex(pattern)
        found = sorted(name for name, (master, _) in new_cells.items() if is_flop(master) and regex.match(name))
        if not found:
            fail(f"no register of the patched netlist matches {pattern}")
        registers.extend(name for name in found if name not in registers)
    ports = []
    for pattern in args.ports:
        regex = pattern_regex(pattern)
        found = sorted(name for name, direction in new_ports.items() if direction == "output" and regex.match(name))
        if not found:
            fail(f"no output port of the patched netlist matches {pattern}")
        ports.extend(name for name in found if name not in ports)
    for name in registers:
        master = new_cells[name][0]
        if not master.startswith("DFFHQN"):
            fail(f"changed register {name} is a {master}, not a DFFHQN flop")

    # Walk each endpoint's fan-in back to flops, macros, ports and constants
    gates = {}
    boundary = {}
    constants = set()
    stack = []
    for name in registers:
        stack.append(new_cells[name][1]["D"])
    for port in ports:
        stack.append(port)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.match(r"^\d+'[bhdo]", net):
            constants.add(net)
            continue
        if net not in driver:
            if new_ports.get(net) == "input":
                boundary[net] = ("port", net, "")
                continue
            fail(f"net {net} in a changed cone has no driver")
        name, pin = driver[net]
        master, pins = new_cells[name]
        if is_flop(master) or master in blocks:
            kind = "macro" if master in blocks else "flop"
            boundary[net] = (kind, name, pin)
            continue
        gates[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if not is_output(master, input_pin):
                stack.append(input_net)

    # Classify the changed registers
    new_registers = [name for name in registers if name not in old_cells]
    kept_registers = [name for name in registers if name in old_cells]
    for name in new_registers:
        for load, pin in loads.get(new_cells[name][1].get("QN", ""), []):
            if load not in gates and load not in registers:
                fail(f"new register {name} is read by {load}, outside the changed cones")

    # Every boundary outside the new registers must be in the 1.0 netlist
    for net, (kind, name, pin) in boundary.items():
        if kind == "port" and name not in old_ports:
            fail(f"boundary port {name} is not in the 1.0 netlist")
        if kind in ("flop", "macro") and name not in old_cells and name not in new_registers:
            fail(f"boundary {kind} {name} is not in the 1.0 netlist and is not a changed register")
        if kind == "flop" and name in old_cells and old_cells[name][0] != new_cells[name][0]:
            print(f"eco_cones: note: boundary flop {name} is {old_cells[name][0]} in 1.0 and "
                  f"{new_cells[name][0]} now")

    # List registers that differ between the netlists but are not changed
    old_flops = {name for name, (master, _) in old_cells.items() if is_flop(master)}
    new_flops = {name for name, (master, _) in new_cells.items() if is_flop(master)}
    unlisted = sorted((new_flops - old_flops) - set(registers))
    dropped = sorted(old_flops - new_flops)
    for name in unlisted:
        print(f"eco_cones: warning: register {name} is new in the patched netlist but not a changed register")
    for name in dropped:
        print(f"eco_cones: warning: register {name} of 1.0 is not in the patched netlist")

    # Old cones in the 1.0 netlist, for the report
    old_driver = {}
    for name, (master, pins) in old_cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                old_driver[net] = name
    old_cone = set()
    stack = [old_cells[name][1]["D"] for name in kept_registers] + [port for port in ports if port in old_ports]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in old_driver:
            continue
        seen.add(net)
        name = old_driver[net]
        master, pins = old_cells[name]
        if is_flop(master) or master in blocks:
            continue
        old_cone.add(name)
        stack.extend(input_net for input_pin, input_net in pins.items() if not is_output(master, input_pin))

    # Write the cones as Tcl lists
    with open(args.out, "w") as out:
        out.write("set eco_registers {\n")
        for name in registers:
            master, pins = new_cells[name]
            state = "new" if name in new_registers else "kept"
            clock = pins.get("CLK", "")
            out.write(f"    {{{tcl_word(db_name(name))} {master} {state} {tcl_word(clock)} "
                      f"{tcl_word(pins.get('D', ''))} {tcl_word(pins.get('QN', ''))}}}\n")
        out.write("}\n")
        out.write("set eco_ports {\n")
        for port in ports:
            out.write(f"    {{{tcl_word(port)} {tcl_word(port)}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name in sorted(gates):
            master, pins = gates[name]
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_boundary {\n")
        for net in sorted(boundary):
            kind, name, pin = boundary[net]
            if kind != "port":
                name = db_name(name)
            out.write(f"    {{{tcl_word(net)} {kind} {tcl_word(name)} {tcl_word(pin)}}}\n")
        out.write("}\n")
        out.write(f"set eco_constants {{{' '.join(sorted(constants))}}}\n")
        out.write(f"set eco_old_cone_cells {len(old_cone)}\n")
        out.write(f"set eco_unlisted_registers {len(unlisted)}\n")
    print(f"eco_cones: {len(registers)} changed registers ({len(new_registers)} new), {len(ports)} ports, "
          f"{len(gates)} cone gates, {len(boundary)} boundary nets, {len(old_cone)} gates in the 1.0 cones")
    print(f"eco_cones: wrote {args.out}")


if __name__ == "__main__":
    main()
