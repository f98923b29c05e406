#!/usr/bin/env python3
# ======================================================================
# gating.py
# Gated register monitor and verdict of the gating check
# ======================================================================
import argparse
import json
import os
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
MACROS = ("RM_IHPSG13_",)
FLOPS = {"$dff", "$adff", "$aldff", "$dffsr"}

# Closed loads printed by the monitor, the rest are counted
PRINT_PER_REGISTER = 3
PRINT_TOTAL = 40


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
def plain(name):
    return name[1:] if name.startswith("\\") else name


def gate_name(cell):
    return re.sub(r"\.u_icg$", "", plain(cell))


def common_prefix(first, second):
    length = 0
    for one, other in zip(first.split("."), second.split(".")):
        if one != other:
            break
        length += 1
    return length


def register_name(module, cell, bits, scope):
    """Name of the register on Q bits: the variable and select that the
    slang front end puts in the cell name, or else the public net that holds
    them, preferring a net of the gate's own instance to an alias above it."""
    if plain(cell).startswith("$driver$"):
        return plain(cell)[len("$driver$"):]
    wanted = set(b for b in bits if isinstance(b, int))
    best = None
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        covered = wanted.intersection(b for b in net["bits"] if isinstance(b, int))
        if not covered:
            continue
        score = (len(covered), common_prefix(plain(name), scope), -len(net["bits"]))
        if best is None or score > best[0]:
            best = (score, plain(name), net["bits"])
    if best is None:
        return plain(cell)
    name, net_bits = best[1], best[2]
    if len(wanted) < len(net_bits) and len(wanted) > 0:
        indices = sorted(net_bits.index(b) for b in wanted if b in net_bits)
        if indices and indices == list(range(indices[0], indices[-1] + 1)):
            if indices[0] == indices[-1]:
                name += "[%d]" % indices[0]
            else:
                name += "[%d:%d]" % (indices[-1], indices[0])
    return name


def find_gates(module):
    """Gates with the flip-flops and macros on their gated clock."""
    cells = module["cells"]
    gates = {}
    by_clock = {}
    for cell, body in cells.items():
        if body["type"] != GATE_CELL:
            continue
        gclk = body["connections"]["GCLK"][0]
        name = gate_name(cell)
        gates[name] = {"cell": cell, "gclk": gclk, "clk": body["connections"]["CLK"][0],
                       "gate": body["connections"]["GATE"][0], "sce": body["connections"]["SCE"][0],
                       "registers": [], "macros": [], "other": []}
        by_clock[gclk] = name
    if not gates:
        raise CheckError("no %s cell in the netlist" % GATE_CELL)

    for cell, body in cells.items():
        for port, bits in body["connections"].items():
            if body.get("port_directions", {}).get(port) == "output":
                continue
            for bit in bits:
                if bit not in by_clock:
                    continue
                gate = gates[by_clock[bit]]
                kind = body["type"]
                if kind in FLOPS and port == "CLK":
                    gate["registers"].append(flop(module, cell, body, by_clock[bit]))
                elif kind.startswith(MACROS):
                    gate["macros"].append("%s.%s" % (plain(cell), port))
                else:
                    gate["other"].append("%s %s.%s" % (kind, plain(cell), port))

    # a gated clock that leaves the block or feeds logic is not understood
    for name, net in module["ports"].items():
        for bit in net["bits"]:
            if bit in by_clock:
                gates[by_clock[bit]]["other"].append("port %s" % name)
    return gates


