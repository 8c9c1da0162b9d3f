import re
import sys

import klayout.db as db

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWN, PIN, FILL, NOFILL, SLIT = 0, 2, 22, 23, 24
EDGE_SEAL, TRANS, MEMORY = (39, 0), (26, 0), (25, 0)

# Fill keeps 0.42 um from other metal and other fill (MnFil.b and MnFil.c),
# 0.5 um from metal with slanted edges, whose sized edges round to the grid,
# and 1 um from TRANS (MnFil.d).
SPACE = 0.42
SLANT_SPACE = 0.5
TRANS_SPACE = 1.0
MIN_WIDTH = 1.0

# Fill lies in squares on a 5 um grid, with one square
# size per layer outside and one inside the keep-out zone, which reaches 800 um
# around the keep-out so that it holds every density window that the keep-out
# empties by up to a third. Metal1 and Metal2 are sparse under the pads and take
# large squares; Metal3 to Metal5 carry the pads' own dense metal, so smaller
# squares keep them under the 60 % global bar. Inside the zone, squares 0.42 um
# apart on Metal2 to Metal4 lift the routed logic beside the memories over 25 %.
PITCH = 5.0
WINDOW = 800.0
SQUARE = {
    "Metal1": (4.0, 4.0),
    "Metal2": (4.0, 4.58),
    "Metal3": (4.2, 4.58),
    "Metal4": (3.6, 4.58),
    "Metal5": (3.6, 4.2),
}

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def fail(message):
    print("metal fill: " + message, file=sys.stderr)
    sys.exit(1)


def um(value):
    return round(value / dbu)


def source(layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return top.begin_shapes_rec(index)


class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.value += area


# die and routing blockages of the DEF
with open(def_file) as text:
    definition = text.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", definition, re.M)[1])
corners = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", definition, re.M)
if corners is None:
    fail("no die area in " + def_file)
die = db.Box(*(um(int(value) / units) for value in corners.groups()))
blockages = {}
section = definition.partition("\nBLOCKAGES ")[2].partition("\nEND BLOCKAGES")[0]
for layer, *box in re.findall(r"- LAYER (\w+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
    blockages.setdefault(layer, db.Region()).insert(db.Box(*(um(int(value) / units) for value in box)))

# The placement blockage is the keep-out, which takes no metal below TopMetal1.
keepout = db.Region()
for box in re.findall(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
    keepout.insert(db.Box(*(um(int(value) / units) for value in box)))
if keepout.is_empty():
    fail("no keep-out blockage in " + def_file)

# the seal ring's inner edge and the die bound the fill
seal = db.Region(source(EDGE_SEAL))
seal.merge()
if seal.is_empty():
    fail("no seal ring in " + input)
inside = seal.holes() & db.Region(die)

# memories obstruct Metal1 to Metal4 and keep their own metal
memories = db.Region()
marker = layout.find_layer(*MEMORY)
for instance in top.each_inst():
    if marker is not None and not instance.cell.bbox(marker).empty():
        memories.insert(instance.bbox())

# keep-out zone, out to every window that reaches the keep-out
zone = db.Region()
for box in keepout.each():
    grown = box.bbox().enlarged(um(WINDOW), um(WINDOW)) & die
    step = um(PITCH)
    zone.insert(db.Box(grown.left // step * step, grown.bottom // step * step,
                       -(-grown.right // step) * step, -(-grown.top // step) * step))

# Each tile computes the free area, cuts it along the gaps of the fill grid so
# that every piece lies in one square, within the 5 um of MnFil.a2, and opens
# it to MnFil.a1. Sizing squares off the corner where a short slanted edge
# vanishes, so the opened piece is held to the free area again, and pieces
# with slanted edges, beside the seal ring's corners and the pads' octagons, go.
# An opened neck may leave two pieces closer than MnFil.b, and both go too.
SCRIPT = """
var near = drawn + pins + flow;
var blocked = near.sized(space) + near.non_rectilinear.sized(slant_space) + trans.sized(trans_space) + nofill + slit + obstructed;
var free = (_tile & inside) - blocked - cuts;
var pieces = (free.sized(-half).sized(half) & free).rectilinear;
var faults = pieces.space_check(space).edges + pieces.width_check(min_width).edges;
pieces = pieces.not_interacting(faults);
_output(fill, pieces);
_output(covered, ((near + pieces - slit) & _tile).area)
"""


def grid_gaps(square):
    pitch = um(PITCH)
    gaps = db.Region()
    for step in range(die.left // pitch, die.right // pitch + 1):
        gaps.insert(db.Box(step * pitch + um(square), die.bottom, (step + 1) * pitch, die.top))
    for step in range(die.bottom // pitch, die.top // pitch + 1):
        gaps.insert(db.Box(die.left, step * pitch + um(square), die.right, (step + 1) * pitch))
    return gaps


for name, number in METALS.items():
    outside, inside_zone = SQUARE[name]
    cuts = (grid_gaps(outside) - zone) + (grid_gaps(inside_zone) & zone)
    obstructed = (blockages.get(name, db.Region()) + keepout).sized(um(SPACE))
    if name != "Metal5":
        obstructed += memories

    # tiles of whole grid steps, so that no piece is cut at a tile's edge
    processor = db.TilingProcessor()
    processor.frame = die.to_dtype(dbu)
    processor.dbu = dbu
    processor.threads = int(threads)
    processor.tile_size(40 * PITCH, 40 * PITCH)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tile_border(2 * SLANT_SPACE + 2 * MIN_WIDTH, 2 * SLANT_SPACE + 2 * MIN_WIDTH)
    for variable, layer in (("drawn", DRAWN), ("pins", PIN), ("flow", FILL), ("nofill", NOFILL), ("slit", SLIT)):
        processor.input(variable, source((number, layer)))
    processor.input("trans", source(TRANS))
    processor.input("inside", inside)
    processor.input("cuts", cuts)
    processor.input("obstructed", obstructed)
    for variable, value in (("space", SPACE), ("slant_space", SLANT_SPACE), ("trans_space", TRANS_SPACE),
                            ("half", MIN_WIDTH / 2), ("min_width", MIN_WIDTH)):
        processor.var(variable, um(value))
    pieces = db.Region()
    covered = Total()
    processor.output("fill", pieces)
    processor.output("covered", covered)
    processor.queue(SCRIPT)
    processor.execute(f"{name} fill")

    top.shapes(layout.layer(number, FILL)).insert(pieces)
    print(f"metal fill: {name} {100.0 * covered.value / die.area():.1f} % of the die, {pieces.count()} pieces added")

layout.write(output)
