import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: master_density.py GDS REQUESTS OUT")
    gds, requests_path, out_path = sys.argv[1:]
    layout = db.Layout()
    layout.read(gds)

    layers = {}
    cells = []
    units = 1000
    with open(requests_path) as requests:
        for line in requests:
            words = line.split()
            if not words:
                continue
            if words[0] == "layer":
                name, number, drawing, filler, slit = words[1], *map(int, words[2:6])
                layers[name] = (number, drawing, filler, slit)
            elif words[0] == "units":
                units = int(words[1])
            elif words[0] == "cell":
                cells.append((words[1], int(words[2]), int(words[3])))
            else:
                sys.exit(f"error: {requests_path}: unknown request {words[0]}")

    # the same metal the density deck counts: drawing and filler, less slits
    def region(cell, number, datatype):
        index = layout.find_layer(number, datatype)
        if index is None:
            return db.Region()
        return db.Region(cell.begin_shapes_rec(index))

    with open(out_path, "w") as out:
        for name, width, height in cells:
            cell = layout.cell(name)
            if cell is None:
                out.write(f"missing {name}\n")
                continue
            scale = layout.dbu
            box = db.Region(db.Box(0, 0, round(width / units / scale), round(height / units / scale)))
            area = box.area()
            for layer, (number, drawing, filler, slit) in sorted(layers.items()):
                metal = region(cell, number, drawing) + region(cell, number, filler)
                metal.merge()
                metal = (metal - region(cell, number, slit)) & box
                fraction = metal.area() / area if area > 0 else 0.0
                out.write(f"density {name} {width} {height} {layer} {fraction:.6f}\n")


if __name__ == "__main__":
    main()
