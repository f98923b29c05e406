# ==============================================================================
#  splice_routes.py  routed nets put back into the patched DEF
# ==============================================================================
# python3 eco/splice_routes.py PATCHED_DEF ROUTED_DEF NETS RESULT_DEF
#
# Each listed net of PATCHED_DEF loses any wiring it has and takes the
# wiring lines of ROUTED_DEF. Vias that the router defined go to the end of
# VIAS. Every other line is copied as it is. Exits 0 when written, 2 when a
# net or via cannot be matched.
import sys

from def_nets import Refused, entries, plain, read_lines, read_names, sections, set_count, split_entry, stop


def by_name(lines, span):
    return {plain(name): (first, last) for name, first, last in entries(lines, span)}


def connections(header):
    words = " ".join(header).split()
    return sorted(" ".join(words[index:index + 4]) for index, word in enumerate(words) if word == "(")


def main():
    if len(sys.argv) != 5:
        stop("splice_routes", "usage: splice_routes.py PATCHED_DEF ROUTED_DEF NETS RESULT_DEF")
    patched_path, routed_path, names_path, result_path = sys.argv[1:]
    try:
        patched = read_lines(patched_path)
        routed = read_lines(routed_path)
        listed = [plain(name) for name in read_names(names_path)]
        patched_spans, routed_spans = sections(patched), sections(routed)
        patched_nets = by_name(patched, patched_spans.get("NETS"))
        routed_nets = by_name(routed, routed_spans.get("NETS"))

        # Wiring of each listed net
        replaced = {}
        used_vias = set()
        for name in listed:
            if name not in patched_nets or name not in routed_nets:
                where = patched_path if name not in patched_nets else routed_path
                raise Refused(f"net {name} is not in NETS of {where}")
            first, last = patched_nets[name]
            header, _ = split_entry(name, patched[first:last])
            header[-1] = header[-1].rstrip()
            if header[-1].endswith(";"):
                header[-1] = header[-1][:-1].rstrip()
            header[-1] += "\n"
            routed_first, routed_last = routed_nets[name]
            routed_header, wiring = split_entry(name, routed[routed_first:routed_last])
            if connections(header) != connections(routed_header):
                raise Refused(f"net {name}: connections differ between the two DEFs")
            if not wiring:
                header[-1] = header[-1].rstrip("\n") + " ;\n"
            replaced[first] = (last, header + wiring)
            used_vias.update(" ".join(wiring).split())

        # Vias the router made
        patched_vias = {name: patched[first:last] for name, first, last in entries(patched, patched_spans.get("VIAS"))}
        added_vias = []
        for name, first, last in entries(routed, routed_spans.get("VIAS")):
            if name not in used_vias:
                continue
            if name not in patched_vias:
                added_vias += routed[first:last]
            elif patched_vias[name] != routed[first:last]:
                raise Refused(f"via {name} is defined differently in the two DEFs")
        if added_vias and "VIAS" not in patched_spans:
            raise Refused("the patched DEF has no VIAS section for the router's vias")
    except Refused as error:
        stop("splice_routes", error)
    except (OSError, IndexError) as error:
        stop("splice_routes", f"cannot read: {error}")

    with open(result_path, "w") as stream:
        index = 0
        while index < len(patched):
            line = patched[index]
            if index in replaced:
                last, text = replaced[index]
                stream.writelines(text)
                index = last
                continue
            if added_vias and index == patched_spans["VIAS"][0]:
                line = set_count(line, len(patched_vias) + sum(l.split()[:1] == ["-"] for l in added_vias))
            elif added_vias and index == patched_spans["VIAS"][1]:
                stream.writelines(added_vias)
            stream.write(line)
            index += 1
    unrouted = sum(1 for _, text in replaced.values() if not any(l.split()[:2] == ["+", "ROUTED"] for l in text))
    print(f"splice_routes: {len(replaced)} nets spliced, {unrouted} of them without wiring, "
          f"{sum(l.split()[:1] == ['-'] for l in added_vias)} vias added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
