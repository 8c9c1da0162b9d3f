"""Hold the die's LEF abstract to the database: one pin shape on every bond pad,
and the keep-out obstructed on every layer below TopMetal1."""

import argparse
import collections
import csv
import pathlib
import sys

import numpy

BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYER = "TopMetal2"


class Failure(Exception):
    pass


def read_lef(path):
    """Macro name and size, pin rectangles by pin, obstruction rectangles by layer."""
    if not path.is_file():
        raise Failure(f"abstract {path} is missing")
    macro, size = None, None
    pins = collections.defaultdict(list)
    obstructions = collections.defaultdict(list)
    pin, layer, in_obstruction = None, None, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
        elif keyword == "SIZE":
            try:
                size = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: SIZE not read: {line.strip()}") from None
        elif keyword == "PIN":
            pin = words[1]
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise Failure(f"{path}:{number}: RECT not read: {line.strip()}") from None
            if len(box) != 4:
                raise Failure(f"{path}:{number}: RECT not read: {line.strip()}")
            if in_obstruction:
                obstructions[layer].append(box)
            elif pin is not None:
                pins[pin].append((layer, box))
            else:
                raise Failure(f"{path}:{number}: RECT outside a pin or obstruction")
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif keyword == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
    if macro is None or size is None:
        raise Failure(f"{path} has no MACRO with a SIZE")
    return macro, size, pins, obstructions


def read_pads(path):
    if not path.is_file():
        raise Failure(f"pad order {path} is missing")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows or "bond_x_um" not in rows[0]:
        raise Failure(f"{path} holds no pad order")
    try:
        return [(row["net"], float(row["bond_x_um"]), float(row["bond_y_um"])) for row in rows]
    except (KeyError, ValueError):
        raise Failure(f"{path}: a pad line is not read") from None


def read_floorplan(path):
    if not path.is_file():
        raise Failure(f"floorplan {path} is missing")
    boxes = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] in ("die", "keepout"):
            try:
                boxes[fields[0]] = tuple(float(value) for value in fields[1:5])
            except ValueError:
                raise Failure(f"{path}:{number}: line not read: {line}") from None
    for kind in ("die", "keepout"):
        if kind not in boxes:
            raise Failure(f"{path} has no {kind} line")
    return boxes


def covered(box, rectangles):
    """Whether the rectangles together cover the box."""
    inside = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3])) for r in rectangles]
    inside = [r for r in inside if r[2] > r[0] and r[3] > r[1]]
    xs = sorted({box[0], box[2], *(r[0] for r in inside), *(r[2] for r in inside)})
    ys = sorted({box[1], box[3], *(r[1] for r in inside), *(r[3] for r in inside)})
    grid = numpy.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
    for left, bottom, right, top in inside:
        grid[xs.index(left):xs.index(right), ys.index(bottom):ys.index(top)] = True
    return bool(grid.all())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("pad_order", type=pathlib.Path)
    parser.add_argument("floorplan", type=pathlib.Path)
    args = parser.parse_args()

    try:
        macro, size, pins, obstructions = read_lef(args.lef)
        pads = read_pads(args.pad_order)
        floorplan = read_floorplan(args.floorplan)
    except Failure as failure:
        print(f"ABSTRACT FAIL: {failure}")
        return 1

    problems = []
    die = floorplan["die"]
    if abs(size[0] - (die[2] - die[0])) > 0.001 or abs(size[1] - (die[3] - die[1])) > 0.001:
        problems.append(f"{macro} is {size[0]:g} by {size[1]:g} um, the die {die[2] - die[0]:g} by {die[3] - die[1]:g}")

    # every bond pad under exactly one shape of its own port, and no shape elsewhere
    used = collections.Counter()
    for net, x, y in pads:
        shapes = [(layer, box) for layer, box in pins.get(net, [])
                  if layer == PIN_LAYER and box[0] < x < box[2] and box[1] < y < box[3]]
        if len(shapes) != 1:
            problems.append(f"the bond pad of {net} at ({x:g}, {y:g}) is under {len(shapes)} shapes of pin {net} on {PIN_LAYER}")
        used[net] += 1
    for pin, shapes in sorted(pins.items()):
        if len(shapes) != used[pin]:
            problems.append(f"pin {pin} has {len(shapes)} shapes for {used[pin]} bond pads")

    keepout = floorplan["keepout"]
    for layer in BLOCKED_LAYERS:
        if not covered(keepout, obstructions.get(layer, [])):
            problems.append(f"the keep-out is not wholly obstructed on {layer}")

    for problem in problems:
        print(f"abstract: {problem}")
    if problems:
        print(f"ABSTRACT FAIL: {len(problems)} problems in {args.lef}")
        return 1
    print(f"ABSTRACT PASS: {macro} {size[0]:g} by {size[1]:g} um, {len(pins)} pins on {len(pads)} bond pads, "
          f"keep-out obstructed on {', '.join(BLOCKED_LAYERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