def flop(module, cell, body, gate):
    parameters = body["parameters"]
    connections = body["connections"]
    kind = body["type"]
    if int(parameters["CLK_POLARITY"], 2) != 1:
        raise CheckError("flip-flop %s takes the falling edge of a gated clock" % plain(cell))
    width = int(parameters["WIDTH"], 2)

    # at an edge with an asynchronous control active the flop loads nothing
    controls = []
    if kind == "$adff":
        controls.append((connections["ARST"], int(parameters["ARST_POLARITY"], 2)))
    elif kind == "$aldff":
        controls.append((connections["ALOAD"], int(parameters["ALOAD_POLARITY"], 2)))
    elif kind == "$dffsr":
        controls.append((connections["SET"], int(parameters["SET_POLARITY"], 2)))
        controls.append((connections["CLR"], int(parameters["CLR_POLARITY"], 2)))
    return {"cell": cell, "name": register_name(module, cell, connections["Q"], gate), "width": width,
            "d": connections["D"], "q": connections["Q"], "controls": controls}


def drivers(module):
    driver = {}
    for cell, body in module["cells"].items():
        for port, bits in body["connections"].items():
            if body.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = body
    return driver


def holds(register, driver):
    """True if the register's D reaches its own Q through logic alone, that
    is if the RTL gives the register a hold path beside its gate."""
    own = set(b for b in register["q"] if isinstance(b, int))
    seen = set()
    stack = [b for b in register["d"] if isinstance(b, int)]
    while stack:
        bit = stack.pop()
        if bit in own:
            return True
        if bit in seen:
            continue
        seen.add(bit)
        body = driver.get(bit)
        if body is None or not body["type"].startswith("$") or body["type"] in FLOPS:
            continue
        for port, bits in body["connections"].items():
            if body["port_directions"].get(port) == "input":
                stack.extend(b for b in bits if isinstance(b, int))
    return False


def sv_string(text):
    return '"%s"' % text.replace("\\", "\\\\").replace('"', '\\"')


