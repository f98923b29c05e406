# ==============================================================================
#  hold_nets.py  unlisted nets held as special wiring
# ==============================================================================
# python3 eco/hold_nets.py TECH_LEF DEF NETS HELD_DEF
#
# Every net of NETS that is not listed moves to SPECIALNETS, its segments
# and patches as special paths with explicit widths and its vias as placed,
# so that the detailed router keeps it exactly. The listed nets stay in
# NETS as the DEF has them. The edit leaves them without wiring: the global
# router takes a net with wiring as routed, and its new pins stay open.
# Exits 0 when written, 2 on a construct it does not handle.
import re
import sys

from def_nets import Refused, entries, plain, read_lines, read_names, sections, set_count, stop

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


# ------------------------------------------------------------------------------
#  Technology
# ------------------------------------------------------------------------------
# Routing layers in order with their default width in microns, and the
# routing layers of each LEF via.
def read_tech(path):
    layers, vias = {}, {}
    block, name, kind = None, None, None
    for line in read_lines(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        keyword = words[0].upper()
        if block is None:
            if keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                block, name, kind = keyword, words[1], None
                if keyword == "VIA":
                    vias[name] = []
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                block, name = keyword, keyword
        elif keyword == "END" and words[1:2] == [name]:
            block = None
        elif block == "LAYER" and keyword == "TYPE":
            kind = words[1]
            if kind == "ROUTING":
                layers[name] = None
        elif block == "LAYER" and kind == "ROUTING" and layers[name] is None \
                and re.fullmatch(r"WIDTH \S+ ;", " ".join(words)):
            layers[name] = float(words[1])
        elif block == "VIA" and keyword == "LAYER":
            vias[name].append(words[1])
    order = list(layers)
    return layers, {via: sorted({layer for layer in names if layer in layers}, key=order.index)
                    for via, names in vias.items()}, order


# ------------------------------------------------------------------------------
#  DEF vias and rules
# ------------------------------------------------------------------------------
def read_def_vias(lines, span, order):
    vias = {}
    for name, first, last in entries(lines, span):
        words = " ".join(lines[first:last]).split()
        found = []
        for index, word in enumerate(words[:-1]):
            if word == "+" and words[index + 1] == "LAYERS":
                found += words[index + 2:index + 5]
            elif word == "+" and words[index + 1] in ("RECT", "POLYGON"):
                found.append(words[index + 2])
        vias[name] = sorted({layer for layer in found if layer in order}, key=order.index)
    return vias


def read_rules(lines, span):
    rules = {}
    for name, first, last in entries(lines, span):
        words = " ".join(lines[first:last]).split()
        widths = {}
        for index, word in enumerate(words):
            if word == "WIREEXT":
                raise Refused(f"rule {name}: WIREEXT is not handled")
            if word == "LAYER" and words[index - 1] == "+":
                if words[index + 2] != "WIDTH":
                    raise Refused(f"rule {name}: layer {words[index + 1]} without WIDTH")
                widths[words[index + 1]] = int(words[index + 3])
        rules[name] = widths
    return rules


# ------------------------------------------------------------------------------
#  Net entries
# ------------------------------------------------------------------------------
# Connections, attributes kept as words, and wiring statements. Anything
# else refuses the net.
def parse_net(words):
    name = words[1]
    connections, attributes, statements = [], [], []
    index = 2
    while words[index] == "(":
        close = words.index(")", index)
        if words[index + 1] == "MUSTJOIN" or close - index not in (3, 5):
            raise Refused(f"net {name}: connection {' '.join(words[index:close + 1])} is not handled")
        connections.append(" ".join(words[index:close + 1]))
        index = close + 1
    rule = None
    while words[index] == "+":
        keyword = words[index + 1]
        if keyword in ("USE", "SOURCE", "WEIGHT"):
            attributes.append(f"+ {keyword} {words[index + 2]}")
            index += 3
        elif keyword == "NONDEFAULTRULE":
            rule = words[index + 2]
            index += 3
        elif keyword in ("ROUTED", "FIXED", "COVER"):
            index += 2
            statement = [keyword]
            while words[index] not in ("+", ";"):
                if words[index] == "NEW":
                    statements.append(statement)
                    statement = [keyword]
                else:
                    statement.append(words[index])
                index += 1
            statements.append(statement)
        else:
            raise Refused(f"net {name}: + {keyword} is not handled")
    if words[index:] != [";"]:
        raise Refused(f"net {name}: '{' '.join(words[index:index + 4])}' is not handled")
    return name, connections, attributes, rule, statements


def point(words, index, name, previous):
    if words[index] != "(":
        raise Refused(f"net {name}: point expected at '{words[index]}'")
    close = words.index(")", index)
    values = words[index + 1:close]
    if len(values) not in (2, 3) or (previous is None and "*" in values[:2]):
        raise Refused(f"net {name}: point ( {' '.join(values)} ) is not handled")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y, extension), close + 1


