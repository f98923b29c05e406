# ======================================================================
# eco_picture.py
# PNG pictures of an ECO's routed DEF with the cells that it adds marked
# ======================================================================
# Usage: klayout -zz -r scripts/eco_picture.py -rd def=DEF -rd start=START_DEF
#            -rd png=PNG -rd zoom_png=PNG
# A cell is added when DEF names a component that START_DEF does not, fill,
# decap and tap cells left out. png shows the whole block with each added
# cell under a red marker of at least MARK um a side; zoom_png shows the
# window around the largest group of added cells: the start's cells grey,
# the added cells red.
# Fails when the DEFs cannot be read or no cell is added.

import glob
import os
import re
import sys

import pya

MARK = 12.0      # um, least side of a marker in the whole-block picture
WINDOW = 40.0    # um, half side of the zoom window
LEFT_OUT = re.compile(r"fill|decap|tap|antenna", re.IGNORECASE)


def components(path):
    """Name -> (master, x, y, orientation) of each placed component, in um."""
    found = {}
    units = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    if units is None:
                        sys.exit("eco_picture: %s has no UNITS line before its components" % path)
                    found[name] = (master, int(x) / units, int(y) / units, orient)
    if not found:
        sys.exit("eco_picture: no placed component read from %s" % path)
    return found


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
             os.path.join(platform, "lef", "sg13g2_stdcell.lef")] \
    + sorted(glob.glob(os.path.join(sram, "RM_IHPSG13_*.lef")))
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.produce_special_routing = False
lefdef.produce_labels = False
lefdef.produce_pin_names = False
lefdef.produce_obstructions = False
options.lefdef_config = lefdef

# Each macro's size in um, from the LEFs
sizes = {}
for path in lef_files:
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))

eco_def = globals()["def"]
new = components(eco_def)
old = components(start)
added = sorted(name for name in new if name not in old and not LEFT_OUT.search(new[name][0]))
if not added:
    sys.exit("eco_picture: %s adds no cell to %s" % (eco_def, start))

view = pya.LayoutView()
view.load_layout(eco_def, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
layout = view.cellview(0).layout()
top = view.cellview(0).cell
dbu = layout.dbu



def cell_box(master, x, y, orient):
    """The placed outline of a component, in layout units."""
    width, height = (int(round(value / dbu)) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = int(round(x / dbu))
    bottom = int(round(y / dbu))
    return pya.Box(left, bottom, left + width, bottom + height)


boxes = []
for name in added:
    if new[name][0] not in sizes:
        sys.exit("eco_picture: master %s of %s has no SIZE in the LEFs" % (new[name][0], name))
    boxes.append(cell_box(*new[name]))

marks = layout.layer(pya.LayerInfo(1000, 0, "eco_marks"))
outlines = layout.layer(pya.LayerInfo(1001, 0, "eco_cells"))
least = int(MARK / dbu)
for box in boxes:
    top.shapes(outlines).insert(box)
    grow_x = max(0, (least - box.width()) // 2)
    grow_y = max(0, (least - box.height()) // 2)
    top.shapes(marks).insert(box.enlarged(grow_x, grow_y))

for source, fill, name in (("1000/0@1", 0xff0000, "eco_marks"), ("1001/0@1", 0xff0000, "eco_cells")):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.name = name
    node.fill_color = fill
    node.frame_color = fill
    node.dither_pattern = 0
    node.width = 2
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")

# Whole block, added cells under markers
for node in view.each_layer():
    if node.source.startswith("1001/"):
        node.visible = False
view.zoom_fit()
view.save_image(png, 1000, 770)

# The window around the largest group: the added cell with most others
# within the window's half side, and the group's bounding box
half = int(WINDOW / dbu)
centres = [box.center() for box in boxes]
best = max(range(len(boxes)), key=lambda i: sum(1 for c in centres
                                                if abs(c.x - centres[i].x) <= half and abs(c.y - centres[i].y) <= half))
window = pya.Box(centres[best].x - half, centres[best].y - half, centres[best].x + half, centres[best].y + half)
inside = sum(1 for c in centres if window.contains(c))
# Only the cells: each cell of the start in the window as a grey box, fill
# and decap left out, and the added cells red
others = layout.layer(pya.LayerInfo(1002, 0, "start_cells"))
margin = int(20.0 / dbu)
reach = window.enlarged(margin, margin)
for name, placed in new.items():
    if name in added or LEFT_OUT.search(placed[0]) or placed[0] not in sizes:
        continue
    box = cell_box(*placed)
    if reach.contains(box.p1):
        top.shapes(others).insert(box)
node = pya.LayerPropertiesNode()
node.source = "1002/0@1"
node.name = "start_cells"
node.frame_color = 0x606060
node.fill_color = 0xe0e0e0
node.dither_pattern = 0
view.insert_layer(view.begin_layers(), node)
for node in view.each_layer():
    node.visible = node.name in ("start_cells", "eco_cells")
view.zoom_box(pya.DBox(window.left * dbu, window.bottom * dbu, window.right * dbu, window.top * dbu))
view.save_image(zoom_png, 1000, 1000)
print("eco_picture: %d cells added; zoom window (%.1f, %.1f) to (%.1f, %.1f) um holds %d of them"
      % (len(added), window.left * dbu, window.bottom * dbu, window.right * dbu, window.top * dbu, inside))
