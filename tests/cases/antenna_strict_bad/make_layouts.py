# ======================================================================
# make_layouts.py
# Gate with a long wire, with and without diode
# ======================================================================
# Usage: $PYTHON_EXE tests/cases/antenna_strict_bad/make_layouts.py FOLDER
import os
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

# ----------------------------------------------------------------------
# Geometry in um
# ----------------------------------------------------------------------
# The wire's area alone is twice the metal limit of 200 times the gate's area.
gate_width     = 1.0
gate_length    = 0.5
wire_width     = 0.2
wire_length    = 1000.0

activ_length   = 2.0
poly_overhang  = 0.5
cont_size      = 0.16
via_size       = 0.19
pad_size       = 0.5
diode_size     = 1.0
strap_width    = 0.25

gate_origin    = (10.0, 10.0)
diode_distance = 6.0

# ----------------------------------------------------------------------
# Kit layers
# ----------------------------------------------------------------------
names = {
    "activ": "Activ.drawing",   "poly": "GatPoly.drawing", "cont": "Cont.drawing",
    "metal1": "Metal1.drawing", "via1": "Via1.drawing",    "metal2": "Metal2.drawing",
    "via2": "Via2.drawing",     "metal3": "Metal3.drawing", "via3": "Via3.drawing",
    "metal4": "Metal4.drawing", "diode": "Recog.diode",
}
if not os.environ.get("PDK_ROOT"):
    sys.exit("make_layouts: PDK_ROOT is not set")
properties_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
sources = {}
for entry in tree.parse(properties_path).getroot().iter("properties"):
    name = entry.findtext("name", "").strip()
    source = entry.findtext("source", "").strip().split("@")[0]
    if name and "/" in source:
        sources[name] = tuple(int(number) for number in source.split("/"))
missing = [name for name in names.values() if name not in sources]
if missing:
    sys.exit(f"make_layouts: {' '.join(missing)} not in {properties_path}")


def centred_box(x, y, size):
    return db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2)


def via_stack(cell, layers, x, y, top_metal):
    cell.shapes(layers["cont"]).insert(centred_box(x, y, cont_size))
    for level in range(1, top_metal + 1):
        cell.shapes(layers[f"metal{level}"]).insert(centred_box(x, y, pad_size))
        if level < top_metal:
            cell.shapes(layers[f"via{level}"]).insert(centred_box(x, y, via_size))


# ----------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------
def make(path, top_name, wire_metal, diode_metal):
    layout = db.Layout()
    layout.dbu = 0.001
    layers = {key: layout.layer(*sources[name]) for key, name in names.items()}

    # NMOS gate in a cell of its own, as inside a memory macro
    gate = layout.create_cell("antenna_gate")
    poly_left = (activ_length - gate_length) / 2
    poly_top = gate_width + poly_overhang + pad_size
    gate.shapes(layers["activ"]).insert(db.DBox(0, 0, activ_length, gate_width))
    gate.shapes(layers["poly"]).insert(db.DBox(poly_left, -poly_overhang, poly_left + gate_length, poly_top))
    pin_x = poly_left + gate_length / 2
    pin_y = poly_top - pad_size / 2
    via_stack(gate, layers, pin_x, pin_y, 4)

    top = layout.create_cell(top_name)
    top.insert(db.DCellInstArray(gate.cell_index(), db.DTrans(db.DVector(*gate_origin))))
    pin_x += gate_origin[0]
    pin_y += gate_origin[1]

    top.shapes(layers[f"metal{wire_metal}"]).insert(
        db.DBox(pin_x, pin_y - wire_width / 2, pin_x + wire_length, pin_y + wire_width / 2))

    # Diffusion diode, joined to the gate's stack on one metal only
    if diode_metal:
        diode = layout.create_cell("antenna_diode")
        for key in ("activ", "diode"):
            diode.shapes(layers[key]).insert(db.DBox(0, 0, diode_size, diode_size))
        via_stack(diode, layers, diode_size / 2, diode_size / 2, 4)
        diode_x = pin_x - diode_distance
        origin = db.DVector(diode_x - diode_size / 2, pin_y - diode_size / 2)
        top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(origin)))
        top.shapes(layers[f"metal{diode_metal}"]).insert(
            db.DBox(diode_x, pin_y - strap_width / 2, pin_x, pin_y + strap_width / 2))

    layout.write(path)
    print(f"make_layouts: {path}, wire on Metal{wire_metal}, "
          + (f"diode joined on Metal{diode_metal}" if diode_metal else "no diode"))


folder = sys.argv[1] if len(sys.argv) > 1 else "build/antenna_strict_cases"
os.makedirs(folder, exist_ok=True)
make(os.path.join(folder, "antenna_bad.gds"),      "antenna_bad",      4, 0)
make(os.path.join(folder, "antenna_diode_m1.gds"), "antenna_diode_m1", 4, 1)
make(os.path.join(folder, "antenna_diode_m4.gds"), "antenna_diode_m4", 3, 4)
