# ==============================================================================
#  def_nets.py  net sections of a DEF, split into entries
# ==============================================================================
import sys

WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")


class Refused(Exception):
    pass


def stop(script, message):
    print(f"{script}: {message}")
    sys.exit(2)


def read_lines(path):
    with open(path) as stream:
        return stream.readlines()


def read_names(path):
    with open(path) as stream:
        names = [line.strip() for line in stream]
    names = [name for name in names if name]
    if len(set(names)) != len(names):
        raise Refused(f"{path}: a net is listed twice")
    return names


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
#  Sections
# ------------------------------------------------------------------------------
# Header and END line of each section that holds entries, by index.
def sections(lines):
    found = {}
    open_name = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if open_name is None and len(words) == 3 and words[2] == ";" and words[1].isdigit() \
                and words[0] in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS", "FILLS",
                                 "COMPONENTS", "PINS", "BLOCKAGES", "REGIONS", "GROUPS",
                                 "PINPROPERTIES", "SLOTS", "STYLES", "SCANCHAINS"):
            if words[0] in found:
                raise Refused(f"two {words[0]} sections")
            open_name = words[0]
            found[open_name] = [index, None]
        elif open_name is not None and words == ["END", open_name]:
            found[open_name][1] = index
            open_name = None
    if open_name is not None:
        raise Refused(f"{open_name} section has no END")
    return {name: tuple(span) for name, span in found.items()}


# Entries of one section as (name, first line, line after last). An entry
# starts with "- name" and ends on the line whose last word is ";".
def entries(lines, span):
    if span is None:
        return []
    result = []
    index = span[0] + 1
    while index < span[1]:
        words = lines[index].split()
        if not words or words[0].startswith("#"):
            index += 1
            continue
        if words[0] != "-" or len(words) < 2:
            raise Refused(f"line {index + 1}: entry expected, found '{lines[index].strip()[:60]}'")
        first = index
        while lines[index].split()[-1:] != [";"]:
            index += 1
            if index >= span[1]:
                raise Refused(f"line {first + 1}: entry {words[1]} has no closing ';'")
        index += 1
        result.append((words[1], first, index))
    return result


# Header lines and wiring lines of one entry. Wiring must come last, each
# statement on a line of its own, as OpenROAD writes it.
def split_entry(name, entry_lines):
    header, wiring = [], []
    for line in entry_lines:
        words = line.split() + [""]
        starts = words[0] == "+" and words[1] in WIRING
        continues = words[0] == "NEW" or words[0] == "+" and words[1] in ("RECT", "POLYGON", "VIA")
        if starts or wiring and continues:
            wiring.append(line)
        elif wiring:
            raise Refused(f"net {name}: '{line.strip()[:40]}' follows its wiring")
        elif any(pair in zip(words, words[1:]) for pair in (("+", "ROUTED"), ("+", "FIXED"), ("+", "COVER"))):
            raise Refused(f"net {name}: wiring starts inside a line")
        else:
            header.append(line)
    return header, wiring


def set_count(line, count):
    return f"{line.split()[0]} {count} ;\n"
