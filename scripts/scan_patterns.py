# ==============================================================================
#  scan_patterns.py  seeded random scan load patterns
# ==============================================================================
# python3 scripts/scan_patterns.py --chains FILE --out FILE [--patterns N] [--seed S]
import argparse
import random
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    lengths = {}
    with open(options.chains) as report:
        for line in report:
            match = re.match(r"chain (\d+) group \d+ length (\d+):", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(16)):
        print(f"scan_patterns: {len(lengths)} chains in {options.chains}, expected 16")
        sys.exit(1)

    generator = random.Random(options.seed)
    with open(options.out, "w") as output:
        output.write(f"# {options.patterns} patterns from seed {options.seed}, written by scripts/scan_patterns.py\n")
        for pattern in range(options.patterns):
            for chain in range(16):
                bits = "".join(generator.choice("01") for _ in range(lengths[chain]))
                output.write(f"pattern {pattern} chain {chain} {bits}\n")
    print(f"scan_patterns: {options.patterns} patterns from seed {options.seed} in {options.out}")


if __name__ == "__main__":
    main()
