import sys

import klayout.db as db

# mask layers below TopMetal1, every datatype (drawing, pin, fill): the wells,
# buried layer and implants as well as the active area, poly, contacts and the
# metal stack up to TopVia1. The placement boundary layer is no mask and is left out.
LAYERS = {
    "NWell": 31, "PWell": 46, "nBuLay": 32, "ThickGateOx": 44, "pSD": 14, "nSD": 7, "SalBlock": 28,
    "Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29,
    "Metal3": 30, "Via3": 49, "Metal4": 50, "Via4": 66, "Metal5": 67, "TopVia1": 125,
}

# core corners in um from the flow, the keep-out a quarter of the core width at its northeast corner
x0, y0, x1, y1 = (float(value) for value in core.split())
side = (x1 - x0) / 4
keepout_um = (x1 - side, y1 - side, x1, y1)

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
keepout = db.Box(*(round(value / layout.dbu) for value in keepout_um))
print("keep-out %.2f %.2f %.2f %.2f um in %s" % (*keepout_um, top.name))

found = {}
for info in layout.layer_infos():
    names = [name for name, number in LAYERS.items() if number == info.layer]
    if not names:
        continue
    shapes = db.Region(top.begin_shapes_rec_touching(layout.layer(info), keepout))
    inside = shapes & db.Region(keepout)
    if not inside.is_empty():
        found["%s %d/%d" % (names[0], info.layer, info.datatype)] = (inside.count(), inside.bbox())

checked = sorted({name for name, number in LAYERS.items() if any(info.layer == number for info in layout.layer_infos())})
if "Metal1" not in checked:
    print("KEEP-OUT FAIL: the layout holds no Metal1")
    sys.exit(1)
print("layers present below TopMetal1: " + " ".join(checked))
for name, (count, bbox) in sorted(found.items()):
    print("keep-out: %d shapes on %s, within %s" % (count, name, bbox.to_dtype(layout.dbu)))
if found:
    print("KEEP-OUT FAIL")
    sys.exit(1)
print("KEEP-OUT PASS")
