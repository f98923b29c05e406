# ==============================================================================
#  timed_netlist.py  SDF delays written into a netlist as parameters
# ==============================================================================
# python3 scripts/timed_netlist.py --sdf FILE --netlist FILE --models FILE...
#         --out DIR [--select min|max]
# Icarus annotates an SDF of this size far too slowly, so each cell's module
# paths take their delays from instance parameters instead.
import argparse
import collections
import os
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
SRAM_PREFIX = "RM_IHPSG13_"
WINDOW_PINS = re.compile(r"^([AB])_(ADDR|DIN|BM|MEN|WEN|REN)(\[\d+\])?$")


def fail(message):
    print(f"timed_netlist: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
#  Cell models
# ------------------------------------------------------------------------------
# Each path takes the delays r_SRC_DST and f_SRC_DST. Conditions are dropped:
# Icarus cannot take ifnone on an edge path, and a flip-flop would otherwise
# have no clock-to-output path at all while SCE is low.
#
# Icarus makes the delayed signals of a timing check plain copies, so a cell
# samples its data exactly at the clock pin. A negative hold time (about
# -0.3 ns on SCD) lets a real flip-flop keep the old bit when the data
# changes just before the clock, so each checked data input is delayed by
# the parameter d_PIN, set to the negated hold time where it is negative.
def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


def split_arguments(text):
    arguments = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            arguments.append(current.strip())
            current = ""
            continue
        depth += character == "("
        depth -= character == ")"
        current += character
    arguments.append(current.strip())
    return arguments


def rewrite_specify(body):
    statements = re.sub(r"//[^\n]*", "", body).split(";")
    kept = []
    paths = []
    seen = set()
    delayed = {}
    for statement in statements:
        text = " ".join(statement.split())
        if not text:
            continue
        check = re.match(r"\$(setuphold|recrem)\s*\((.*)\)$", text)
        if check:
            arguments = split_arguments(check.group(2))
            if len(arguments) == 9:
                reference, data = (re.sub(r"^(posedge|negedge)\s+|\s*&&&.*$", "", a) for a in arguments[:2])
                delayed.setdefault(arguments[7], (reference, None))
                delayed[arguments[8]] = (data, data if check.group(1) == "setuphold" else None)
                text = f"${check.group(1)} ({', '.join(arguments[:5])})"
            kept.append(text + ";")
            continue
        if "=>" not in text and "*>" not in text:
            kept.append(text + ";")
            continue
        if text.startswith("ifnone"):
            text = text[len("ifnone"):].strip()
        elif text.startswith("if"):
            end = matching_paren(text, text.index("("))
            text = text[end + 1:].strip()
        end = matching_paren(text, 0)
        if not text.startswith("(") or end < 0:
            fail(f"cannot read module path '{statement.strip()}'")
        path = text[:end + 1]
        match = re.match(r"\(\s*(posedge|negedge)?\s*(\w+)\s*[=*]>\s*\(?\s*(\w+)", path)
        if not match:
            fail(f"cannot read module path '{path}'")
        edge, source, target = match.groups()
        if (edge, source, target) in seen:
            continue
        seen.add((edge, source, target))
        if (source, target) not in paths:
            paths.append((source, target))
        kept.append(f"{path} = (r_{source}_{target}, f_{source}_{target});")
    return kept, paths, delayed


def rewrite_models(text):
    arcs = {}
    holds = {}
    output = []
    position = 0
    for match in re.finditer(r"\bspecify\b(.*?)\bendspecify\b", text, re.S):
        module = re.findall(r"\bmodule\s+(\w+)", text[:match.start()])[-1]
        kept, paths, delayed = rewrite_specify(match.group(1))
        arcs[module] = set(paths)
        holds[module] = sorted({data for source, data in delayed.values() if data})
        declarations = [f"r_{s}_{t} = 0.0, f_{s}_{t} = 0.0" for s, t in paths]
        declarations += [f"d_{data} = 0.0" for data in holds[module]]
        assigns = []
        for net, (source, data) in sorted(delayed.items()):
            delay = f"#(d_{data}) " if data else ""
            assigns.append(f"assign {delay}{net} = {source};")
        output.append(text[position:match.start()])
        if declarations:
            output.append(f"parameter real {', '.join(declarations)};\n\t")
        output.append("\n\t".join(assigns) + "\n\t" if assigns else "")
        output.append("specify\n\t\t" + "\n\t\t".join(kept) + "\n\tendspecify")
        position = match.end()
    output.append(text[position:])
    return re.sub(r"`timescale\s+1ns/10ps", "`timescale 1ns/1ps", "".join(output)), arcs, holds


# ------------------------------------------------------------------------------
#  SDF
# ------------------------------------------------------------------------------
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    # The last unescaped dot separates the instance from its pin.
    for index in range(len(path) - 1, -1, -1):
        if path[index] == "." and (index == 0 or path[index - 1] != "\\"):
            return unescape(path[:index]), path[index + 1:]
    return None, path


def triple(text, select):
    values = [float(v) for v in text.strip("()").split(":") if v.strip()]
    if not values:
        return None
    return min(values) if select == "min" else max(values)


def read_sdf(path, select):
    pick = min if select == "min" else max
    cells = {}
    wires = {}
    checks = collections.defaultdict(dict)
    celltype = instance = None
    number_re = r"\(([-\d.:]*)\)"
    with open(path) as sdf:
        for line in sdf:
            line = line.strip()
            if line.startswith("(CELLTYPE"):
                celltype = line.split('"')[1]
            elif line.startswith("(INSTANCE"):
                instance = unescape(line[len("(INSTANCE"):].rstrip(")").strip())
                cells.setdefault(instance, {"type": celltype, "arcs": {}})
            elif "(IOPATH" in line:
                match = re.search(r"\(IOPATH\s+(\S+)\s+(\S+)\s+(.*)", line)
                source, target = (re.sub(r"\[\d+\]", "", p) for p in match.group(1, 2))
                values = [triple(v, select) for v in re.findall(number_re, match.group(3))]
                values = [v for v in values if v is not None]
                if not values:
                    continue
                rise, fall = values[0], values[-1]
                arcs = cells[instance]["arcs"]
                if (source, target) in arcs:
                    old = arcs[(source, target)]
                    rise, fall = pick(rise, old[0]), pick(fall, old[1])
                arcs[(source, target)] = (rise, fall)
            elif line.startswith("(INTERCONNECT"):
                parts = line.split()
                values = [triple(v, select) for v in re.findall(number_re, " ".join(parts[3:]))]
                values = [v for v in values if v is not None]
                if values:
                    wires[split_pin(parts[2])] = pick(values)
            elif celltype and not celltype.startswith(SRAM_PREFIX) and line.startswith("(HOLD"):
                pins = re.findall(r"(?:posedge|negedge)\s+(\w+)\)", line)
                value = triple(re.findall(number_re, line)[-1], "max")
                if pins and value is not None:
                    holds = cells[instance].setdefault("holds", {})
                    holds[pins[0]] = max(value, holds.get(pins[0], value))
            elif celltype and celltype.startswith(SRAM_PREFIX) and re.match(r"\((SETUP|HOLD)\s", line):
                kind = line[1:].split()[0]
                pins = re.findall(r"(?:posedge|negedge)\s+([A-Z_]+(?:\[\d+\])?)\)", line)
                value = triple(re.findall(number_re, line)[-1], "max")
                window = WINDOW_PINS.match(pins[0]) if pins else None
                if window and value is not None:
                    key = (window.group(1), window.group(2))
                    entry = checks[instance].setdefault(key, {"SETUP": None, "HOLD": None})
                    entry[kind] = value if entry[kind] is None else max(entry[kind], value)
    return cells, wires, checks


# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------
def connection_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [item.strip() for item in expression[1:-1].split(",")]
    return [expression]


def identifier(bit):
    return bit + " " if bit.startswith("\\") else bit


def rewrite_macro(statement, name, wires, delayed):
    lines = []

    def replace(match):
        pin, expression = match.group(1), match.group(2)
        bits = connection_bits(expression)
        changed = False
        for position, bit in enumerate(bits):
            key = (name, f"{pin}[{len(bits) - 1 - position}]") if len(bits) > 1 else (name, pin)
            delay = wires.get(key)
            if delay is None or delay <= 0.0:
                continue
            wire = f"timed_wire_{len(delayed)}"
            delayed.append(key)
            lines.append(f" wire {wire};\n assign #({delay:.4f}) {wire} = {identifier(bit)};\n")
            bits[position] = wire
            changed = True
        if not changed:
            return match.group(0)
        if len(bits) == 1:
            return f".{pin}({identifier(bits[0])})"
        return f".{pin}({{{', '.join(identifier(bit) for bit in bits)}}})"

    body = re.sub(r"\.(\w+)\((\{[^}]*\}|[^()]*)\)", replace, statement, flags=re.S)
    return "".join(lines) + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--select", choices=["min", "max"], default="min")
    options = parser.parse_args()
    pick = min if options.select == "min" else max

    # models
    arcs = {}
    hold_inputs = {}
    with open(os.path.join(options.out, "timed_cells.v"), "w") as output:
        for path in options.models:
            with open(path) as model:
                text, model_arcs, model_holds = rewrite_models(model.read())
            arcs.update(model_arcs)
            hold_inputs.update(model_holds)
            output.write(f"// from {path}\n{text}\n")

    cells, wires, checks = read_sdf(options.sdf, options.select)

    # wire delays into the arcs of the load, except at the macros
    folded = dropped = 0
    dropped_worst = 0.0
    for (instance, pin), delay in wires.items():
        if instance is None or instance not in cells:
            dropped += 1
            dropped_worst = max(dropped_worst, delay)
            continue
        if cells[instance]["type"].startswith(SRAM_PREFIX):
            continue
        cell_arcs = cells[instance]["arcs"]
        sources = [key for key in cell_arcs if key[0] == pin]
        if not sources:
            dropped += 1
            dropped_worst = max(dropped_worst, delay)
            continue
        for key in sources:
            rise, fall = cell_arcs[key]
            cell_arcs[key] = (rise + delay, fall + delay)
        folded += 1

    # netlist
    seen = set()
    negative_holds = 0
    missing_arcs = collections.Counter()
    delayed = []
    header = re.compile(r"^ ([A-Za-z_]\w*) (\\\S+ |[A-Za-z_]\S*)\s*\(")
    # Some buffers share their name with their output net, which Icarus
    # does not accept, so such an instance gets a suffix.
    with open(options.netlist) as netlist:
        nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", netlist.read(), re.M))
    renamed = 0
    with open(options.netlist) as netlist, open(os.path.join(options.out, "timed_netlist.v"), "w") as output:
        pending = None
        for line in netlist:
            if pending is not None:
                pending.append(line)
                if line.rstrip().endswith(");"):
                    output.write(rewrite_macro("".join(pending), pending_name, wires, delayed))
                    pending = None
                continue
            match = header.match(line)
            if not match or match.group(1) in KEYWORDS:
                output.write(line)
                continue
            celltype, raw_name = match.groups()
            name = raw_name.strip()[1:] if raw_name.startswith("\\") else raw_name
            seen.add(name)
            parameters = []
            if name in cells:
                for (source, target), (rise, fall) in sorted(cells[name]["arcs"].items()):
                    if (source, target) not in arcs.get(celltype, set()):
                        missing_arcs[(celltype, source, target)] += 1
                        continue
                    parameters.append(f".r_{source}_{target}({rise:.4f}), .f_{source}_{target}({fall:.4f})")
                for pin, hold in sorted(cells[name].get("holds", {}).items()):
                    if hold < 0.0 and pin in hold_inputs.get(celltype, []):
                        parameters.append(f".d_{pin}({-hold:.4f})")
                        negative_holds += 1
            if raw_name.strip() in nets:
                suffixed = raw_name.strip() + "_instance" + (" " if raw_name.startswith("\\") else "")
                line = line.replace(f" {raw_name}", f" {suffixed}", 1)
                renamed += 1
            if parameters:
                line = line.replace(f" {celltype} ", f" {celltype} #({', '.join(parameters)}) ", 1)
            if celltype.startswith(SRAM_PREFIX):
                pending = [line]
                pending_name = name
                if line.rstrip().endswith(");"):
                    output.write(rewrite_macro(line, name, wires, delayed))
                    pending = None
                continue
            output.write(line)

    macro_wires = [key for key, delay in wires.items()
                   if key[0] in cells and cells[key[0]]["type"].startswith(SRAM_PREFIX) and delay > 0.0]
    if len(macro_wires) != len(delayed):
        fail(f"{len(delayed)} of {len(macro_wires)} macro pin wire delays placed")

    unmatched = [name for name in cells if name and name not in seen]
    if unmatched:
        fail(f"{len(unmatched)} SDF instances not in the netlist, first {unmatched[0]}")

    # Timing windows of the macro inputs. A tied pin has no check, and its
    # window is left at zero.
    unchecked = []
    with open(os.path.join(options.out, "windows.txt"), "w") as output:
        for instance in sorted(checks):
            for port in "AB" if "_2P_" in cells[instance]["type"] else "A":
                for group in ("ADDR", "DIN", "BM", "MEN", "WEN", "REN"):
                    entry = checks[instance].get((port, group), {"SETUP": None, "HOLD": None})
                    if entry["SETUP"] is None or entry["HOLD"] is None:
                        unchecked.append(f"{instance}.{port}_{group}")
                    setup, hold = entry["SETUP"] or 0.0, entry["HOLD"] or 0.0
                    output.write(f"{instance} {port} {group} {setup:.4f} {hold:.4f}\n")
    if not checks:
        fail("no macro timing checks in the SDF")

    print(f"timed_netlist: {len(cells) - 1} SDF cells, {len(seen)} netlist instances, "
          f"{options.select} delays")
    print(f"timed_netlist: {folded} wire delays folded into cell arcs, {len(delayed)} on macro pins, "
          f"{dropped} dropped (pins without arcs, worst {dropped_worst:.4f} ns)")
    print(f"timed_netlist: {negative_holds} data inputs delayed for a negative hold time, "
          f"{renamed} instances renamed apart from their nets")
    print(f"timed_netlist: {len(checks)} macros with timing windows"
          + (f", no check on {' '.join(unchecked)}" if unchecked else ""))
    for (celltype, source, target), count in sorted(missing_arcs.items()):
        print(f"timed_netlist: no model path {celltype} {source} -> {target} ({count} instances)")
    if sum(missing_arcs.values()):
        fail("SDF arcs without a model path")


if __name__ == "__main__":
    main()
