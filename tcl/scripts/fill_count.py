import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: fill_count.py GDS TOP REQUEST")
    gds, top_name, request = sys.argv[1:]
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"top cell {top_name} not in {gds}")
    failures = []
    with open(request) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            name, number, datatype, expected = words[0], int(words[1]), int(words[2]), int(words[3])
            index = layout.find_layer(number, datatype)
            found = 0
            if index is not None:
                found = sum(1 for _ in top.begin_shapes_rec(index))
            if found != expected:
                failures.append(f"{name} {number}/{datatype}: {found} shapes, the database holds {expected}")
    if failures:
        sys.exit("; ".join(failures))


if __name__ == "__main__":
    main()
