# ==============================================================================
#  scan_response.py  scan capture responses, timed against zero-delay
# ==============================================================================
# python3 scripts/scan_response.py --chains FILE --patterns FILE
#         --reference LOG --timed LOG
import argparse
import re
import sys

CHAINS = 16

# Eight banks of 64 bits, the coefficient RAM's 64 and the state RAM's 32
READ_CAPTURE_REGISTERS = 8 * 64 + 64 + 32
READ_CAPTURE = re.compile(r"^u_(bank[0-7]|coef|state)\.rd_q\\?\[\d+\\?\]")


def fail(message):
    print(f"SCAN CAPTURE FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------
def read_chains(path):
    chains = {}
    current = None
    with open(path) as report:
        for line in report:
            header = re.match(r"chain (\d+) group \d+ length (\d+):", line)
            if header:
                current = int(header.group(1))
                chains[current] = [None] * int(header.group(2))
                continue
            element = re.match(r"^\s+(\d+)\s+\S+\s+\S+\s+(\S+)\s*$", line)
            if element and current is not None:
                position = int(element.group(1))
                if position >= len(chains[current]):
                    fail(f"{path}: chain {current} element {position} beyond its length")
                chains[current][position] = element.group(2)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: {len(chains)} chains, expected {CHAINS}")
    for chain, names in chains.items():
        if None in names:
            fail(f"{path}: chain {chain} lists {names.count(None)} elements too few")
    return chains


def read_bits(path, keyword, chains):
    table = {}
    with open(path) as text:
        for line in text:
            match = re.match(rf"^{keyword} (\d+) chain (\d+) (\S+)\s*$", line)
            if not match:
                continue
            pattern, chain, bits = int(match.group(1)), int(match.group(2)), match.group(3).lower()
            if chain not in chains or len(bits) != len(chains[chain]):
                fail(f"{path}: {keyword} {pattern} chain {chain} has {len(bits)} bits")
            table[(pattern, chain)] = bits
    return table


# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--timed", required=True)
    options = parser.parse_args()

    chains = read_chains(options.chains)
    loads = read_bits(options.patterns, "pattern", chains)
    patterns = sorted({pattern for pattern, _ in loads})
    if not patterns or len(loads) != len(patterns) * CHAINS:
        fail(f"{options.patterns}: {len(loads)} chain lines for {len(patterns)} patterns")

    capture_positions = [(chain, position) for chain, names in chains.items()
                         for position, name in enumerate(names) if READ_CAPTURE.match(name)]
    if len(capture_positions) != READ_CAPTURE_REGISTERS:
        fail(f"{len(capture_positions)} read capture registers in the chains, expected {READ_CAPTURE_REGISTERS}")

    runs = {}
    for label, path in (("zero-delay", options.reference), ("timed", options.timed)):
        responses = read_bits(path, "response", chains)
        missing = [key for key in loads if key not in responses]
        if missing:
            fail(f"{label} run {path}: no response for pattern {missing[0][0]} chain {missing[0][1]}")
        runs[label] = responses

    failures = 0
    bits_per_pattern = sum(len(names) for names in chains.values())

    # Unknown captured bits
    for label, responses in runs.items():
        unknown = [(key, position) for key in loads for position, value in enumerate(responses[key])
                   if value not in "01"]
        unknown_capture = [(key, position) for key, position in unknown
                           if (key[1], position) in capture_positions]
        print(f"scan_capture: {label:10s} {len(patterns)} patterns x {bits_per_pattern} bits, "
              f"{len(unknown)} unknown, {len(unknown_capture)} of them in read capture registers")
        for (pattern, chain), position in unknown[:8]:
            print(f"    pattern {pattern} chain {chain} position {position} {chains[chain][position]}: "
                  f"{responses[(pattern, chain)][position]}")
        failures += len(unknown) > 0

    # Timed against zero-delay
    differences = [((pattern, chain), position) for (pattern, chain) in loads
                   for position, (reference, timed) in enumerate(zip(runs["zero-delay"][(pattern, chain)],
                                                                    runs["timed"][(pattern, chain)]))
                   if reference != timed]
    print(f"scan_capture: timed response differs from zero-delay in {len(differences)} bits")
    for (pattern, chain), position in differences[:8]:
        print(f"    pattern {pattern} chain {chain} position {position} {chains[chain][position]}: "
              f"zero-delay {runs['zero-delay'][(pattern, chain)][position]}, "
              f"timed {runs['timed'][(pattern, chain)][position]}")
    failures += len(differences) > 0

    # A pattern whose response equals its load had no capture edge
    changed = {pattern: sum(load != value for chain in range(CHAINS)
                            for load, value in zip(loads[(pattern, chain)], runs["timed"][(pattern, chain)]))
               for pattern in patterns}
    print(f"scan_capture: captured state differs from the load in {min(changed.values())} to "
          f"{max(changed.values())} bits a pattern")
    failures += min(changed.values()) == 0

    # Read capture registers load their scan input (SCD) at the capture edge,
    # or hold where their clock gate stays closed. scan_in is low then.
    taken = held = either = 0
    unexplained = []
    for pattern in patterns:
        for chain, position in capture_positions:
            own = loads[(pattern, chain)][position]
            scan_input = loads[(pattern, chain)][position - 1] if position > 0 else "0"
            value = runs["timed"][(pattern, chain)][position]
            if own == scan_input and value == own:
                either += 1
            elif value == scan_input:
                taken += 1
            elif value == own:
                held += 1
            else:
                unexplained.append((pattern, chain, position))
    print(f"scan_capture: read capture registers over {len(patterns)} patterns: {taken} took the scan input, "
          f"{held} held, {either} either, {len(unexplained)} neither")
    for pattern, chain, position in unexplained[:8]:
        print(f"    pattern {pattern} chain {chain} position {position} {chains[chain][position]}")
    failures += len(unexplained) > 0

    if failures:
        fail(f"{failures} of 5 items")
    print(f"SCAN CAPTURE PASS: {len(patterns)} patterns, {len(patterns) * bits_per_pattern} captured bits "
          f"known and equal to zero-delay, {READ_CAPTURE_REGISTERS} read capture registers on their scan input")


if __name__ == "__main__":
    main()
