# ==============================================================================
#  compare_routes.py  wiring of unlisted nets, before and after
# ==============================================================================
# python3 eco/compare_routes.py START_DEF RESULT_DEF NETS [REMOVED]
#
# Every net of NETS and SPECIALNETS that is not listed must have the same
# connections and wiring, word for word, in both DEFs. Listed nets with two
# or more connections must be wired in RESULT_DEF. The nets of REMOVED, the
# edit's list of nets that lost every pin, must be in START_DEF and not in
# RESULT_DEF. Prints SAME or DIFFER
# with the nets at fault; exits 0 when the same, 1 when not, 2 when a DEF
# cannot be read.
import sys

from def_nets import Refused, entries, plain, read_lines, read_names, sections, split_entry, stop


def nets(path):
    lines = read_lines(path)
    spans = sections(lines)
    found = {}
    for section in ("SPECIALNETS", "NETS"):
        for name, first, last in entries(lines, spans.get(section)):
            header, wiring = split_entry(name, lines[first:last])
            header_words = " ".join(header).split()
            wiring_words = " ".join(wiring).split()
            if not wiring_words:
                header_words = header_words[:-1]
            found[plain(name)] = (section, header_words, wiring_words)
    return found, {name for name in spans if name not in ("SPECIALNETS", "NETS")}, lines, spans


def main():
    if len(sys.argv) not in (4, 5):
        stop("compare_routes", "usage: compare_routes.py START_DEF RESULT_DEF NETS [REMOVED]")
    try:
        start, start_sections, start_lines, start_spans = nets(sys.argv[1])
        result, _, result_lines, result_spans = nets(sys.argv[2])
        listed = {plain(name) for name in read_names(sys.argv[3])}
        removed = {plain(name) for name in read_names(sys.argv[4])} if len(sys.argv) == 5 else set()
    except (Refused, OSError) as error:
        stop("compare_routes", error)

    faults = []
    for name in sorted(set(start) | set(result) | removed):
        if name in removed:
            if name not in start or name in result:
                faults.append(f"{name}: listed as removed, {'not in the start' if name not in start else 'still in the result'}")
            continue
        if name in listed:
            if name in result and result[name][1].count("(") >= 2 and not result[name][2]:
                faults.append(f"{name}: listed, not wired")
            continue
        if name not in result or name not in start:
            faults.append(f"{name}: {'missing from' if name not in result else 'added in'} the result")
        elif start[name][0] != result[name][0]:
            faults.append(f"{name}: moved from {start[name][0]} to {result[name][0]}")
        elif start[name][2] != result[name][2]:
            faults.append(f"{name}: wiring differs")
        elif start[name][1] != result[name][1]:
            faults.append(f"{name}: connections differ")

    # Other sections are reported, not judged: an ECO changes COMPONENTS.
    changed = [section for section in sorted(start_sections)
               if section in result_spans and
               start_lines[start_spans[section][0]:start_spans[section][1]]
               != result_lines[result_spans[section][0]:result_spans[section][1]]]

    for fault in faults[:50]:
        print(f"  {fault}")
    print(f"{'SAME' if not faults else 'DIFFER'}: {len(start) - len((listed | removed) & set(start))} unlisted nets compared, "
          f"{len(faults)} at fault, {len(listed)} listed, {len(removed)} removed; other sections changed: {' '.join(changed) or 'none'}")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
