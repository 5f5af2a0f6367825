import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def markers(report):
    # every marker of the density deck's report database, as category and box in um
    tree = ElementTree.parse(report)
    root = tree.getroot()
    if root.find("categories") is None or root.find("items") is None:
        raise SystemExit(f"{report}: no categories or items section")
    for item in root.find("items"):
        category = (item.findtext("category") or "").strip().strip("'")
        box = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text.startswith("polygon:") or text.startswith("box:"):
                shape = text.split(":", 1)[1]
                numbers = [float(n) for n in shape.replace("(", " ").replace(")", " ").replace(";", " ").replace(",", " ").split()]
                xs, ys = numbers[0::2], numbers[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
                break
        if box is None:
            box = (0.0, 0.0, 0.0, 0.0)
        print("marker %s %.3f %.3f %.3f %.3f" % (category, *box))


def densities(gds, top_name, request):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        raise SystemExit(f"top cell {top_name} not in {gds}")
    scale = layout.dbu
    layers = {}
    windows = []
    die = None
    with open(request) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "layer":
                layers[words[1]] = [int(w) for w in words[2:8]]
            elif words[0] == "die":
                die = [float(w) for w in words[1:5]]
            elif words[0] == "window":
                windows.append((words[1], [float(w) for w in words[2:6]]))

    def region(number, datatype):
        index = layout.find_layer(number, datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    def box(values):
        return db.Box(*[round(v / scale) for v in values])

    metal = {}
    for name, (number, drawing, _, filler, _, slit) in layers.items():
        shapes = region(number, drawing) + region(number, filler)
        shapes.merge()
        metal[name] = shapes - region(number, slit)
    chip = db.Region(box(die))
    for name in sorted(metal):
        print("layer %s %.4f" % (name, 100.0 * (metal[name] & chip).area() / chip.area()))
    for name, values in windows:
        window = db.Region(box(values))
        print("window %s %.3f %.3f %.3f %.3f %.4f" % (name, *values, 100.0 * (metal[name] & window).area() / window.area()))


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "markers":
        markers(sys.argv[2])
    elif len(sys.argv) == 5 and sys.argv[1] == "densities":
        densities(*sys.argv[2:5])
    else:
        raise SystemExit("usage: deck_report.py markers LYRDB | densities GDS TOP REQUEST")
