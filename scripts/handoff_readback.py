# ==============================================================================
#  handoff_readback.py  hand-off GDS read back in KLayout
# ==============================================================================
# $PYTHON_EXE scripts/handoff_readback.py GDS LEF
import os
import re
import sys

import klayout.db as db


failed = 0


def item(ok, name, detail):
    global failed
    print(f"{'PASS' if ok else 'FAIL'} {name:<34} {detail}")
    failed += not ok


def stop(message):
    print(f"handoff_readback: {message}")
    sys.exit(2)


if len(sys.argv) != 3:
    stop("usage: handoff_readback.py GDS LEF")
layout_path, abstract_path = sys.argv[1:]
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
map_path  = os.path.join(flow_home, "platforms/ihp-sg13g2/sg13g2.map")

# ------------------------------------------------------------------------------
#  Routing layers
# ------------------------------------------------------------------------------
# Drawn metal and via layers of the platform's stream map, Metal1 to TopMetal2
layers = {}
if not os.path.isfile(map_path):
    stop(f"stream map {map_path} not found")
with open(map_path) as stream_map:
    for line in stream_map:
        fields = line.split()
        if len(fields) == 4 and not fields[0].startswith("#") and "VIA" in fields[1].split(","):
            layers[fields[0]] = (int(fields[2]), int(fields[3]))
if len(layers) < 13:
    stop(f"{map_path} names {len(layers)} routing layers, not the 13 of Metal1 to TopMetal2")

# ------------------------------------------------------------------------------
#  Outline of the abstract
# ------------------------------------------------------------------------------
if not os.path.isfile(abstract_path):
    stop(f"abstract {abstract_path} not found")
with open(abstract_path) as abstract:
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", abstract.read(), re.M)
if not size:
    stop(f"{abstract_path} has no SIZE")
width_um, height_um = float(size[1]), float(size[2])

# ------------------------------------------------------------------------------
#  Layout
# ------------------------------------------------------------------------------
if not os.path.isfile(layout_path):
    stop(f"layout {layout_path} not found")
layout = db.Layout()
try:
    layout.read(layout_path)
except RuntimeError as error:
    stop(f"{layout_path} unreadable: {error}")

tops = [cell.name for cell in layout.top_cells()]
item(tops == ["fdn_core"], "gds/top_cell", f"top cells {tops}")
if len(tops) != 1:
    sys.exit(2)
top = layout.top_cell()
dbu = layout.dbu

missing = []
for name, (number, datatype) in sorted(layers.items()):
    index = layout.find_layer(number, datatype)
    if index is None or top.begin_shapes_rec(index).at_end():
        missing.append(f"{name} {number}/{datatype}")
item(not missing, "gds/layers", f"{len(layers) - len(missing)} of {len(layers)} routing layers drawn"
     + (f", none on {', '.join(missing)}" if missing else ""))

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.is_top()]
print(f"     {'gds/empty_cells':<34} {len(empty)} {' '.join(sorted(empty)[:4])}")

# Every shape must lie inside the outline that the top places by.
box = top.bbox()
outside = {
    "west":  -box.left * dbu,
    "south": -box.bottom * dbu,
    "east":  box.right * dbu - width_um,
    "north": box.top * dbu - height_um,
}
beyond = {side: reach for side, reach in outside.items() if reach > 1e-6}
reaching = []
for index in layout.layer_indexes():
    extent = top.bbox_per_layer(index)
    if extent.empty():
        continue
    if extent.left < 0 or extent.bottom < 0 or extent.right * dbu > width_um + 1e-6 or extent.top * dbu > height_um + 1e-6:
        reaching.append(str(layout.get_info(index)))
item(not beyond, "gds/outline",
     f"{box.width() * dbu:.3f} x {box.height() * dbu:.3f} um against the abstract's {width_um} x {height_um} um"
     + (", reaching out by " + ", ".join(f"{reach:.3f} um {side}" for side, reach in beyond.items())
        + f" on layers {' '.join(reaching)}" if beyond else ""))

sys.exit(1 if failed else 0)
