"""Peak-load static IR drop of each core rail, from a sign-off run's IR analysis."""

import argparse
import collections
import csv
import json
import math
import pathlib
import re
import sys

# requirement 5: 2 % per rail at 1.25 times the workload's power
POWER_MARGIN = 1.25
DROP_LIMIT_PCT = 2.0

# the logic band that the floorplan leaves in front of a macro row
BAND_UM = 200.0
# a macro this close to a core edge belongs to that edge's row
EDGE_UM = 5.0
TILE_UM = 50.0
WORST_POINTS = 8

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class Failure(Exception):
    pass


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def read_floorplan(path):
    if not path.is_file():
        raise Failure(f"floorplan {path} is missing")
    plan = {"macros": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "dbu" and len(fields) == 2:
                plan["dbu"] = float(fields[1])
            elif fields[0] in ("die", "core", "keepout") and len(fields) == 5:
                plan[fields[0]] = tuple(float(value) for value in fields[1:])
            elif fields[0] == "macro" and len(fields) == 8:
                plan["macros"].append((fields[1], fields[2], fields[3], tuple(float(value) for value in fields[4:])))
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{path}:{number}: line not read: {line}") from None
    for kind in ("dbu", "die", "core", "keepout"):
        if kind not in plan:
            raise Failure(f"{path} has no {kind} line")
    if not plan["macros"]:
        raise Failure(f"{path} has no macro")
    return plan


def read_pads(path):
    if not path.is_file():
        raise Failure(f"pad order {path} is missing")
    pads = []
    with open(path, newline="") as stream:
        for number, row in enumerate(csv.DictReader(stream), 2):
            try:
                pads.append((row["instance"], row["net"], row["side"], float(row["bond_x_um"]), float(row["bond_y_um"])))
            except (KeyError, TypeError, ValueError):
                raise Failure(f"{path}:{number}: line not read") from None
    if not pads:
        raise Failure(f"{path} holds no pads")
    return pads


def read_setup(path, dbu):
    """Supply voltage, feed points (layer and box in um) and instance power of the run's IR script."""
    if not path.is_file():
        raise Failure(f"IR script {path} is missing")
    text = path.read_text()
    volts = re.search(r'^set ::so::volts "([^"]+)"$', text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    if not volts or not sources or not watts:
        raise Failure(f"{path} has no volts, sources or watts")
    points = []
    for layer, numbers in re.findall(r'\[list "(\w+)" \[list ((?:"-?\d+" ?){4})\]\]', sources.group(1)):
        points.append((layer, tuple(int(value) / dbu for value in re.findall(r'-?\d+', numbers))))
    if not points:
        raise Failure(f"{path} lists no feed point")
    power = {}
    for name, value in re.findall(r'"([^"]*)" "([^"]*)"', watts.group(1)):
        try:
            power[name.replace("\\", "")] = float(value)
        except ValueError:
            raise Failure(f"{path}: power of {name} not read: {value}") from None
    return float(volts.group(1)), points, power


def read_log(path):
    """The analysis's own summary lines, and its supply voltage."""
    if not path.is_file():
        raise Failure(f"IR log {path} is missing")
    lines = [line.strip() for line in path.read_text().splitlines()]
    summary = [line for line in lines if re.match(r"(Supply voltage|Worstcase IR drop|Average IR drop|Percentage drop)\s*:", line)]
    supply = [line for line in summary if line.startswith("Supply voltage")]
    if len(summary) != 4 or not supply:
        raise Failure(f"{path} has no IR report")
    return summary, float(supply[0].split(":")[1].split()[0])


def read_csv(path, header, convert):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != header:
            raise Failure(f"{path}:1: header is not the sign-off format")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(header):
                    raise ValueError
                rows.append(convert(row))
            except ValueError:
                raise Failure(f"{path}:{number}: line not read: {','.join(row)}") from None
    if not rows:
        raise Failure(f"{path} holds no lines")
    return rows


def voltage_row(row):
    values = (float(row[3]), float(row[4]), float(row[5]))
    if not all(math.isfinite(value) for value in values):
        raise ValueError
    return (row[0].replace("\\", ""), row[2]) + values


def current_row(row):
    values = (float(row[1]), float(row[2]), float(row[4]), float(row[5]), abs(float(row[6])))
    if not all(math.isfinite(value) for value in values) or not row[0] or not row[3]:
        raise ValueError
    return (row[0], values[0], values[1], row[3], values[2], values[3], values[4])


def read_power(path):
    if not path.is_file():
        raise Failure(f"sign-off report {path} is missing")
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["power"]
        total = [item["text"] for item in check["items"] if item["name"] == "total"][0]
        figure = float(report["figures"]["power_mw"])
    except (ValueError, KeyError, IndexError, TypeError):
        raise Failure(f"{path} has no power check with a total and power_mw") from None
    return figure, total


def regions(plan):
    """Named regions as a box to include and a box to leave out."""
    core, keepout = plan["core"], plan["keepout"]
    found = [("whole core", core, None),
             ("around the keep-out", (keepout[0] - BAND_UM, keepout[1] - BAND_UM, core[2], core[3]), keepout)]
    north = [box for _, _, _, box in plan["macros"] if box[3] >= core[3] - EDGE_UM]
    east = [box for _, _, _, box in plan["macros"] if box[2] >= core[2] - EDGE_UM]
    if not north or not east:
        raise Failure("the floorplan has no macro row on the north or the east edge")
    row_bottom = min(box[1] for box in north)
    found.append(("behind the north macro row",
                  (min(box[0] for box in north), row_bottom - BAND_UM, max(box[2] for box in north), row_bottom), None))
    row_left = min(box[0] for box in east)
    found.append(("behind the east macro row",
                  (row_left - BAND_UM, min(box[1] for box in east), row_left, max(box[3] for box in east)), None))
    crossings = [("north macro row", "y", row_bottom, (min(box[0] for box in north), max(box[2] for box in north))),
                 ("east macro row", "x", row_left, (min(box[1] for box in east), max(box[3] for box in east))),
                 ("keep-out, south edge", "y", keepout[1], (keepout[0], keepout[2])),
                 ("keep-out, west edge", "x", keepout[0], (keepout[1], keepout[3]))]
    return found, crossings


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def analyse(run, net, plan):
    summary, supply = read_log(run / "ir" / f"{net}.log")
    volts, sources, power = read_setup(run / "ir" / f"{net}.tcl", plan["dbu"])
    terminals = read_csv(run / "ir" / f"{net}.voltage.csv", VOLTAGE_HEADER, voltage_row)
    currents = read_csv(run / "ir" / f"{net}.current.csv", CURRENT_HEADER, current_row)
    drops = [(abs(voltage - supply), instance, x, y) for instance, _layer, x, y, voltage in terminals]
    location = {}
    for _drop, instance, x, y in drops:
        location.setdefault(instance, (x, y))
    return {"summary": summary, "volts": volts, "sources": sources, "power": power, "drops": drops,
            "location": location, "currents": currents}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="output folder of a whole sign-off run")
    parser.add_argument("floorplan", type=pathlib.Path)
    parser.add_argument("pad_order", type=pathlib.Path)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    try:
        plan = read_floorplan(args.floorplan)
        pads = read_pads(args.pad_order)
        power_mw, power_text = read_power(args.run / "report.json")
        areas, crossings = regions(plan)
        rails = {net: analyse(args.run, net, plan) for net in args.nets}
    except Failure as failure:
        print(f"IR REPORT FAIL: {failure}")
        return 1

    out = []
    volts = rails[args.nets[0]]["volts"]
    limit_mv = DROP_LIMIT_PCT / 100 * volts * 1000
    out += ["Peak-load static IR drop", "",
            f"Sign-off run {args.run}: {power_text}.",
            f"Supply {volts:g} V. The limit is {DROP_LIMIT_PCT:g} % ({limit_mv:.1f} mV) per rail at {POWER_MARGIN:g} times "
            f"the workload's power ({POWER_MARGIN * power_mw:.2f} mW). Static drop scales with the load, so the drop "
            f"at {POWER_MARGIN:g} times is {POWER_MARGIN:g} times the drop below.", ""]

    # drop per rail
    rows = []
    for net, rail in rails.items():
        worst = max(rail["drops"])
        average = sum(drop for drop, *_ in rail["drops"]) / len(rail["drops"])
        scaled = POWER_MARGIN * worst[0] * 1000
        rows.append([net, f"{worst[0] * 1000:.3f}", f"{100 * worst[0] / volts:.3f}", f"{average * 1000:.3f}",
                     f"{scaled:.3f}", f"{100 * scaled / 1000 / volts:.3f}", f"{limit_mv / scaled:.1f}",
                     f"{worst[1]} ({worst[2]:.1f}, {worst[3]:.1f})"])
    out += ["Drop per rail", ""]
    out += table(["rail", "worst mV", "worst %", "mean mV", "x1.25 mV", "x1.25 %", "margin", "worst point"], rows)
    out += ["", "The margin is the limit over the drop at 1.25 times the power. The analysis's own lines:", ""]
    for net, rail in rails.items():
        out += [f"  {net}: {line}" for line in rail["summary"]]
    out.append("")

    # worst points, one per tile
    out += [f"Worst points, the worst terminal of each {TILE_UM:g} um tile", ""]
    for net, rail in rails.items():
        tiles = {}
        for drop, instance, x, y in rail["drops"]:
            key = (math.floor(x / TILE_UM), math.floor(y / TILE_UM))
            if key not in tiles or drop > tiles[key][0]:
                tiles[key] = (drop, instance, x, y)
        worst = sorted(tiles.values(), reverse=True)[:WORST_POINTS]
        out += table([net, "drop mV", "x", "y", "instance"],
                     [[rank + 1, f"{drop * 1000:.3f}", f"{x:.1f}", f"{y:.1f}", instance]
                      for rank, (drop, instance, x, y) in enumerate(worst)])
        out.append("")

    # regions of requirement 7's risk
    out += [f"Regions, with bands {BAND_UM:g} um deep. The load is the current of the region's instances at the workload.", ""]
    for net, rail in rails.items():
        rows = []
        for name, box, excluded in areas:
            found = [item for item in rail["drops"]
                     if inside(box, item[2], item[3]) and not (excluded and inside(excluded, item[2], item[3]))]
            if not found:
                rows.append([name, "0", "-", "-", "-", "-"])
                continue
            members = {item[1] for item in found}
            load = sum(watts for instance, watts in rail["power"].items() if instance in members) / rail["volts"]
            worst = max(found)
            rows.append([name, f"{len(members)}", f"{load * 1000:.3f}", f"{worst[0] * 1000:.3f}",
                         f"{100 * POWER_MARGIN * worst[0] / volts:.3f}", f"{worst[1]} ({worst[2]:.1f}, {worst[3]:.1f})"])
        out += table([net, "instances", "load mA", "worst mV", "x1.25 %", "worst point"], rows)
        inside_keepout = sum(1 for item in rail["drops"] if inside(plan["keepout"], item[2], item[3]))
        out += [f"  terminals inside the keep-out: {inside_keepout}", ""]

    # current carried across the macro rows, on each layer that crosses
    out += ["Current carried across the inner edge of each macro row and the inner edges of the keep-out, "
            "summed over the segments that cross it", ""]
    for net, rail in rails.items():
        rows = []
        for row_name, axis, line, span in crossings:
            carried = collections.defaultdict(lambda: [0, 0.0])
            for layer0, x0, y0, layer1, x1, y1, current in rail["currents"]:
                if layer0 != layer1:
                    continue
                across, along0, along1 = ((y0, y1), x0, x1) if axis == "y" else ((x0, x1), y0, y1)
                if min(across) < line < max(across) and span[0] <= along0 <= span[1]:
                    carried[layer0][0] += 1
                    carried[layer0][1] += current
            for layer, (count, current) in sorted(carried.items()):
                rows.append([row_name, layer, count, f"{current * 1000:.3f}"])
        out += table([net, "layer", "segments", "mA"], rows)
        out.append("")

    # feed points and the pads behind them
    out += ["Feed points used, each with the nearest supply pad of its rail", ""]
    for net, rail in rails.items():
        own_pads = [pad for pad in pads if pad[1] == net]
        if not own_pads:
            print(f"IR REPORT FAIL: the pad order has no pad on {net}")
            return 1
        rows = []
        per_pad = collections.defaultdict(float)
        for layer, box in rail["sources"]:
            fed = 0.0
            for layer0, x0, y0, layer1, x1, y1, current in rail["currents"]:
                first = layer0 == layer and inside(box, x0, y0)
                second = layer1 == layer and inside(box, x1, y1)
                if first != second:
                    fed += current
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            pad = min(own_pads, key=lambda pad: math.hypot(pad[3] - x, pad[4] - y))
            per_pad[pad[0]] += fed
            rows.append([layer, f"{x:.2f}", f"{y:.2f}", pad[0], f"{fed * 1000:.3f}", f"{POWER_MARGIN * fed * 1000:.3f}"])
        out += table([net, "x", "y", "pad", "mA", "x1.25 mA"], rows)
        load = sum(rail["power"].values()) / rail["volts"]
        if abs(sum(per_pad.values()) - load) > 0.02 * load:
            print(f"IR REPORT FAIL: the feed points of {net} deliver {sum(per_pad.values()) * 1000:.3f} mA "
                  f"against a load of {load * 1000:.3f} mA, so a feed point is not read as the run placed it")
            return 1
        out += [f"  {len(rail['sources'])} feed points deliver {sum(per_pad.values()) * 1000:.3f} mA "
                f"for a load of {load * 1000:.3f} mA."]
        out += [f"  {pad}: {current * 1000:.3f} mA, {POWER_MARGIN * current * 1000:.3f} mA at 1.25 times"
                for pad, current in sorted(per_pad.items())]
        out.append("")

    print("\n".join(out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