# ----------------------------------------------------------------------
# Monitor
# ----------------------------------------------------------------------
def write_monitor(gates, module, path):
    """SystemVerilog monitor, and its instance and blackbox for the netlist."""
    ports = []
    connections = {}
    lines = []

    def port(name, bits):
        ports.append((name, len(bits)))
        connections[name] = bits

    port("clock", module["ports"]["clk"]["bits"])
    port("reset_n", module["ports"]["rst_n"]["bits"])
    body = []
    declarations = []
    registers = []
    for index, name in enumerate(sorted(gates)):
        gate = gates[name]
        prefix = "g%d" % index
        port(prefix + "_clk", [gate["clk"]])
        port(prefix + "_enable", [gate["gate"]])
        port(prefix + "_scan", [gate["sce"]])
        port(prefix + "_gclk", [gate["gclk"]])
        body.append("  // %s" % name)
        body.append("  logic %s_latched;" % prefix)
        body.append("  always_latch if (!%s_clk) %s_latched = %s_enable | %s_scan;" % ((prefix,) * 4))
        body.append("  always @(posedge %s_gclk) pulses[%d]++;" % (prefix, index))
        body.append("  always @(posedge %s_clk) begin" % prefix)
        body.append("    logic loading;")
        body.append("    loading = 1'b0;")
        body.append("    edges[%d]++;" % index)
        for register in gate["registers"]:
            number = len(registers)
            registers.append((index, register))
            rprefix = "r%d" % number
            port(rprefix + "_d", register["d"])
            port(rprefix + "_q", register["q"])
            free = []
            for control_number, (bits, polarity) in enumerate(register["controls"]):
                cname = "%s_c%d" % (rprefix, control_number)
                port(cname, bits)
                free.append(("(%s == '0)" if polarity else "(%s == '1)") % cname)
            condition = " && ".join(free + ["%s_d != %s_q" % (rprefix, rprefix)])
            rearmed = not register["holds"] and not register["controls"]
            body.append("    if (%s) begin" % condition)
            body.append("      loading = 1'b1;")
            if rearmed:
                body.append("      if (!%s_latched && %s_armed) closed_load(%d);" % (prefix, rprefix, number))
            else:
                body.append("      if (!%s_latched) closed_load(%d);" % (prefix, number))
            body.append("    end")
            if rearmed:
                # Without a reset or a hold path, the register keeps a leftover
                # across a block reset (such as a read the reset cut short), which
                # the design reloads before use, so it is judged again from its
                # first load after the reset.
                declarations.append("  logic %s_armed = 1'b1;" % rprefix)
                body.append("    if (!reset_n) %s_armed = 1'b0;" % rprefix)
                body.append("    else if (%s_latched) %s_armed = 1'b1;" % (prefix, rprefix))
        body.append("    if (%s_latched) begin" % prefix)
        body.append("      opened[%d]++;" % index)
        body.append("      if (!loading) idle[%d]++;" % index)
        body.append("    end")
        body.append("  end")
        body.append("")

    gate_names = sorted(gates)
    lines.append("// " + "=" * 70)
    lines.append("// gating_monitor.sv")
    lines.append("// Gate state and register loads at every gated edge")
    lines.append("// " + "=" * 70)
    lines.append("")
    lines.append("module gating_monitor (")
    lines.append(",\n".join("  input logic %s%s" % ("[%d:0] " % (width - 1) if width > 1 else "", name)
                            for name, width in ports))
    lines.append(");")
    lines.append("")
    lines.append("  localparam int GATES = %d;" % len(gate_names))
    lines.append("  localparam int REGISTERS = %d;" % len(registers))
    lines.append("  localparam string GATE_NAME [GATES] = '{%s};"
                 % ", ".join(sv_string(name) for name in gate_names))
    lines.append("  localparam string REGISTER_NAME [REGISTERS] = '{%s};"
                 % ", ".join(sv_string(register["name"]) for _, register in registers))
    lines.append("  localparam int REGISTER_GATE [REGISTERS] = '{%s};"
                 % ", ".join(str(index) for index, _ in registers))
    lines.append("  localparam bit REGISTER_JUDGED [REGISTERS] = '{%s};"
                 % ", ".join("1'b0" if register["listed"] else "1'b1" for _, register in registers))
    lines.append("")
    lines.append("  string run_name = \"\";")
    lines.append("  int cycle = 0;")
    lines.append("  int printed = 0;")
    lines.append("  longint edges [GATES];")
    lines.append("  longint opened [GATES];")
    lines.append("  longint idle [GATES];")
    lines.append("  longint pulses [GATES];")
    lines.append("  longint closed [REGISTERS];")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    void'($value$plusargs(\"test=%s\", run_name));")
    lines.append("    for (int index = 0; index < GATES; index++) begin")
    lines.append("      edges[index] = 0;")
    lines.append("      opened[index] = 0;")
    lines.append("      idle[index] = 0;")
    lines.append("      pulses[index] = 0;")
    lines.append("    end")
    lines.append("    for (int index = 0; index < REGISTERS; index++)")
    lines.append("      closed[index] = 0;")
    lines.append("  end")
    lines.append("")
    lines.extend(declarations)
    lines.append("")
    lines.append("  // Counted like the testbench's cycle, so both print the same number")
    lines.append("  always @(posedge clock) cycle <= cycle + 1;")
    lines.append("")
    lines.append("  function automatic void closed_load(int register);")
    lines.append("    closed[register]++;")
    lines.append("    if (REGISTER_JUDGED[register] && closed[register] <= %d && printed < %d) begin"
                 % (PRINT_PER_REGISTER, PRINT_TOTAL))
    lines.append("      printed++;")
    lines.append("      $display(\"GATING CLOSED LOAD run %s cycle %0d gate %s register %s\",")
    lines.append("               run_name, cycle, GATE_NAME[REGISTER_GATE[register]], REGISTER_NAME[register]);")
    lines.append("    end")
    lines.append("  endfunction")
    lines.append("")
    lines.extend(body)
    lines.append("  final begin")
    lines.append("    for (int index = 0; index < GATES; index++)")
    lines.append("      $display(\"GATING GATE %s edges %0d open %0d idle %0d pulses %0d\", GATE_NAME[index],")
    lines.append("               edges[index], opened[index], idle[index], pulses[index]);")
    lines.append("    for (int index = 0; index < REGISTERS; index++)")
    lines.append("      if (closed[index] > 0)")
    lines.append("        $display(\"GATING REGISTER %s %s closed %0d\", GATE_NAME[REGISTER_GATE[index]],")
    lines.append("                 REGISTER_NAME[index], closed[index]);")
    lines.append("    $display(\"GATING MONITOR END run %s cycles %0d gates %0d registers %0d\",")
    lines.append("             run_name, cycle, GATES, REGISTERS);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")
    return ports, connections


