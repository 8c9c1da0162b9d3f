import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ofdmrx_chip")


def draw(layer, datatype, *boxes):
    shapes = top.shapes(layout.layer(layer, datatype))
    for box in boxes:
        shapes.insert(db.DBox(*box))


def via(layer, x, y, size):
    draw(layer, 0, (x - size / 2, y - size / 2, x + size / 2, y + size / 2))


# nmos gate of 0.5 um2, poly contact and Metal1 pad
draw(1, 0, (0, 0, 2, 1))
draw(5, 0, (0.75, -0.3, 1.25, 1.4), (0.6, 1.4, 1.4, 1.8))
via(6, 1, 1.6, 0.16)
draw(8, 0, (0.7, 1.3, 1.3, 1.8))
via(19, 1, 1.55, 0.19)

# Metal2 from the gate, 0.3 um wide: 3 um2 passes, 210 um2 is a ratio of 420
length = 10 if defect == "none" else 700
draw(10, 0, (0.7, 1.4, length, 1.7))

# n+ diode of 1 um2 with its own Metal1 and Metal2, joined to the gate only on Metal3
if defect == "late_diode":
    draw(1, 0, (2.5, 4.5, 3.5, 5.5))
    draw(99, 31, (2.5, 4.5, 3.5, 5.5))
    via(6, 3, 5, 0.16)
    draw(8, 0, (2.7, 4.7, 3.3, 5.3))
    via(19, 3, 5, 0.19)
    draw(10, 0, (2.7, 4.7, 3.3, 5.3))
    via(29, 3, 5, 0.19)
    via(29, 3, 1.55, 0.19)
    draw(30, 0, (2.8, 1.3, 3.2, 5.3))
elif defect not in ("none", "long_metal"):
    raise ValueError("unknown defect " + defect)

layout.write(output)
