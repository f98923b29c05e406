# ==============================================================================
#  tm2_spacing.py  wide TopMetal2 spacing on the streamed layout
# ==============================================================================
# $PYTHON_EXE scripts/tm2_spacing.py [GDS]   (default build/flow/6_final.gds)
import os
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
#  Rule
# ------------------------------------------------------------------------------
wide_width_um = 5.0
spacing_um    = 5.0
run_um        = 50.0


def stop(message):
    print(f"tm2_spacing: {message}")
    print("TM2 SPACING FAIL")
    sys.exit(2)


# ------------------------------------------------------------------------------
#  Layers
# ------------------------------------------------------------------------------
# The drawn and fill datatypes of TopMetal2 come from the platform's stream
# map. Pin and label datatypes repeat drawn shapes and are left out.
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
map_path  = os.path.join(flow_home, "platforms/ihp-sg13g2/sg13g2.map")
layout_path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/6_final.gds"

if not os.path.isfile(map_path):
    stop(f"stream map {map_path} not found")
datatypes = set()
with open(map_path) as stream_map:
    for line in stream_map:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "TopMetal2":
            purposes = fields[1].split(",")
            if "NET" in purposes or "FILL" in purposes:
                layer_number = int(fields[2])
                datatypes.add(int(fields[3]))
if not datatypes:
    stop(f"no TopMetal2 drawing or fill layer in {map_path}")

# ------------------------------------------------------------------------------
#  Shapes
# ------------------------------------------------------------------------------
if not os.path.isfile(layout_path):
    stop(f"layout {layout_path} not found")
layout = db.Layout()
layout.read(layout_path)
if layout.top_cells() is None or len(layout.top_cells()) != 1:
    stop(f"{layout_path} has no single top cell")
top = layout.top_cell()
dbu = layout.dbu

metal = db.Region()
for datatype in sorted(datatypes):
    index = layout.find_layer(layer_number, datatype)
    if index is not None:
        metal += db.Region(top.begin_shapes_rec(index))
metal = metal.merged()
if metal.is_empty():
    stop(f"no TopMetal2 shape ({layer_number}/{sorted(datatypes)}) in {layout_path}")


def um(value):
    return value * dbu


# Opening by half the width keeps the parts wider than 5 um. A line of
# exactly 5 um shrinks to nothing and is not wide.
half = int(round(wide_width_um / 2 / dbu))
wide = (metal.sized(-half).sized(half) & metal).merged()
wide_edges = wide.edges()

print(f"tm2_spacing: {layout_path}, top cell {top.name}, layer {layer_number}/{sorted(datatypes)}")
print(f"tm2_spacing: {metal.count()} TopMetal2 polygons, {wide.count()} parts wider than {wide_width_um:g} um")
for polygon in wide.each():
    box = polygon.bbox()
    print(f"  wide  ({um(box.left):10.3f} {um(box.bottom):10.3f}) ({um(box.right):10.3f} {um(box.top):10.3f})"
          f"  {um(min(box.width(), box.height())):8.3f} um")

# ------------------------------------------------------------------------------
#  Check
# ------------------------------------------------------------------------------
# Facing edges closer than the spacing, with a projection of at least the run
# length. A pair counts when one of its edges lies on a wide part and the two
# run side by side for more than the run length.
# The search reaches twice the spacing, so that the closest neighbour of a
# wide part is reported even when the rule holds.
pairs = metal.space_check(int(round(2 * spacing_um / dbu)), False, db.Metrics.Projection, None,
                          int(round(run_um / dbu)), None)


def on_wide(edge):
    return not (db.Edges([edge]) & wide_edges).is_empty()


def run_length(first, second):
    if first.dx() == 0:
        low  = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
    else:
        low  = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
    return high - low


violations = []
closest = None
for pair in pairs.each():
    first, second = pair.first, pair.second
    if not (on_wide(first) or on_wide(second)):
        continue
    run = run_length(first, second)
    if um(run) <= run_um:
        continue
    if closest is None or pair.distance() < closest[0]:
        closest = (pair.distance(), run)
    if um(pair.distance()) < spacing_um:
        violations.append((pair.bbox(), pair.distance(), run))

print(f"tm2_spacing: rule {spacing_um:g} um beside lines wider than {wide_width_um:g} um"
      f" over a run of more than {run_um:g} um")
if closest is None:
    print(f"tm2_spacing: no neighbour of a wide part within {2 * spacing_um:g} um")
else:
    print(f"tm2_spacing: closest neighbour of a wide part {um(closest[0]):.3f} um over {um(closest[1]):.3f} um")
for box, distance, run in violations:
    print(f"  violation  ({um(box.left):10.3f} {um(box.bottom):10.3f}) ({um(box.right):10.3f} {um(box.top):10.3f})"
          f"  space {um(distance):6.3f} um  run {um(run):9.3f} um")

if violations:
    print(f"TM2 SPACING FAIL: {len(violations)} violations")
    sys.exit(1)
print(f"TM2 SPACING PASS: {wide.count()} wide parts, no neighbour closer than {spacing_um:g} um")
