"""Counts the routed vias of signal and clock nets by cut layer and number of cuts.

usage: openroad -python -exit flow/count_vias.py DATABASE.odb [TECH.lef CELLS.lef ...]

A database written by ORFS holds its technology and masters, so no LEF is needed. Prints one line per net kind and
cut layer: kind, cut layer, single-cut vias, multi-cut vias.
"""

import collections
import os
import sys

import odb


def cuts(via):
    """The cut layer and the number of cuts of a tech or block via."""
    layers = collections.Counter()
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "CUT":
            layers[layer.getName()] += 1
    if len(layers) != 1:
        raise SystemExit(f"error: via {via.getName()} has cuts on {len(layers)} layers")
    return next(iter(layers.items()))


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    if not os.path.isfile(sys.argv[1]):
        raise SystemExit(f"error: no database {sys.argv[1]}")
    database = odb.dbDatabase.create()
    for lef in sys.argv[2:]:
        odb.read_lef(database, lef)
    if odb.read_db(database, sys.argv[1]) is None:
        raise SystemExit(f"error: cannot read {sys.argv[1]}")
    block = database.getChip().getBlock()

    counts = collections.Counter()
    known = {}
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        kind = net.getSigType().lower()
        if kind not in ("signal", "clock"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode == odb.dbWireDecoder.TECH_VIA:
                via = decoder.getTechVia()
            elif opcode == odb.dbWireDecoder.VIA:
                via = decoder.getVia()
            else:
                continue
            key = (type(via).__name__, via.getName())
            if key not in known:
                known[key] = cuts(via)
            layer, number = known[key]
            counts[(kind, layer, "single" if number == 1 else "multi")] += 1

    if not counts:
        raise SystemExit(f"error: {sys.argv[1]} has no routed signal via")
    print("kind cut_layer single multi")
    for kind, layer in sorted({(kind, layer) for kind, layer, _ in counts}):
        print(kind, layer, counts[(kind, layer, "single")], counts[(kind, layer, "multi")])


main()
