#!/usr/bin/env python3
# ======================================================================
# cone.py
# Logic cones of changed registers, as netlist edits
# ======================================================================
"""Reads the synthesized netlist of the patched RTL and writes, as Tcl
lists, the gates that drive the named register pins, back to registers,
ports, macros and constants. Buffers are passed through."""

import argparse
import random
import re
import sys


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------
def read_liberty(path):
    cells = {}
    name = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            name = match.group(1)
            cells[name] = {"pins": {}, "state": False}
            continue
        if name is None:
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin:
            cells[name]["pins"][pin] = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and pin:
            cells[name].setdefault("functions", {})[pin] = match.group(1)
            continue
        if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
            cells[name]["state"] = True
    return cells


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
TOKEN = r"(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+)"


def plain(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


# An assign statement is read as a buffer of this name.
ASSIGN = "assign"


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    ports = set()
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)", statement)
        if head:
            name = plain(head.group(5))
            if head.group(2):
                high, low = int(head.group(3)), int(head.group(4))
                for index in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{index}]")
            else:
                ports.add(name)
            continue
        if statement.startswith(("wire", "module", "endmodule", "reg")):
            continue
        if statement.startswith("assign"):
            match = re.fullmatch(r"assign\s+" + TOKEN + r"\s*=\s*" + TOKEN, statement)
            if not match:
                raise SystemExit(f"cone: assign statement not read: {statement[:80]}")
            target, source = plain(match.group(1)), plain(match.group(2))
            instances[f"assign {target}"] = (ASSIGN, {"A": source, "X": target})
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*" + TOKEN + r"?\s*\)", body):
            if net:
                pins[pin] = plain(net)
        instances[name] = (cell, pins)
    return ports, instances


# ----------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------
# Each net gets the value it takes over random values of the registers,
# ports and macro outputs, which are the same in both netlists for a
# register of the same name. A net of the patched netlist whose value equals
# that of a net in the database is taken from the database.
WIDTH = 512


