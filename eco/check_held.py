# ==============================================================================
#  check_held.py  held wiring against the wiring it replaces
# ==============================================================================
# openroad -python -exit -no_splash eco/check_held.py DEF HELD_DEF LEF...
#
# Each net held as special wiring must cover, layer by layer, exactly the
# area that its regular wiring covers in DEF, read as the detailed router
# reads it, with the same vias at the same places. Prints SAME or DIFFER;
# exits 0 when every held net matches, 1 when one does not.
import sys
from collections import Counter

import odb

HORIZONTAL, VERTICAL = 1, 2
PATH, JUNCTION, SHORT, X, Y, VIA, TECH_VIA, VWIRE, RECT = 0, 2, 1, 4, 5, 7, 8, 13, 14


def load(path, lefs):
    database = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), path)
    return database.getChip().getBlock()


# ------------------------------------------------------------------------------
#  Shapes
# ------------------------------------------------------------------------------
def wire_shapes(net, layers):
    shapes = Counter()
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes[("via", via.getName(), *shape.getViaXY())] += 1
            else:
                shapes[(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())] += 1

    # The path iterator skips RECT patches, so they are read from the
    # opcode stream, relative to the last point.
    x = y = layer = None
    index = 0
    while index < wire.length():
        opcode, data = wire.getOpcode(index) & 0x1F, wire.getData(index)
        if opcode in (PATH, JUNCTION, SHORT, VWIRE):
            layer = layers[data] if opcode == PATH else None
        elif opcode == X:
            x = data
        elif opcode == Y:
            y = data
        elif opcode in (VIA, TECH_VIA):
            layer = None
        elif opcode == RECT:
            left, bottom, right, top = [data] + [wire.getData(index + step) for step in (1, 2, 3)]
            shapes[(layer.getName(), x + left, y + bottom, x + right, y + top)] += 1
            index += 3
        index += 1
    return shapes


# The router extends a special path box by half its width at both ends.
def held_shapes(net):
    shapes = Counter()
    for special_wire in net.getSWires():
        for box in special_wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes[("via", via.getName(), *box.getViaXY())] += 1
                continue
            left, bottom, right, top = box.xMin(), box.yMin(), box.xMax(), box.yMax()
            if box.getDirection() == HORIZONTAL:
                left, right = left - (top - bottom) // 2, right + (top - bottom) // 2
            elif box.getDirection() == VERTICAL:
                bottom, top = bottom - (right - left) // 2, top + (right - left) // 2
            shapes[(box.getTechLayer().getName(), left, bottom, right, top)] += 1
    return shapes


# Vias as counted, wires as the merged area of each layer in horizontal
# strips, so that overlapping pieces compare equal to the shape they form.
def area(shapes):
    vias = Counter({key: count for key, count in shapes.items() if key[0] == "via"})
    boxes = {}
    for key in shapes:
        if key[0] != "via":
            boxes.setdefault(key[0], []).append(key[1:])
    strips = {}
    for layer, layer_boxes in boxes.items():
        edges = sorted({box[1] for box in layer_boxes} | {box[3] for box in layer_boxes})
        rows = []
        for low, high in zip(edges, edges[1:]):
            spans = []
            for left, right in sorted((box[0], box[2]) for box in layer_boxes if box[1] <= low and box[3] >= high):
                if spans and left <= spans[-1][1]:
                    spans[-1][1] = max(spans[-1][1], right)
                else:
                    spans.append([left, right])
            spans = tuple(map(tuple, spans))
            if rows and rows[-1][2] == spans and rows[-1][1] == low:
                rows[-1] = (rows[-1][0], high, spans)
            elif spans:
                rows.append((low, high, spans))
        strips[layer] = tuple(rows)
    return vias, strips


# ------------------------------------------------------------------------------
#  Comparison
# ------------------------------------------------------------------------------
def main():
    if len(sys.argv) < 4:
        print("usage: check_held.py DEF HELD_DEF LEF...")
        return 2
    routed = load(sys.argv[1], sys.argv[3:])
    held = load(sys.argv[2], sys.argv[3:])
    layers = {layer.getId(): layer for layer in routed.getDataBase().getTech().getLayers()}
    compared = 0
    faults = []
    for net in routed.getNets():
        other = held.findNet(net.getName())
        if net.isSpecial():
            continue
        if other is None:
            faults.append(f"{net.getName()}: missing")
            continue
        if not other.isSpecial():
            continue
        compared += 1
        before, after = area(wire_shapes(net, layers)), area(held_shapes(other))
        if before != after:
            layers_off = sorted(layer for layer in set(before[1]) | set(after[1])
                                if before[1].get(layer) != after[1].get(layer))
            faults.append(f"{net.getName()}: {'vias ' if before[0] != after[0] else ''}{' '.join(layers_off)}")
    for fault in faults[:20]:
        print(f"  {fault}")
    print(f"{'SAME' if not faults else 'DIFFER'}: {compared} held nets compared, {len(faults)} differ")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
