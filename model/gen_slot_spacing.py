#!/usr/bin/env python3
# ======================================================================
# gen_slot_spacing.py
# Start spacings that slot_sched must refuse
# ======================================================================

import argparse
import sys

LINES = 16
SLOT_PERIOD = 144
INTERVALS = {2: 9, 3: 8}

# slot_sched counts the cycles since the last start in 8 bits and stops
# at 255, so every spacing that matters must lie below that.
SPACING_LIMIT = 255


# ----------------------------------------------------------------------
# Line program
# ----------------------------------------------------------------------
# Cycles from the line's own start (its first bank read) in which the line
# holds each shared port. The tap address is one register for all eight
# banks, so the bank reads count as a single port.
PORT_CYCLES = {
    "bank": (0, 1, 2, 5),
    "coefficient": (-1, 4, 9, 10, 11, 14, 16, 21),
    "state_a": (-4, 2, 3, 6, 7, 8, 9, 13),
    "state_b": (6, 9, 13, 16, 19, 20, 23, 26),
}

# Cycles in which the line's operands are in its lane's multiplier
LANE_CYCLES = (3, 4, 5, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20,
               24, 25)


# ----------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------

def uses(lanes, start):
    interval = INTERVALS[lanes]
    taken = []
    for line in range(LINES):
        begin = start + line * interval
        for port, cycles in PORT_CYCLES.items():
            taken += [(port, begin + cycle) for cycle in cycles]
        lane = f"lane{line % lanes}"
        taken += [(lane, begin + cycle) for cycle in LANE_CYCLES]
    return taken


def fail(message):
    print(f"gen_slot_spacing: {message}", file=sys.stderr)
    sys.exit(1)


def forbidden(lanes):
    first = uses(lanes, 0)
    if len(set(first)) != len(first):
        fail(f"the line program meets itself with {lanes} lanes")

    cycles = [cycle for _, cycle in first]
    reach = max(cycles) - min(cycles)
    if reach >= SPACING_LIMIT:
        fail(f"a slot-sample spans {reach} cycles, beyond the start counter")
    if reach >= 2 * SLOT_PERIOD:
        fail(f"a slot-sample spans {reach} cycles, so three would overlap")

    taken = set(first)
    return [spacing for spacing in range(SLOT_PERIOD, reach + 1)
            if taken & set(uses(lanes, spacing))]


def longest_wait(spacings):
    waits = [0]
    for spacing in spacings:
        allowed = spacing
        while allowed in spacings:
            allowed += 1
        waits.append(allowed - spacing)
    return max(waits)


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def rtl_lines(lanes, spacings):
    items = ", ".join(f"8'd{spacing}" for spacing in spacings)
    return [
        f"    if (LANES == {lanes}) begin",
        "      case (spacing)",
        f"        {items}: allowed = 1'b0;",
        "        default: ;",
        "      endcase",
        "    end",
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", action="store_true")
    arguments = parser.parse_args()
    for lanes in sorted(INTERVALS):
        spacings = forbidden(lanes)
        if arguments.summary:
            print(f"LANES = {lanes}: {len(spacings)} spacings refused "
                  f"{spacings}, longest wait {longest_wait(spacings)} cycles")
        elif spacings:
            print("\n".join(rtl_lines(lanes, spacings)))


if __name__ == "__main__":
    main()