def read_listed(path):
    """Registers whose gate is their only enable, each with its reason."""
    listed = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2:
            raise CheckError("%s line %d gives no reason: %s" % (path, number, line))
        listed[fields[0]] = fields[1]
    return listed


def instrument(arguments):
    design = json.load(open(arguments.netlist))
    module = design["modules"][arguments.top]
    gates = find_gates(module)

    # gates of macros alone are not judged
    judged = {}
    ignored = []
    problems = []
    for name, gate in sorted(gates.items()):
        if gate["other"]:
            problems.append("gate %s clocks what the check does not model: %s"
                            % (name, ", ".join(sorted(set(gate["other"]))[:4])))
        if gate["registers"]:
            judged[name] = gate
        elif gate["macros"]:
            ignored.append(name)
        else:
            problems.append("gate %s clocks no flip-flop and no macro" % name)
    if problems:
        raise CheckError("; ".join(problems))
    if not judged:
        raise CheckError("no gate clocks a flip-flop")

    driver = drivers(module)
    listed = read_listed(arguments.gate_enabled)
    found = set()
    for gate in judged.values():
        for register in gate["registers"]:
            register["holds"] = holds(register, driver)
            register["listed"] = register["name"] in listed
            if register["listed"]:
                found.add(register["name"])
                if register["holds"]:
                    problems.append("register %s is listed as gate-enabled but its D holds its Q, so it is judged"
                                    % register["name"])
    for name in sorted(set(listed) - found):
        problems.append("register %s of %s is behind no gate" % (name, arguments.gate_enabled))
    if problems:
        raise CheckError("; ".join(problems))

    ports, connections = write_monitor(judged, module, arguments.monitor)
    module["cells"]["u_gating_monitor"] = {
        "hide_name": 0, "type": "gating_monitor", "parameters": {}, "attributes": {},
        "port_directions": {name: "input" for name, _ in ports},
        "connections": connections}

    with open(arguments.gates, "w") as table:
        for name, gate in sorted(judged.items()):
            bits = sum(register["width"] for register in gate["registers"])
            table.write("gate %s flops %d registers %d\n" % (name, bits, len(gate["registers"])))
            for register in gate["registers"]:
                table.write("  register %s %d %s %s\n" % (register["name"], register["width"],
                                                        "hold" if register["holds"] else "no-hold",
                                                        "listed" if register["listed"] else "judged"))
        for name in ignored:
            table.write("macro-only %s %s\n" % (name, " ".join(sorted(set(gates[name]["macros"])))))
    json.dump(design, open(arguments.output, "w"))
    print("gating: %d gates clock flip-flops, %d clock macros only" % (len(judged), len(ignored)))


# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
def read_gates(path):
    gates = {}
    ignored = []
    gate = None
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "gate":
            gate = gates[fields[1]] = {"flops": int(fields[3]), "registers": {}}
        elif fields and fields[0] == "register":
            gate["registers"][fields[1]] = {"width": int(fields[2]), "holds": fields[3] == "hold",
                                            "listed": fields[4] == "listed"}
        elif fields and fields[0] == "macro-only":
            ignored.append(fields[1])
    return gates, ignored


