#!/usr/bin/env python3
# ======================================================================
# power_split.py
# Split of the sign-off's workload power by part and unit
# ======================================================================
"""Usage: power_split.py SIGNOFF_DIR ROLES [--gates]

SIGNOFF_DIR is a sign-off folder (build/signoff/fdn_core) whose
report.json and power/instances.tsv come from one run. ROLES is the table
of scripts/clock_roles.tcl on the same database. The tables are written
to stdout as reStructuredText.
"""

import collections
import csv
import json
import re
import sys
from pathlib import Path

ROLES_KEPT = ("leaf", "upper", "gate", "mux", "register", "memory")


def fail(text):
    print(f"POWER SPLIT FAIL: {text}")
    sys.exit(1)


def unit_of(name):
    match = re.match(r"(g_lane\[\d\]\.u_lane|g_clk\[\d\]|u_\w+|[^.]+)", name)
    return match.group(1)


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    print("\n".join(lines))


def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "--gates"):
        fail(__doc__.strip())
    folder = Path(sys.argv[1])
    roles_file = Path(sys.argv[2])
    for path in (folder / "report.json", folder / "power" / "instances.tsv", roles_file):
        if not path.is_file():
            fail(f"{path} not found")

    figures = json.loads((folder / "report.json").read_text())["figures"]
    parts = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [part for part in parts if part not in figures]
    if missing:
        fail(f"report.json has no {', '.join(missing)}")

    power = {}
    with open(folder / "power" / "instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]))
    if not power:
        fail("instances.tsv has no instance")

    roles = {}
    with open(roles_file) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            row = {key: value.replace("\\", "") for key, value in row.items()}
            if row["role"] not in ROLES_KEPT:
                fail(f"unknown role {row['role']} of {row['instance']}")
            roles[row["instance"]] = row
    unknown = [name for name in roles if name not in power]
    if unknown:
        fail(f"{len(unknown)} cells of the roles table have no power, such as {unknown[0]}")

    total = sum(entry[4] for entry in power.values())
    table("The parts below are the sign-off's figures of the workload run.",
          ["Part", "mW", "Share"],
          [[part.removesuffix("_mw").replace("_", " "), f"{figures[part]:.3f}",
            f"{100 * figures[part] / figures['power_mw']:.1f} %"] for part in parts])

    # By role
    by_role = collections.defaultdict(lambda: [0, 0.0])
    for name, entry in power.items():
        if name in roles:
            role = roles[name]["role"]
        elif entry[0].startswith("RM_"):
            role = "memory"
        else:
            role = "logic"
        by_role[role][0] += 1
        by_role[role][1] += entry[4]
    labels = {"upper": "clock buffers above the leaves", "leaf": "leaf clock buffers", "gate": "clock gates",
              "mux": "group clock muxes", "register": "flip-flops", "logic": "logic, repair buffers, taps and fill",
              "memory": "memories"}
    table(f"The cells are grouped below by their role in the clock network ({1e3 * total:.3f} mW in all).",
          ["Cells", "Count", "mW", "Share"],
          [[labels[role], by_role[role][0], f"{1e3 * by_role[role][1]:.3f}", f"{100 * by_role[role][1] / total:.1f} %"]
           for role in ("upper", "leaf", "gate", "mux", "register", "logic", "memory") if role in by_role])

    # By unit: flip-flops, and the leaf buffers shared out by their flip-flops
    registers_on = collections.defaultdict(list)
    for name, row in roles.items():
        if row["role"] == "register":
            registers_on[row["driver"]].append(name)
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0, 1e9])
    for name, row in roles.items():
        if row["role"] == "register":
            unit = units[unit_of(name)]
            unit[0] += 1
            unit[1] += power[name][4]
            unit[4] = min(unit[4], power[name][4])
            if row["gate"] != "-":
                unit[3] += 1
        elif row["role"] == "leaf" and registers_on[name]:
            share = power[name][4] / len(registers_on[name])
            for register in registers_on[name]:
                units[unit_of(register)][2] += share
    rows = []
    for unit, (count, flops, leaves, gated, least) in sorted(units.items(), key=lambda item: -item[1][1] - item[1][2]):
        rows.append([unit, count, gated, f"{1e3 * flops:.3f}", f"{1e3 * leaves:.3f}",
                     f"{1e6 * (flops + leaves) / count:.2f}", f"{1e6 * least:.2f}"])
    table("The flip-flops and leaf clock buffers are summed by unit below. A leaf buffer's power is shared"
          " out over the flip-flops that it clocks. Gated counts flip-flops below a clock gate.",
          ["Unit", "Flip-flops", "Gated", "Flip-flops mW", "Leaves mW", "uW each", "Least flip-flop uW"], rows)

    if len(sys.argv) == 4:
        gates = collections.defaultdict(list)
        for name, row in roles.items():
            if row["role"] == "register" and row["gate"] != "-":
                gates[row["gate"]].append(name)
        table("The clock gates are listed below with the flip-flops below each.",
              ["Gate", "Flip-flops", "Gate uW", "Flip-flops uW"],
              [[gate, len(members), f"{1e6 * power[gate][4]:.2f}", f"{1e6 * sum(power[m][4] for m in members):.2f}"]
               for gate, members in sorted(gates.items())])


if __name__ == "__main__":
    main()
