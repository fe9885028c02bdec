# usage: klayout -b -r scripts/check_views_gds.py -rd gds=FILE -rd listing=FILE
# (the listing is read by scripts/check_views_layout.tcl)
import pya

# layer numbers of the platform's KLayout map
METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
DRAWING = 0
LABEL = 2
PIN = 251
OUTLINE = (235, 0)


def microns(value):
    return "%.4f" % value


layout = pya.Layout()
layout.read(gds)
lines = []
tops = layout.top_cells()
lines.append("tops " + " ".join(cell.name for cell in tops))
top = layout.top_cell() if len(tops) == 1 else None

if top is not None:
    box = top.dbbox()
    lines.append("bbox %s %s %s %s" % tuple(microns(v) for v in (box.left, box.bottom, box.right, box.top)))

    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index

    # outline as written by the GDS merge
    if OUTLINE in layers:
        for shape in top.shapes(layers[OUTLINE]).each():
            box = shape.dbbox()
            lines.append("outline %s %s %s %s" % tuple(microns(v) for v in (box.left, box.bottom, box.right, box.top)))

    # metals drawn anywhere in the hierarchy
    used = []
    for number, name in sorted(METALS.items()):
        index = layers.get((number, DRAWING))
        if index is not None and not top.dbbox_per_layer(index).empty():
            used.append(name)
    lines.append("metals " + " ".join(used))

    # pin shapes, named by the label inside them, else by their net property
    for number, name in sorted(METALS.items()):
        if (number, PIN) not in layers:
            continue
        labels = []
        if (number, LABEL) in layers:
            for shape in top.shapes(layers[(number, LABEL)]).each():
                if shape.is_text():
                    labels.append((shape.text_string, shape.dtext.trans.disp))
        for shape in top.shapes(layers[(number, PIN)]).each():
            box = shape.dbbox()
            inside = [text for text, point in labels if box.contains(point)]
            if len(inside) == 1:
                net = inside[0]
            elif len(inside) == 0 and shape.property(1) is not None:
                net = str(shape.property(1))
            else:
                net = "?" + "|".join(inside)
            lines.append("pin %s %s %s %s %s %s" % ((net, name) + tuple(microns(v) for v in (box.left, box.bottom, box.right, box.top))))
        for text, point in labels:
            lines.append("label %s %s %s %s" % (text, name, microns(point.x), microns(point.y)))

with open(listing, "w") as handle:
    handle.write("\n".join(lines) + "\n")