# Rectangle of one segment. A regular segment ends half its width past each
# point unless the point gives its own extension.
def segment(name, width, start, end):
    if start[0] != end[0] and start[1] != end[1]:
        raise Refused(f"net {name}: diagonal segment")
    if start[:2] == end[:2]:
        raise Refused(f"net {name}: segment of no length at ( {start[0]} {start[1]} )")
    low, high = sorted([start, end])
    low_extension = width // 2 if low[2] is None else low[2]
    high_extension = width // 2 if high[2] is None else high[2]
    if low[1] == high[1]:
        return low[0] - low_extension, low[1] - width // 2, high[0] + high_extension, low[1] + width // 2
    return low[0] - width // 2, low[1] - low_extension, low[0] + width // 2, high[1] + high_extension


# Special paths that the detailed router reads as the given rectangle. The
# router extends every special segment by half its width at both ends,
# whatever extension the DEF gives, so each path is drawn that much short.
# A path needs an even width below its drawn length, so a square or an odd
# width is drawn as two such paths, overlapping, along its two edges.
def held_paths(name, layer, corners):
    left, bottom, right, top = corners
    along_x = right - left >= top - bottom
    across, along = sorted([right - left, top - bottom])
    if across % 2 == 0 and along > across:
        width, edges = across, [0]
    elif across > 2:
        width = across - 1 if across % 2 else across - 2
        edges = [0, across - width]
    else:
        raise Refused(f"net {name}: {layer} rectangle ( {left} {bottom} ) ( {right} {top} ) is too narrow")
    paths = []
    for edge in edges:
        if along_x:
            middle = bottom + edge + width // 2
            paths.append(f"{layer} {width} ( {left + width // 2} {middle} ) ( {right - width // 2} {middle} )")
        else:
            middle = left + edge + width // 2
            paths.append(f"{layer} {width} ( {middle} {bottom + width // 2} ) ( {middle} {top - width // 2} )")
    return paths


def held_wiring(name, rule, statements, tech):
    widths, vias, rules = tech["widths"], tech["vias"], tech["rules"]
    if rule is not None and rule not in rules:
        raise Refused(f"net {name}: rule {rule} is not defined")
    lines = []

    def emit(keyword, text):
        continues = lines and lines[-1][0] == keyword
        lines.append((keyword, f"      {'NEW' if continues else '+ ' + keyword} {text}\n"))

    for statement in statements:
        keyword, words = statement[0], statement[1:] + [";"]
        layer = words[0]
        if layer not in widths:
            raise Refused(f"net {name}: layer {layer} is not a routing layer")
        index = 1
        statement_rule = rule
        if words[index] == "TAPER":
            statement_rule, index = None, index + 1
        elif words[index] == "TAPERRULE":
            statement_rule, index = words[index + 1], index + 2
            if statement_rule not in rules:
                raise Refused(f"net {name}: rule {statement_rule} is not defined")
        current, index = point(words, index, name, None)
        while words[index] != ";":
            word = words[index]
            width = rules.get(statement_rule, {}).get(layer, widths[layer])
            if word == "(":
                following, index = point(words, index, name, current)
                for path in held_paths(name, layer, segment(name, width, current, following)):
                    emit(keyword, path)
                current = following
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    raise Refused(f"net {name}: RECT is not handled")
                left, bottom, right, top = (int(value) for value in words[index + 2:index + 6])
                for path in held_paths(name, layer, (current[0] + left, current[1] + bottom,
                                                     current[0] + right, current[1] + top)):
                    emit(keyword, path)
                index += 7
            elif word in ("MASK", "STYLE", "VIRTUAL", "NEW") or word in ORIENTS:
                raise Refused(f"net {name}: {word} is not handled")
            else:
                if word not in vias:
                    raise Refused(f"net {name}: via {word} is not defined")
                if words[index + 1] in ORIENTS:
                    raise Refused(f"net {name}: via {word} with an orientation is not handled")
                bottom_layer, top_layer = (vias[word] + [None, None])[:2]
                if len(vias[word]) != 2 or layer not in vias[word]:
                    raise Refused(f"net {name}: via {word} does not land on {layer}")
                emit(keyword, f"{bottom_layer} 0 ( {current[0]} {current[1]} ) {word}")
                layer = top_layer if layer == bottom_layer else bottom_layer
                index += 1
    return [text for _, text in lines]


