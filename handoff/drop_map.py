"""Draw one rail's static drop over the core as a PNG, with the macros, the
keep-out and the feed points marked."""

import argparse
import math
import pathlib
import struct
import sys
import zlib

import numpy

from ir_report import Failure, VOLTAGE_HEADER, read_csv, read_floorplan, read_log, read_setup, voltage_row

# Each tile shows its worst terminal, from dark blue at no drop to red at the
# rail's worst. Tiles without a terminal (macros, the keep-out) stay grey.
TILE_UM = 10.0
ZOOM = 2
MARGIN_UM = 20.0
RAMP = numpy.array([(20, 30, 110), (30, 110, 220), (40, 180, 90), (240, 220, 40), (210, 30, 30)], dtype=float)
BACKGROUND = (225, 225, 225)
OUTLINE = (0, 0, 0)


def colour(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(RAMP) - 2)
    weight = (position - low)[..., None]
    return (RAMP[low] * (1 - weight) + RAMP[low + 1] * weight).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="output folder of a whole sign-off run")
    parser.add_argument("floorplan", type=pathlib.Path)
    parser.add_argument("net")
    parser.add_argument("image", type=pathlib.Path)
    args = parser.parse_args()

    try:
        plan = read_floorplan(args.floorplan)
        _summary, supply = read_log(args.run / "ir" / f"{args.net}.log")
        _volts, sources, _power = read_setup(args.run / "ir" / f"{args.net}.tcl", plan["dbu"])
        terminals = read_csv(args.run / "ir" / f"{args.net}.voltage.csv", VOLTAGE_HEADER, voltage_row)
    except Failure as failure:
        print(f"DROP MAP FAIL: {failure}")
        return 1

    # the view holds the core and the feed points on the pad straps
    core = plan["core"]
    left = min([core[0]] + [box[0] for _, box in sources]) - MARGIN_UM
    bottom = min([core[1]] + [box[1] for _, box in sources]) - MARGIN_UM
    right = max([core[2]] + [box[2] for _, box in sources]) + MARGIN_UM
    top = max([core[3]] + [box[3] for _, box in sources]) + MARGIN_UM
    width, height = math.ceil((right - left) / TILE_UM), math.ceil((top - bottom) / TILE_UM)

    def column(x):
        return min(width - 1, max(0, int((x - left) / TILE_UM)))

    def row(y):
        return min(height - 1, max(0, int((top - y) / TILE_UM)))

    worst = numpy.full((height, width), -1.0)
    for _instance, _layer, x, y, voltage in terminals:
        if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]):
            continue
        here = (row(y), column(x))
        worst[here] = max(worst[here], abs(voltage - supply))
    peak = worst.max()
    if peak <= 0:
        print(f"DROP MAP FAIL: {args.net} shows no drop")
        return 1

    image = numpy.empty((height, width, 3), dtype=numpy.uint8)
    image[:] = BACKGROUND
    drawn = worst >= 0
    image[drawn] = colour(worst[drawn] / peak)
    image = image.repeat(ZOOM, axis=0).repeat(ZOOM, axis=1)

    def outline(box):
        x0, x1 = ZOOM * column(box[0]), ZOOM * column(box[2]) + ZOOM - 1
        y0, y1 = ZOOM * row(box[3]), ZOOM * row(box[1]) + ZOOM - 1
        image[y0:y1 + 1, [x0, x1]] = OUTLINE
        image[[y0, y1], x0:x1 + 1] = OUTLINE

    for *_names, box in plan["macros"]:
        outline(box)
    outline(plan["keepout"])
    outline(core)
    for _layer, box in sources:
        x, y = ZOOM * column((box[0] + box[2]) / 2), ZOOM * row((box[1] + box[3]) / 2)
        image[max(0, y - 2):y + 3, max(0, x - 2):x + 3] = OUTLINE

    args.image.parent.mkdir(parents=True, exist_ok=True)
    write_png(args.image, image)
    print(f"drop map: {args.net} from 0 to {peak * 1000:.3f} mV, {len(terminals)} terminals, "
          f"{len(sources)} feed points, {ZOOM * width} by {ZOOM * height} pixels, {args.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
