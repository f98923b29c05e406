# ======================================================================
# gds_compare.py
# Compares two GDS files record by record, dates left out
# ======================================================================
# Usage: python3 scripts/gds_compare.py A.gds B.gds
# The library and structure headers (BGNLIB, BGNSTR) carry the time of
# writing, so two streams of the same layout differ there; their payload
# is left out, their header (length and type) kept. Every other record,
# header and payload, must be equal in order. Prints SAME or DIFFER with the record
# counts; exits 0 when the files are the same, 1 when they differ and 2
# when one cannot be read.
import hashlib
import sys

DATED = (0x01, 0x05)  # BGNLIB, BGNSTR


def digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    checksum = hashlib.sha256()
    records = 0
    offset = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        kind = data[offset + 2]
        payload = b"" if kind in DATED else data[offset + 4:offset + length]
        checksum.update(data[offset:offset + 4] + payload)
        records += 1
        offset += length
        if kind == 0x04:  # ENDLIB
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return checksum.hexdigest(), records


def main():
    if len(sys.argv) != 3:
        print("usage: gds_compare.py A.gds B.gds")
        return 2
    try:
        first = digest(sys.argv[1])
        second = digest(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"gds_compare: {error}")
        return 2
    same = first == second
    print(f"{'SAME' if same else 'DIFFER'}: {sys.argv[1]} {first[1]} records, "
          f"{sys.argv[2]} {second[1]} records")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