def read_table(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[1].isdigit() or not fields[2].isdigit():
            raise CheckError("%s line %d not understood: %s" % (path, number, line))
        rows[fields[0]] = (int(fields[1]), int(fields[2]), fields[3])
    if not rows:
        raise CheckError("%s holds no gate" % path)
    return rows


def share(opened, edges):
    return "%.4f" % (opened / edges) if edges else "-"


def read_log(path, gate_names):
    result = {"bench": None, "end": None, "status": None, "gates": {}, "registers": [], "closed": []}
    pattern_gate = re.compile(r"^GATING GATE (\S+) edges (\d+) open (\d+) idle (\d+) pulses (\d+)$")
    pattern_register = re.compile(r"^GATING REGISTER (\S+) (\S+) closed (\d+)$")
    pattern_end = re.compile(r"^GATING MONITOR END run (\S*) cycles (\d+) gates (\d+) registers (\d+)$")
    for line in open(path, errors="replace"):
        line = line.rstrip("\n")
        if line.startswith("GATING "):
            match = pattern_gate.match(line)
            if match:
                result["gates"][match.group(1)] = tuple(int(match.group(n)) for n in (2, 3, 4))
                # the gated clock itself must pulse at every open edge the latch model counts
                if match.group(3) != match.group(5):
                    raise CheckError("%s: gate %s is open at %s edges but its gated clock pulses %s times"
                                     % (path, match.group(1), match.group(3), match.group(5)))
                continue
            match = pattern_register.match(line)
            if match:
                result["registers"].append((match.group(1), match.group(2), int(match.group(3))))
                continue
            match = pattern_end.match(line)
            if match:
                result["end"] = int(match.group(2))
                continue
            if line.startswith("GATING CLOSED LOAD "):
                result["closed"].append(line)
                continue
            raise CheckError("%s: line not understood: %s" % (path, line))
        match = re.match(r"^gating: run \S+ ended with status (\d+) ", line)
        if match:
            result["status"] = int(match.group(1))
            continue
        if line.startswith("BENCH PASS"):
            result["bench"] = "PASS"
        elif line.startswith("BENCH FAIL") and result["bench"] is None:
            result["bench"] = line
    if result["status"] != 0:
        raise CheckError("%s: the simulation ended with status %s" % (path, result["status"]))
    if result["end"] is None:
        raise CheckError("%s: the monitor did not end (no GATING MONITOR END)" % path)
    if set(result["gates"]) != set(gate_names):
        raise CheckError("%s: the monitor reports %d gates, the netlist has %d"
                         % (path, len(result["gates"]), len(gate_names)))
    return result


def judge(arguments):
    gates, ignored = read_gates(arguments.gates)
    if not gates:
        raise CheckError("no gate in %s" % arguments.gates)
    runs = [line.split("\t") for line in open(arguments.runs).read().splitlines() if line]
    if not runs:
        raise CheckError("no run in %s" % arguments.runs)
    failures = []

    print("gates that clock flip-flops:")
    print("  %-40s %6s  %s" % ("gate", "flops", "registers (width, hold path in D, listed as gate-enabled)"))
    for name, gate in sorted(gates.items()):
        print("  %-40s %6d  %s" % (name, gate["flops"], ", ".join(
            "%s %d%s%s" % (register, value["width"], " hold" if value["holds"] else "",
                           " listed" if value["listed"] else "")
            for register, value in sorted(gate["registers"].items()))))
    print("gates of macros only, not judged: %s" % (" ".join(ignored) or "none"))
    listed = {register for gate in gates.values() for register, value in gate["registers"].items()
              if value["listed"]}

    # safety over every run
    print("safety:")
    workload = None
    for run, log in runs:
        result = read_log(log, gates)
        if result["bench"] != "PASS":
            failures.append("run %s: the bench did not pass on the flattened netlist (%s)"
                            % (run, result["bench"] or "no verdict"))
        judged = sum(count for _, register, count in result["registers"] if register not in listed)
        unjudged = sum(count for _, register, count in result["registers"] if register in listed)
        print("  run %-34s cycles %8d closed loads %d (listed registers %d, not judged)"
              % (run, result["end"], judged, unjudged))
        for line in result["closed"]:
            print("    " + line)
        for gate, register, count in result["registers"]:
            if register not in listed:
                failures.append("safety: gate %s register %s loads with the gate closed at %d edges of run %s"
                                % (gate, register, count, run))
        if run == arguments.duty_run:
            workload = result
    if workload is None:
        raise CheckError("the run %s is not among the runs" % arguments.duty_run)

    # duty over the workload run
    measured = {}
    for name in sorted(gates):
        edges, opened, idle = workload["gates"][name]
        measured[name] = (gates[name]["flops"], opened, share(opened, edges), edges, idle)
    if arguments.write:
        rule = "# " + "=" * 70 + "\n"
        with open(arguments.write, "w") as table:
            table.write(rule + "# %s\n# Open edges of each clock gate in the %s run\n" % (
                os.path.basename(arguments.write), arguments.duty_run) + rule)
            table.write("# Share is of the run's %d cycles.\n" % workload["end"])
            table.write("# %-42s %6s %10s %7s\n" % ("gate", "flops", "open", "share"))
            for name, row in measured.items():
                table.write("%-44s %6d %10d %7s\n" % (name, row[0], row[1], row[2]))
        print("duty table written to %s" % arguments.write)

    # the first table of a design is compared with itself
    if arguments.write and not os.path.exists(arguments.expected):
        arguments.expected = arguments.write
    expected = read_table(arguments.expected)
    print("duty in run %s (%d cycles), expected from %s:" % (arguments.duty_run, workload["end"], arguments.expected))
    print("  %-44s %6s %9s %9s %7s %9s  %s" % ("gate", "flops", "edges", "open", "share", "idle", "expected"))
    for name, row in measured.items():
        want = expected.get(name)
        verdict = "-" if want is None else "%d %d %s" % want
        print("  %-44s %6d %9d %9d %7s %9d  %s" % (name, row[0], row[3], row[1], row[2], row[4], verdict))
        if want is None:
            failures.append("duty: gate %s is not in the expected table" % name)
            continue
        if want[0] != row[0]:
            failures.append("duty: gate %s has %d flip-flops, expected %d" % (name, row[0], want[0]))
        if want[1] != row[1]:
            failures.append("duty: gate %s open at %d edges, expected %d" % (name, row[1], want[1]))
        elif want[2] != row[2]:
            failures.append("duty: gate %s share %s, expected %s" % (name, row[2], want[2]))
    for name in sorted(set(expected) - set(measured)):
        if expected[name][0] > 0:
            failures.append("duty: gate %s of the expected table clocks no flip-flop in the netlist" % name)
        else:
            failures.append("duty: gate %s of the expected table is not in the netlist" % name)
    return failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("instrument")
    step.add_argument("netlist")
    step.add_argument("--top", default="fdn_core")
    step.add_argument("--output", required=True)
    step.add_argument("--monitor", required=True)
    step.add_argument("--gates", required=True)
    step.add_argument("--gate-enabled", required=True)
    step = commands.add_parser("judge")
    step.add_argument("--gates", required=True)
    step.add_argument("--runs", required=True)
    step.add_argument("--expected", required=True)
    step.add_argument("--duty-run", default="workload")
    step.add_argument("--write")
    arguments = parser.parse_args()

    if arguments.command == "instrument":
        try:
            instrument(arguments)
        except (CheckError, OSError, KeyError, ValueError) as error:
            print("gating: %s" % error)
            return 1
        return 0
    try:
        failures = judge(arguments)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print("GATING CHECK FAIL: %s" % error)
        return 1
    if failures:
        for failure in failures[:60]:
            print("FAIL " + failure)
        if len(failures) > 60:
            print("FAIL ... %d more" % (len(failures) - 60))
        print("GATING CHECK FAIL: %d failures" % len(failures))
        return 1
    print("GATING CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
