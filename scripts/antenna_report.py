# ======================================================================
# antenna_report.py
# Marker table of a strict antenna report
# ======================================================================
# Usage: python3 scripts/antenna_report.py REPORT TOPCELL [ROWS]
import re
import sys
import xml.etree.ElementTree as tree

# ----------------------------------------------------------------------
# Rules of the deck
# ----------------------------------------------------------------------
# The property that each cumulative rule compares with its limit, as the
# deck names them
metal_sums = {
    "Metal1":    "m1_ratio",
    "Metal2":    "sum_m1_m2",
    "Metal3":    "sum_m1_m3",
    "Metal4":    "sum_m1_m4",
    "Metal5":    "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
via_sums = {
    "Via1":    "sum_v1",
    "Via2":    "sum_v1_v2",
    "Via3":    "sum_v1_v3",
    "Via4":    "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}

ratio_names = {}
for layer, name in metal_sums.items():
    ratio_names[f"Ant.b_{layer}"] = name
    ratio_names[f"Ant.e_{layer}"] = name
for layer, name in via_sums.items():
    ratio_names[f"Ant.d_{layer}"] = name
    ratio_names[f"Ant.f_{layer}"] = name
rules = ["Ant.a", "Ant.c"] + list(ratio_names) + ["Ant.g", "Ant.h", "Ant.i"]

number = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
point_pattern = re.compile(rf"({number}),({number})")
limit_pattern = re.compile(rf"[=:]\s*({number})\.?\s*$")
tag_pattern = re.compile(r"^\[#?([^\]]+)\]\s*\w+:\s*(.*)$")


def stop(message):
    print(f"antenna_report: {message}")
    sys.exit(2)


def text(node, path):
    found = node.find(path)
    return (found.text or "").strip() if found is not None else ""


def category_names(node, prefix=""):
    for category in node.findall("category"):
        name = prefix + text(category, "name")
        yield name, text(category, "description")
        inner = category.find("categories")
        if inner is not None:
            yield from category_names(inner, name + ".")


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
if len(sys.argv) < 3:
    stop("usage: antenna_report.py REPORT TOPCELL [ROWS]")
report_path = sys.argv[1]
topcell = sys.argv[2]
rows = int(sys.argv[3]) if len(sys.argv) > 3 else 20

try:
    root = tree.parse(report_path).getroot()
except (OSError, tree.ParseError) as error:
    stop(f"report {report_path} not read: {error}")
if root.tag != "report-database":
    stop(f"{report_path} is no report database")
if text(root, "top-cell") != topcell:
    stop(f"report is of cell '{text(root, 'top-cell')}', not {topcell}")

categories = root.find("categories")
if categories is None:
    stop("report has no rule list")
descriptions = dict(category_names(categories))
missing = [rule for rule in rules if rule not in descriptions]
if missing:
    stop(f"report lacks the rules {' '.join(missing)}, so the deck did not finish")

limits = {}
for rule, description in descriptions.items():
    match = limit_pattern.search(description)
    limits[rule] = f"{float(match.group(1)):g}" if match else "-"

# ----------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------
items = root.find("items")
if items is None:
    stop("report has no marker list")
counts = {rule: 0 for rule in descriptions}
markers = []
for item in items.findall("item"):
    rule = ".".join(part.strip("'") for part in text(item, "category").split("'.'"))
    if rule not in counts:
        stop(f"marker of unknown rule '{rule}'")
    counts[rule] += 1

    points = []
    properties = {}
    values = item.find("values")
    for value in values.findall("value") if values is not None else []:
        content = (value.text or "").strip()
        tagged = tag_pattern.match(content)
        if tagged:
            properties[tagged.group(1)] = tagged.group(2)
        elif not points:
            points = [(float(x), float(y)) for x, y in point_pattern.findall(content)]
    if points:
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    else:
        centre = None

    ratio = properties.get(ratio_names.get(rule, ""), "-")
    try:
        excess = float(ratio) / float(limits[rule])
    except (ValueError, ZeroDivisionError):
        excess = 0.0
    markers.append((excess, rule, text(item, "cell"), centre, ratio))

# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------
print(f"{'Rule':<18}{'Markers':>8}  {'Limit':>8}")
for rule in descriptions:
    print(f"{rule:<18}{counts[rule]:>8}  {limits[rule]:>8}")
print(f"{'Total':<18}{len(markers):>8}")

if markers:
    markers.sort(key=lambda marker: -marker[0])
    print()
    print(f"Markers, worst {min(rows, len(markers))} of {len(markers)}, centre in um within the cell")
    print(f"{'Rule':<18}{'Cell':<24}{'x':>10}{'y':>10}  {'Ratio':>10}  {'Limit':>8}")
    for excess, rule, cell, centre, ratio in markers[:rows]:
        x, y = (f"{centre[0]:.2f}", f"{centre[1]:.2f}") if centre else ("-", "-")
        if ratio != "-":
            ratio = f"{float(ratio):.1f}"
        print(f"{rule:<18}{cell:<24}{x:>10}{y:>10}  {ratio:>10}  {limits[rule]:>8}")
    failed = [rule for rule in descriptions if counts[rule]]
    print()
    print(f"Failed rules  {' '.join(failed)}")
    sys.exit(1)
sys.exit(0)