# ------------------------------------------------------------------------------
#  Held DEF
# ------------------------------------------------------------------------------
def main():
    if len(sys.argv) != 5:
        stop("hold_nets", "usage: hold_nets.py TECH_LEF DEF NETS HELD_DEF")
    tech_path, def_path, names_path, held_path = sys.argv[1:]
    try:
        lef_widths, lef_vias, order = read_tech(tech_path)
        lines = read_lines(def_path)
        spans = sections(lines)
        if "NETS" not in spans:
            raise Refused("no NETS section")
        if spans.get("FILLS") and spans["FILLS"][1] - spans["FILLS"][0] > 1:
            raise Refused("metal fill (FILLS) is not seen by the router, so it must be removed first")
        units = [line.split() for line in lines if line.startswith("UNITS DISTANCE MICRONS")]
        if len(units) != 1:
            raise Refused("no UNITS DISTANCE MICRONS")
        scale = int(units[0][3])
        widths = {layer: round(width * scale) for layer, width in lef_widths.items() if width is not None}
        tech = {"widths": widths,
                "vias": {**lef_vias, **read_def_vias(lines, spans.get("VIAS"), order)},
                "rules": read_rules(lines, spans.get("NONDEFAULTRULES"))}

        listed = read_names(names_path)
        found = {plain(name): name for name, _, _ in entries(lines, spans["NETS"])}
        special_names = {plain(name) for name, _, _ in entries(lines, spans.get("SPECIALNETS"))}
        missing = [name for name in listed if plain(name) not in found]
        if missing:
            raise Refused(f"listed nets not in NETS: {' '.join(missing[:10])}"
                          f"{' (special)' if set(map(plain, missing)) & special_names else ''}")
        wanted = {found[plain(name)] for name in listed}

        kept, held, held_count = [], [], 0
        for name, first, last in entries(lines, spans["NETS"]):
            name, connections, attributes, rule, statements = parse_net(" ".join(lines[first:last]).split())
            if name in wanted:
                # A listed net goes to the router as the DEF has it.
                kept.append("".join(lines[first:last]))
                continue
            held.append(f"    - {' '.join([name] + connections + attributes)}\n")
            held += held_wiring(name, rule, statements, tech)
            held[-1] = held[-1].rstrip("\n") + " ;\n"
            held_count += 1
    except Refused as error:
        stop("hold_nets", error)
    except (OSError, ValueError, IndexError) as error:
        stop("hold_nets", f"cannot read: {error}")

    # Held nets go at the end of SPECIALNETS, or into a new section in
    # front of NETS.
    nets = spans["NETS"]
    special = spans.get("SPECIALNETS")
    with open(held_path, "w") as stream:
        for index, line in enumerate(lines):
            if special and index == special[0]:
                stream.write(set_count(line, len(entries(lines, special)) + held_count))
            elif special and index == special[1]:
                stream.writelines(held)
                stream.write(line)
            elif index == nets[0]:
                if not special:
                    stream.write(f"SPECIALNETS {held_count} ;\n")
                    stream.writelines(held)
                    stream.write("END SPECIALNETS\n")
                stream.write(set_count(line, len(kept)))
                stream.writelines(kept)
            elif nets[0] < index < nets[1]:
                continue
            else:
                stream.write(line)
    print(f"hold_nets: {len(kept)} nets left to route, {held_count} held as special wiring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
