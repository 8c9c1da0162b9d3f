import re
import sys

import klayout.db as db

ACTIV, GATPOLY, EDGE_SEAL, BOUNDARY = (1, 0), (5, 0), (39, 0), (189, 0)
ACTIV_FILL, GATPOLY_FILL, ACTIV_MASK = (1, 22), (5, 22), (1, 20)

# Fill keeps 1.5 um from every cell outline, which covers the rules' spaces to
# Activ, GatPoly, Cont, NWell and PWell:block inside the cells.
MARGIN = 1.5

# One tile of 5 um holds a 3.6 um Activ square under a 4 um GatPoly square,
# which encloses it by 0.2 um against the 0.18 um of GFil.j. The free area
# outside the cells is too small for the kit's GatPoly bars to reach the 15 %
# of GFil.g, so the GatPoly square covers 64 % of the tile and Activ 52 %.
TILE = (5.0, 5.0)
ACTIV_SQUARE = (0.7, 0.7, 4.3, 4.3)
GATPOLY_SQUARE = (0.5, 0.5, 4.5, 4.5)

# Within 800 um of the keep-out, where the empty keep-out pulls the windows of
# AFil.g2 under 25 %, the GatPoly square grows to 4.2 um, which leaves exactly
# the 0.8 um of GFil.c to the next tile, and the Activ square to 3.8 um under
# the same 0.2 um enclosure. Activ then covers 58 % of the tile, still below the
# 65 % window limit of AFil.g3.
WINDOW = 800.0
DENSE_ACTIV_SQUARE = (0.6, 0.6, 4.4, 4.4)
DENSE_GATPOLY_SQUARE = (0.4, 0.4, 4.6, 4.6)

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def fail(message):
    print("front fill: " + message, file=sys.stderr)
    sys.exit(1)


def box(x0, y0, x1, y1):
    return db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))


def layer_region(cell, layer):
    region = db.Region(cell.begin_shapes_rec(layout.layer(*layer)))
    region.merge()
    return region


# the seal ring's inner edge bounds the fill
seal = layer_region(top, EDGE_SEAL)
if seal.is_empty():
    fail("no seal ring in the merged layout")
inside = seal.holes().sized(-round(MARGIN / dbu))

# Every placed cell, pad and macro of the DEF, and its placement blockages.
# The streamer also places the DEF's vias and metal fill as cells, which
# would close the pad ring's gap and the core's edge to fill if taken for
# outlines.
with open(def_file) as text:
    definition = text.read()
components = definition.partition("\nCOMPONENTS ")[2].partition("\nEND COMPONENTS")[0]
masters = set(re.findall(r"^ *- \S+ (\S+)", components, re.M))
if not masters:
    fail("no components in " + def_file)
outlines = db.Region()
for instance in top.each_inst():
    if instance.cell.name in masters:
        outlines.insert(instance.bbox())
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", definition, re.M)[1])
die_area = box(*(int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", definition, re.M).groups()))
blockages = definition.partition("\nBLOCKAGES ")[2].partition("\nEND BLOCKAGES")[0]
keepout = db.Region()
for corners in re.findall(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages, re.S):
    keepout.insert(box(*(int(value) / units for value in corners)))
if keepout.is_empty():
    fail("no keep-out blockage in " + def_file)
outlines += keepout
outlines.merge()
free = (inside & db.Region(die_area)) - outlines.sized(round(MARGIN / dbu))

tile = layout.create_cell("front_fill")
tile.shapes(layout.layer(*ACTIV_FILL)).insert(box(*ACTIV_SQUARE))
tile.shapes(layout.layer(*GATPOLY_FILL)).insert(box(*GATPOLY_SQUARE))
dense_tile = layout.create_cell("front_fill_dense")
dense_tile.shapes(layout.layer(*ACTIV_FILL)).insert(box(*DENSE_ACTIV_SQUARE))
dense_tile.shapes(layout.layer(*GATPOLY_FILL)).insert(box(*DENSE_GATPOLY_SQUARE))

# keep-out zone, out to every window that reaches the keep-out
zone = [keepout_box.bbox().enlarged(round(WINDOW / dbu), round(WINDOW / dbu)) & die_area
        for keepout_box in keepout.each()]

# Every tile takes the place that the plain fill gives it, and only the tiles
# that lie wholly in the zone change to the dense squares, so the fill outside
# the zone stays as it was.
staging = layout.create_cell("front_fill_staging")
staging.fill_region(free, tile.cell_index(), box(0, 0, *TILE), None, None, db.Vector(), None)
for instance in staging.each_inst():
    if not any(instance.bbox().overlaps(area) for area in zone):
        top.insert(instance.cell_inst)
        continue
    for placement in instance.cell_inst.each_trans():
        outline = box(0, 0, *TILE).transformed(placement)
        dense = any(area.contains(outline.p1) and area.contains(outline.p2) for area in zone)
        top.insert(db.CellInstArray((dense_tile if dense else tile).cell_index(), placement))
layout.delete_cell(staging.cell_index())

# The streamer draws each cell's outline on prBoundary, which the density rules
# would take for the chip's area, so the die outline is added there.
top.shapes(layout.layer(*BOUNDARY)).insert(die_area)

# figures over the die, as the density rules count them
die = db.Region(die_area)
for name, layers in (("Activ", (ACTIV, ACTIV_FILL, ACTIV_MASK)), ("GatPoly", (GATPOLY, GATPOLY_FILL))):
    covered = db.Region()
    for layer in layers:
        covered += layer_region(top, layer)
    print(f"front fill: {name} {100.0 * (covered & die).area() / die.area():.1f} % of the die")

layout.write(output)
