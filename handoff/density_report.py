"""Current-density report of the core grid, from the output of scripts/current_density.py."""

import argparse
import pathlib
import re
import sys

ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\d+)\s+([\d.]+)%\s+(.*)$")
PIN = re.compile(r"^(\S+)\s+(\S+)\s+(\d+)\s+pin\s+(.*)$")
HEADING = re.compile(r"^currents x ([\d.]+), limit (\d+) % of DCCURRENTDENSITY in (\S+)$")
VERDICT = re.compile(r"^CURRENT DENSITY (PASS|FAIL): (.*)$")


class Failure(Exception):
    pass


def read_output(path):
    if not path.is_file():
        raise Failure(f"current-density output {path} is missing")
    heading, verdict = None, None
    rows, pins, problems = [], [], []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if HEADING.match(line):
            heading = HEADING.match(line).groups()
        elif line.split()[:2] == ["net", "layer"]:
            continue
        elif ROW.match(line):
            net, layer, count, share, element = ROW.match(line).groups()
            rows.append((net, layer, int(count), float(share), element))
        elif PIN.match(line):
            pins.append(PIN.match(line).groups())
        elif VERDICT.match(line):
            verdict = VERDICT.match(line).groups()
        elif "DCCURRENTDENSITY" in line or line.startswith("... and "):
            problems.append(line)
        else:
            raise Failure(f"{path}:{number}: line not read: {line}")
    if verdict is None:
        raise Failure(f"{path} has no verdict line")
    if heading is None or not rows:
        raise Failure(f"{path} has no table: {verdict[0]}: {verdict[1]}")
    return heading, rows, pins, problems, verdict


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path, help="what scripts/current_density.py printed for the run")
    parser.add_argument("--run", default="", help="the sign-off run, named in the report")
    args = parser.parse_args()

    try:
        (margin, share, lef), rows, pins, problems, (verdict, text) = read_output(args.output)
    except Failure as failure:
        print(f"DENSITY REPORT FAIL: {failure}")
        return 1

    allowance = float(share)
    out = ["Current density of the core grid", ""]
    out += [f"Currents of the sign-off run {args.run} times {margin}, against {share} % of the DCCURRENTDENSITY "
            f"of {lef}, as scripts/current_density.py judges them. A via's current is per cut. The share is of "
            f"DCCURRENTDENSITY, the use is of the {share} % allowance, and the margin is the allowance over the share.", ""]
    for net in dict.fromkeys(row[0] for row in rows):
        own = [row for row in rows if row[0] == net]
        listed = [[layer, "via" if "Via" in layer else "strap", count, f"{value:.1f} %",
                   f"{100 * value / allowance:.1f} %", f"{allowance / value:.1f}" if value else "-", element]
                  for _, layer, count, value, element in own]
        out += table([net, "kind", "elements", "share", "use", "margin", "worst element"], listed)
        for kind in ("strap", "via"):
            worst = max((row for row in own if ("Via" in row[1]) == (kind == "via")), key=lambda row: row[3], default=None)
            if worst:
                out.append(f"  worst {kind}: {worst[1]}, {worst[3]:.1f} % of DCCURRENTDENSITY")
        out.append("")
    if pins:
        out += [f"{len(pins)} layers of cell, macro and pad pin shapes carry current outside the straps and are not judged, "
                "as in the script's own output."]
        out += [f"  {net} {layer}: {count} pins, {text}" for net, layer, count, text in pins]
        out.append("")
    out += problems
    out.append(f"CURRENT DENSITY {verdict}: {text}")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
