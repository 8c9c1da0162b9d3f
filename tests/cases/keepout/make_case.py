import klayout.db as db

# a small layout with one Metal1 wire outside the keep-out of core "0 0 400 400",
# and with extra shapes inside it when defect names a layer
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("keepout_case")
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.Box(10000, 10000, 200000, 12000))
if defect == "metal_fill":
    top.shapes(layout.layer(30, 22)).insert(db.Box(350000, 350000, 352000, 352000))
elif defect == "via_edge":
    top.shapes(layout.layer(19, 0)).insert(db.Box(299900, 380000, 300090, 380190))
elif defect == "nwell_edge":
    # a cell's well reaching 0.12 um over the keep-out's west edge
    top.shapes(layout.layer(31, 0)).insert(db.Box(295000, 350000, 300120, 353780))
layout.write(output)
