import pya

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN, DRAWING, BOUNDARY = 2, 0, (189, 0)

layout = pya.Layout()
layout.read(input)
tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError(f"{input} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu

# pins that are not also drawn would be missed by the decks
for name, number in METALS.items():
    pins = pya.Region(top.begin_shapes_rec(layout.layer(number, PIN)))
    drawn = pya.Region(top.begin_shapes_rec(layout.layer(number, DRAWING)))
    missing = pins - drawn
    print(f"prepare: {name} pin_area_not_drawn_um2 {missing.area() * dbu * dbu:.3f}")
    if not missing.is_empty():
        top.shapes(layout.layer(number, DRAWING)).insert(missing)

# ORFS draws the die on 189/4, and the density deck reads only 189/0
boundary = top.shapes(layout.layer(*BOUNDARY))
if boundary.is_empty():
    x1, y1, x2, y2 = (float(value) for value in die.split())
    boundary.insert(pya.DBox(x1, y1, x2, y2))
    print("prepare: boundary from the die")
else:
    print("prepare: boundary from the GDS")
print(f"prepare: top {top.name}")
layout.write(output)
print("prepare: done")