def signatures(ports, instances, library, drivers, seeds):
    """{net: int}, computed on demand through the gates."""
    mask = (1 << WIDTH) - 1
    values = {"1'b0": 0, "1'b1": mask, "1'h0": 0, "1'h1": mask}

    def variable(key):
        if key not in seeds:
            seeds[key] = seeds["random"].getrandbits(WIDTH)
        return seeds[key]

    def evaluate(net):
        stack = [net]
        while stack:
            here = stack[-1]
            if here in values:
                stack.pop()
                continue
            if here in ports:
                values[here] = variable(("port", here))
                stack.pop()
                continue
            found = drivers.get(here, [])
            if len(found) != 1:
                values[here] = variable(("floating", here))
                stack.pop()
                continue
            name, pin = found[0]
            cell, pins = instances[name]
            entry = library.get(cell)
            function = (entry or {}).get("functions", {}).get(pin)
            if entry is None or entry["state"] or function is None or function in ("IQ", "IQN"):
                key = ("state", base_name(name), "Q" if pin == "Q_N" else pin)
                value = variable(key)
                values[here] = value ^ mask if pin == "Q_N" or function == "IQN" else value
                stack.pop()
                continue
            inputs = [pins.get(other) for other in re.findall(r"[A-Za-z_]\w*", function)]
            missing = [other for other in inputs if other is not None and other not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {other: values[pins[other]] if other in pins else 0
                     for other in re.findall(r"[A-Za-z_]\w*", function)}
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            values[here] = eval(expression, {"__builtins__": {}}, scope) & mask
            stack.pop()
        return values[net]

    return evaluate


# ----------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------
def base_name(name):
    return name.split("$")[0]


def matches(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def is_buffer(cell):
    return cell == ASSIGN or re.match(r"sg13g2_(buf|dlygate)", cell) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--target", action="append", default=[],
                        help="register instance pattern and pin, as PATTERN/PIN")
    parser.add_argument("--new", action="append", default=[],
                        help="register instance pattern of registers that the patch adds")
    parser.add_argument("--old", help="netlist of the database that the edit starts from")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    library[ASSIGN] = {"pins": {"A": "input", "X": "output"}, "functions": {"X": "A"}, "state": False}

    def driven(instances):
        drivers = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                direction = library.get(cell, {}).get("pins", {}).get(pin)
                if direction == "output" or (cell not in library and pin.endswith(("DOUT", "Q"))):
                    drivers.setdefault(net, []).append((name, pin))
        return drivers

    ports, instances = read_netlist(arguments.netlist)
    drivers = driven(instances)

    # Nets of the database by their value
    seeds = {"random": random.Random(1)}
    existing = {}
    if arguments.old:
        old_ports, old_instances = read_netlist(arguments.old)
        old_drivers = driven(old_instances)
        old_value = signatures(old_ports, old_instances, library, old_drivers, seeds)
        for net in sorted(old_drivers):
            if len(old_drivers[net]) == 1:
                existing.setdefault(old_value(net), net)
        existing.pop(0, None)
        existing.pop((1 << WIDTH) - 1, None)
    value = signatures(ports, instances, library, drivers, seeds)

    # Target pins
    targets = []
    for entry in arguments.target:
        pattern, pin = entry.rsplit("/", 1)
        found = sorted(name for name in instances if matches(pattern, base_name(name)))
        if not found:
            raise SystemExit(f"cone: no register matches {pattern}")
        for name in found:
            if pin not in instances[name][1]:
                raise SystemExit(f"cone: {name} has no pin {pin}")
            targets.append((name, pin))
    new_registers = sorted(name for name in instances for pattern in arguments.new
                           if matches(pattern, base_name(name)))
    if arguments.new and not new_registers:
        raise SystemExit("cone: no register matches the new patterns")

    gates = {}
    boundary = {}

    def source(net):
        """The net through buffers, and what drives it there."""
        seen = set()
        while True:
            if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
                return net, ("const", net[-1])
            if net in ports:
                return net, ("port", net)
            found = drivers.get(net, [])
            if len(found) != 1:
                raise SystemExit(f"cone: net {net} has {len(found)} drivers")
            name, pin = found[0]
            cell = instances[name][0]
            if cell in library and is_buffer(cell):
                if net in seen:
                    raise SystemExit(f"cone: buffer loop at {net}")
                seen.add(net)
                net = instances[name][1]["A"]
                continue
            if cell not in library or library[cell]["state"]:
                return net, ("register" if cell in library else "macro", base_name(name), pin)
            if cell.startswith("sg13g2_tie"):
                return net, ("const", "1" if "hi" in cell else "0")
            return net, ("gate", name, pin)

    def visit(net):
        net, what = source(net)
        if what[0] == "gate" and existing.get(value(net)) is not None:
            what = ("net", existing[value(net)])
        if what[0] != "gate":
            boundary[net] = what
            return net
        name = what[1]
        if name not in gates:
            gates[name] = None
            cell, pins = instances[name]
            inputs = {}
            for pin, other in pins.items():
                if library[cell]["pins"].get(pin) == "input":
                    inputs[pin] = visit(other)
            gates[name] = (cell, inputs, what[2], net)
        return net

    roots = [(name, pin, visit(instances[name][1][pin])) for name, pin in targets]
    for name in new_registers:
        visit(instances[name][1]["D"])
        roots.append((name, "D", source(instances[name][1]["D"])[0]))

    # Tcl lists, in a fixed order
    def quote(text):
        return "{" + text + "}"

    with open(arguments.out, "w") as out:
        out.write("# Generated by eco/cone.py from " + arguments.netlist + "; do not edit\n")
        out.write("set cone_gates {\n")
        for name in sorted(gates):
            cell, inputs, pin, net = gates[name]
            pairs = " ".join(f"{key} {quote(value)}" for key, value in sorted(inputs.items()))
            out.write(f"    {{{quote(name)} {cell} {pin} {quote(net)} {{{pairs}}}}}\n")
        out.write("}\n")
        out.write("set cone_boundary {\n")
        for net in sorted(boundary):
            out.write(f"    {{{quote(net)} {{{' '.join(quote(part) for part in boundary[net])}}}}}\n")
        out.write("}\n")
        out.write("set cone_roots {\n")
        for name, pin, net in roots:
            out.write(f"    {{{quote(base_name(name))} {pin} {quote(net)}}}\n")
        out.write("}\n")
        out.write("set cone_new_registers {\n")
        for name in new_registers:
            cell, pins = instances[name]
            out.write(f"    {{{quote(base_name(name))} {quote(name)} {cell}}}\n")
        out.write("}\n")
    print(f"cone: {len(targets)} target pins, {len(new_registers)} new registers, "
          f"{len(gates)} gates, {len(boundary)} boundary nets")


if __name__ == "__main__":
    sys.exit(main())
